# core of 48.384 x 69.12 um: whole numbers of rows and sites, and 9 strap pitches each way
CORE = {"die": [0, 0, 52.704, 73.44], "core": [2.16, 2.16, 50.544, 71.28], "cells": {"INVx1_ASAP7_75t_L": 10}}
M6 = {"layer": "M6", "width": 0.544, "pitch": 7.68, "offset": 1.0}
M7 = {"layer": "M7", "width": 0.544, "pitch": 5.376, "offset": 1.0}


def test_planned_grid_passes(tool, odb_file):
    run = tool("check_straps.py", odb_file("good", dict(CORE, straps=[M6, M7])))
    assert run.code == 0, run.output
    # two straps per pitch, each blocking 0.544 + 2 * 0.072 + 0.032 um
    assert "M6 straps: 18.75%" in run.output
    assert "M7 straps: 26.79%" in run.output


def test_dense_m6_straps_fail(tool, odb_file):
    dense = dict(M6, pitch=6.0)
    run = tool("check_straps.py", odb_file("dense", dict(CORE, straps=[dense, M7])))
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "M6 straps" in line]


def test_missing_m7_straps_fail(tool, odb_file):
    run = tool("check_straps.py", odb_file("no_m7", dict(CORE, straps=[M6])))
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "M7 straps" in line]


def test_wire_above_m7_fails(tool, odb_file):
    wires = [{"layer": "M8", "from": [5, 5], "to": [20, 5]}]
    run = tool("check_straps.py", odb_file("m8", dict(CORE, straps=[M6, M7], wires=wires)))
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "shapes above M7" in line and "M8" in line]


def test_missing_database_fails(tool, tmp_path):
    assert tool("check_straps.py", tmp_path / "missing.odb").code != 0
