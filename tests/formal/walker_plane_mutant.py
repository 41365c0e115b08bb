#!/usr/bin/env python3
"""Write the run walker with the sign-off's mutant 'the case match for PLANE
inverted, in the logic of interior_end' as a module of its own.

In the mutant, interior_end takes its PLANE value in every state but PLANE and
keeps its value in PLANE. The copy is made from the RTL each time, and the
script stops if the lines it changes are not found as written.

Usage: walker_plane_mutant.py rtl/zpad_run_walker.sv OUT.sv
"""
import sys
from pathlib import Path

LUMA = "interior_end <= {4'd0, cfg_guard[7:4]} + cfg_face_size[10:4];"
CHROMA = "interior_end <= {5'd0, cfg_guard[7:5]} + {2'd0, cfg_face_size[10:5]};"
END = "        default: state <= IDLE;\n      endcase\n"


def main():
    source, out = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    for needle, count in ((LUMA, 1), (CHROMA, 1), (END, 1), ("module zpad_run_walker (", 1)):
        if text.count(needle) != count:
            raise SystemExit(f"walker_plane_mutant: {needle.strip()!r} found {text.count(needle)} times, not {count}")
    text = text.replace("module zpad_run_walker (", "module zpad_run_walker_plane_mutant (")
    # The PLANE branch no longer loads interior_end ...
    text = text.replace(LUMA, "// (mutant) " + LUMA).replace(CHROMA, "// (mutant) " + CHROMA)
    # ... and every other state does, with the value that PLANE would give.
    text = text.replace(END, END + (
        "      if (state != PLANE) begin\n"
        "        if (run_plane == 2'd0) " + LUMA + "\n"
        "        else " + CHROMA + "\n"
        "      end\n"))
    Path(out).write_text("// Written by tests/formal/walker_plane_mutant.py from " + source + ".\n" + text)


if __name__ == "__main__":
    main()
