# core of 81 x 54 um (300 sites by 200 rows) in a die of the same shape
FLOORPLAN = {"die": [0, 0, 87.48, 58.32], "core": [3.24, 2.16, 84.24, 56.16],
             "cells": {"fakeram_256x64": 1, "TAPCELL_ASAP7_75t_L": 400}}
DFF = "DFFHQNx1_ASAP7_75t_L"


def test_planned_floorplan_passes(tool, odb_file):
    run = tool("check_outline.py", odb_file("good", dict(FLOORPLAN, utilization={"value": 0.52, "master": DFF})))
    assert run.code == 0, run.output
    assert "width / height 1.500" in run.output
    assert "utilization: 52.00%" in run.output


def test_crowded_floorplan_fails(tool, odb_file):
    run = tool("check_outline.py", odb_file("crowded", dict(FLOORPLAN, utilization={"value": 0.545, "master": DFF})))
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "utilization" in line]


def test_square_core_fails(tool, odb_file):
    square = dict(FLOORPLAN, die=[0, 0, 62.64, 62.64], core=[2.16, 2.16, 56.16, 56.16],
                  utilization={"value": 0.52, "master": DFF})
    run = tool("check_outline.py", odb_file("square", square))
    assert run.code != 0
    assert len([line for line in run.line("FAIL") if "outline" in line]) == 2
