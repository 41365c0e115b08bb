import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "ir_path.py"
CASE = ROOT / "tests" / "cases" / "ir_path"

# HAND-WORKED DROPS
# Sheet resistance is the RC file's value * 1000 * minimum width, so
# M1 0.0704175 * 18 = 1.267515, M2 0.0462311 * 18 = 0.8321598 and
# M3 0.0363251 * 18 = 0.6538518 ohm/sq; V1 and V2 are 17.2 ohm a cut.
# Loads: a 10 uA, b 20 uA, c 5 uA, u_blk 5 uA, d none.
M3_STRAP = 0.6538518 * 4.0 / 0.1
V2_PAIR = 17.2 / 2
M2_RAIL = 0.8321598 * 2.0 / 0.02
V1_ARRAY = 17.2 / 4
M1_RAIL = 1.267515 * 2.0 / 0.018

WORST = {
    "M3": (1, 40e-6 * M3_STRAP * 1e3),
    "V2": (1, 40e-6 * V2_PAIR * 1e3),
    "M2": (1, 30e-6 * M2_RAIL * 1e3),
    "V1": (1, 30e-6 * V1_ARRAY * 1e3),
    "M1": (1, 10e-6 * M1_RAIL * 1e3),
}
TYPICAL = {level: WORST[level] for level in ("M3", "V2", "M2", "V1")}
# u_blk takes its 5 uA at its pin's M2 node, 1 um along the rail from the V2
# pair, on a segment that carries 10 uA.
WORST_MACRO = {
    "M3": WORST["M3"],
    "V2": WORST["V2"],
    "M2": (1, 10e-6 * M2_RAIL / 2 * 1e3),
}


def run(tmp_path, voltage="VDD.voltage.csv", current="VDD.current.csv", layout=CASE / "layout.def", extra=()):
    output = tmp_path / "report.json"
    command = [sys.executable, str(SCRIPT), str(CASE / voltage), str(CASE / current), str(layout),
               "--supply", "0.7", "--sources", str(CASE / "sources.toml"),
               "--instances", str(CASE / "instances.tsv"), "--json", str(output), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    report = json.loads(output.read_text()) if output.exists() else None
    return result, report


MACRO = ("--macro", "u_blk", "--lef", str(CASE / "block.lef"))


def levels(pin):
    return {level["level"]: (level["segments"], level["drop_mv"]) for level in pin["levels"]}


# GOOD CASE

def test_paths_split_by_level(tmp_path):
    result, report = run(tmp_path, extra=MACRO)
    assert result.returncode == 0, result.stdout + result.stderr
    worst, typical, macro = report["pins"]
    assert worst["instance"] == "a"
    assert typical["instance"] == "b"
    assert macro["instance"] == "u_blk"
    assert macro["node"] == {"layer": "M2", "x": 0.0, "y": 0.0}
    for pin, expected in ((worst, WORST), (typical, TYPICAL), (macro, WORST_MACRO)):
        found = levels(pin)
        assert list(found) == list(expected)
        for level, (segments, drop) in expected.items():
            assert found[level][0] == segments
            assert found[level][1] == pytest.approx(drop, abs=1e-4)
        assert pin["path_drop_mv"] == pytest.approx(sum(drop for segments, drop in expected.values()), abs=1e-4)
        assert pin["drop_mv"] == pytest.approx(pin["path_drop_mv"], abs=1e-3)
    assert worst["source"] == {"layer": "M3", "x": 1.0, "y": 4.0}
    assert [segment["cuts"] for segment in worst["segments"] if segment["cuts"] is not None] == [2.0, 4.0]


def test_macro_current(tmp_path):
    result, report = run(tmp_path, extra=MACRO)
    assert result.returncode == 0, result.stdout + result.stderr
    (block,) = report["macros"]
    assert block["instance"] == "u_blk"
    assert block["layers"] == {"M2": {"nodes": 1, "current_a": pytest.approx(5e-6)}}
    assert block["total_a"] == pytest.approx(5e-6)
    assert block["from_power_a"] == pytest.approx(5e-6)
    assert block["largest_at"] == {"layer": "M2", "x": 0.0, "y": 0.0}


# BAD CASES

def test_corrupted_current_line(tmp_path):
    result, report = run(tmp_path, current="bad_line/VDD.current.csv")
    assert result.returncode == 2
    assert "VDD.current.csv:4: y '0.00O0' is no number" in result.stderr
    assert report is None


def test_drop_disagrees_with_path(tmp_path):
    result, report = run(tmp_path, voltage="bad_drop/VDD.voltage.csv")
    assert result.returncode == 1
    assert "FAIL: worst pin a: its path adds up to 5.424 mV, the voltage file has 10.000 mV" in result.stderr
    assert report["pins"][0]["consistent"] is False


def test_missing_special_nets(tmp_path):
    text = (CASE / "layout.def").read_text()
    start, end = text.index("SPECIALNETS"), text.index("END SPECIALNETS") + len("END SPECIALNETS")
    layout = tmp_path / "layout.def"
    layout.write_text(text[:start] + text[end:])
    result, report = run(tmp_path, layout=layout)
    assert result.returncode == 2
    assert "has no SPECIALNETS section" in result.stderr
