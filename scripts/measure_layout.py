import os
import sys

import odb

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
]
FILL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL"}


class LayoutError(Exception):
    pass


def finish(code):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def load_block(path, extra_lefs=()):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        try:
            db = odb.read_db(db, path)
        except Exception as error:
            raise LayoutError(f"{path}: not a database this reader can open ({error})")
    elif path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(db, os.path.join(LEF_DIR, lef))
        for lef in extra_lefs:
            if not os.path.isfile(lef):
                raise LayoutError(f"{lef}: no such file")
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), path) is None:
            raise LayoutError(f"{path}: the DEF could not be read")
    else:
        raise LayoutError(f"{path}: give a .def or an .odb")
    chip = db.getChip() if db is not None else None
    if chip is None or chip.getBlock() is None:
        raise LayoutError(f"{path}: holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def measure(block):
    core = block.getCoreArea()
    core_area = area_um2(block, core)
    if core_area <= 0 or len(block.getRows()) == 0:
        raise LayoutError("the layout has no core rows")

    figures = {
        "core_area_um2": core_area,
        "cell_area_um2": 0.0,
        "tap_area_um2": 0.0,
        "macro_area_um2": 0.0,
        "cells": 0,
        "taps": 0,
        "macros": 0,
        "slvt_cells": 0,
        "unplaced": 0,
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if not inst.isPlaced():
            figures["unplaced"] += 1
        if master.isBlock():
            figures["macros"] += 1
            figures["macro_area_um2"] += area
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            figures["taps"] += 1
            figures["tap_area_um2"] += area
        elif kind in FILL_TYPES or master.getName().startswith(("FILLER", "DECAP")):
            continue
        else:
            figures["cells"] += 1
            figures["cell_area_um2"] += area
            if master.getName().endswith("_ASAP7_75t_SL"):
                figures["slvt_cells"] += 1
    if figures["cells"] == 0:
        raise LayoutError("the layout has no standard cells")

    used = figures["cell_area_um2"] + figures["tap_area_um2"] + figures["macro_area_um2"]
    figures["utilization_pct"] = 100.0 * used / core_area
    figures["slvt_share_pct"] = 100.0 * figures["slvt_cells"] / figures["cells"]
    figures["core_width_um"] = microns(block, core.dx())
    figures["core_height_um"] = microns(block, core.dy())
    return figures


def main(argv):
    # The SLVT share is held to the specification's 32% at each level.
    usage = "usage: openroad -python -no_splash scripts/measure_layout.py LAYOUT.def|LAYOUT.odb [MACRO.lef ...] [--max-slvt PCT]"
    arguments = argv[1:]
    max_slvt = None
    if "--max-slvt" in arguments:
        index = arguments.index("--max-slvt")
        try:
            max_slvt = float(arguments[index + 1])
        except (IndexError, ValueError):
            print(usage, file=sys.stderr)
            return 1
        del arguments[index:index + 2]
    if not arguments:
        print(usage, file=sys.stderr)
        return 1
    try:
        figures = measure(load_block(arguments[0], arguments[1:]))
    except LayoutError as error:
        print(f"measure_layout: {error}", file=sys.stderr)
        return 1
    for name, value in figures.items():
        print(f"{name} {value:.2f}" if isinstance(value, float) else f"{name} {value}")
    if max_slvt is not None and figures["slvt_share_pct"] > max_slvt:
        print(f"measure_layout: SLVT share {figures['slvt_share_pct']:.2f}% is over {max_slvt:.2f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    finish(main(sys.argv))
