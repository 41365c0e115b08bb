#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from make_bench import write_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Write functional models of every kit cell that the netlists use, as the scan shift bench does.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True, help="the Verilog file of cell models")
    parser.add_argument("--skip", nargs="*", default=["ICGx2_ASAP7_75t_L", "fakeram_256x128", "zpad_slice"],
                        help="masters that the project's own models or netlists define")
    arguments = parser.parse_args()

    model_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(model_dir):
        raise SystemExit(f"no cell models in {model_dir}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    count = write_cells(arguments.netlists, set(arguments.skip), model_dir, arguments.out)
    print(f"{count} cell models in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
