import klayout.db as kdb


def write_gds(path, extra=()):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    leaf = layout.create_cell("leaf")
    spare = layout.create_cell("spare")
    for cell in (top, leaf, spare):
        cell.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 500, 100))
        cell.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 100, 500))
    top.insert(kdb.CellInstArray(leaf.cell_index(), kdb.Trans(1000, 0)))
    for name, layer, datatype in extra:
        cell = layout.cell(name)
        cell.shapes(layout.layer(layer, datatype)).insert(kdb.Box(0, 0, 40, 40))
    layout.write(str(path))
    return path


def test_seven_metal_gds_passes(tool, tmp_path):
    run = tool("check_stack.py", write_gds(tmp_path / "good.gds"))
    assert run.code == 0, run.output
    assert len(run.line("PASS")) == 4


def test_removed_layers_fail_in_any_cell(tool, tmp_path):
    # a pin shape on M8 inside a placed child, and a V7 cut in a cell that is never placed
    gds = write_gds(tmp_path / "bad.gds", [("leaf", 80, 251), ("spare", 75, 0)])
    run = tool("check_stack.py", gds)
    assert run.code != 0
    failed = " ".join(run.line("FAIL"))
    assert "M8" in failed and "leaf" in failed
    assert "V7" in failed and "spare" in failed
    assert len(run.line("PASS")) == 2


def test_unreadable_gds_fails(tool, tmp_path):
    bad = tmp_path / "broken.gds"
    bad.write_bytes(b"not a stream file")
    assert tool("check_stack.py", bad).code != 0
    assert tool("check_stack.py", tmp_path / "missing.gds").code != 0
