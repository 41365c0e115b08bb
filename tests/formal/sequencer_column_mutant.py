#!/usr/bin/env python3
"""Write the lane sequencer with the sign-off's mutant 'column's reset removed'
as a module of its own.

In the mutant, the reset branch of the front_clk block is never taken for
column alone, so during reset column follows the branches that come after it:
it is loaded with 0 by a take and counts while sample_valid is set. The copy is
made from the RTL each time, and the script stops if the lines it changes are
not found as written.

Usage: sequencer_column_mutant.py rtl/zpad_lane_sequencer.sv OUT.sv
"""
import sys
from pathlib import Path

MODULE = "module zpad_lane_sequencer #("
RESET = (
    "    if (!rst_n) begin\n"
    "      sample_valid <= 1'b0;\n"
    "      sample_last  <= 1'b0;\n"
    "      row          <= FIRST_ROW;\n"
    "      column       <= 4'd0;\n"
    "    end else if (take) begin\n"
)
COLUMN_RESET = "      column       <= 4'd0;\n    end else if (take) begin\n"
TAKE = "    end else if (take) begin\n      sample_valid <= 1'b1;\n"
VALID = (
    "    end else if (sample_valid) begin\n"
    "      if (sample_last) begin\n"
    "        sample_valid <= 1'b0;\n"
    "      end\n"
)
COUNT = "      column <= column + 4'd1;\n"


def main():
    source, out = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    for needle, count in ((MODULE, 1), (RESET, 1), (TAKE, 1), (VALID, 1), (COUNT, 1)):
        if text.count(needle) != count:
            raise SystemExit(f"sequencer_column_mutant: {needle.strip()!r} found {text.count(needle)} times, not {count}")
    text = text.replace(MODULE, "module zpad_lane_sequencer_column_mutant #(")
    # Inside the reset branch, column takes what the take and sample_valid branches give it.
    text = text.replace(RESET, RESET.replace(COLUMN_RESET, (
        "      // (mutant) column       <= 4'd0;\n"
        "      if (take) begin\n"
        "        column <= 4'd0;\n"
        "      end else if (sample_valid) begin\n"
        "        column <= column + 4'd1;\n"
        "      end\n"
        "    end else if (take) begin\n")))
    Path(out).write_text("// Written by tests/formal/sequencer_column_mutant.py from " + source + ".\n" + text)


if __name__ == "__main__":
    main()
