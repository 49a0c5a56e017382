import os
import shutil
import subprocess
import sys

import klayout.db as kdb
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import techsetup  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 4 ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 20034 1080 ) N ;
- u2 BUFx2_ASAP7_75t_SL + PLACED ( 25002 1080 ) FS ;
- u3 TAPCELL_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
- ram fakeram_256x64 + FIXED ( 1000 1000 ) N ;
END COMPONENTS
PINS 1 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 35000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 50000 ) ;
END SPECIALNETS
NETS 1 ;
- a ( PIN a ) ( u1 A ) ( ram addr_in[0] )
  + ROUTED M2 ( 20100 2016 ) ( 30000 * ) VIA23 ( * 6000 ) VIA34
    NEW M1 ( 20100 1500 ) VIA12 ( * 2016 )
    NEW M4 ( 30000 6000 ) VIA45 ( 35000 * ) VIA56 VIA67 ;
END NETS
END DESIGN
"""


@pytest.fixture
def design(tmp_path):
    """A seven-metal technology in tmp/tech and a small routed DEF in tmp/flow, as the flow lays them out."""
    tech = tmp_path / "tech"
    os.makedirs(tech / "lef")
    os.makedirs(tech / "klayout")
    with open(os.path.join(KIT, techsetup.TECH_LEF)) as handle:
        (tech / "lef" / "tech.lef").write_text(techsetup.derive_tech_lef(handle.read()))
    for flavour, name in techsetup.CELL_LEFS.items():
        shutil.copyfile(os.path.join(KIT, name), tech / "lef" / ("cells_%s.lef" % flavour))
    for macro in techsetup.MACROS:
        shutil.copyfile(os.path.join(KIT, "lef", "%s.lef" % macro), tech / "lef" / ("%s.lef" % macro))
    techsetup.derive_klayout(KIT, str(tech))
    os.makedirs(tmp_path / "flow")
    (tmp_path / "flow" / "final.def").write_text(DEF)
    return tmp_path


def stream(root, def_text=None, kit=KIT, def_path=None):
    if def_text is not None:
        (root / "flow" / "final.def").write_text(def_text)
    command = [sys.executable, os.path.join(ROOT, "flow", "scripts", "gds.py"),
               str(def_path or root / "flow" / "final.def"), str(root / "flow" / "final.gds"),
               "--tech", str(root / "tech" / "klayout" / "asap7_7m.lyt"), "--kit", str(kit)]
    process = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return process.returncode, process.stdout + process.stderr


def kit_copy(root, edit):
    """The kit's layer map and L cell layouts, with the L layouts changed by edit(layout)."""
    kit = root / "kit"
    os.makedirs(kit / "gds")
    os.makedirs(kit / "KLayout")
    shutil.copyfile(os.path.join(KIT, "KLayout", "asap7.lyt"), kit / "KLayout" / "asap7.lyt")
    for flavour in ("SL", "R"):
        name = "asap7sc7p5t_28_%s_220121a.gds" % flavour
        os.symlink(os.path.join(KIT, "gds", name), kit / "gds" / name)
    layout = kdb.Layout()
    layout.read(os.path.join(KIT, "gds", "asap7sc7p5t_28_L_220121a.gds"))
    edit(layout)
    layout.write(str(kit / "gds" / "asap7sc7p5t_28_L_220121a.gds"))
    return kit


def test_small_design_streams(design):
    code, output = stream(design)
    assert code == 0, output
    layout = kdb.Layout()
    layout.read(str(design / "flow" / "final.gds"))
    names = {cell.name: cell for cell in layout.each_cell()}
    assert layout.top_cell().name == "small"
    for name in ("INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_L"):
        assert not names[name].is_empty()
    ram = names["fakeram_256x64"]
    assert ram.is_empty() and not ram.is_ghost_cell()
    assert len(layout.top_cells()) == 1
    for cut in (21, 25, 35, 45, 55, 65):
        shapes = sum(cell.shapes(layout.layer(cut, 0)).size() for cell in layout.each_cell())
        assert shapes == 1, "no via on %d/0" % cut
    assert "PASS M8" in output


def test_missing_inputs_fail(design, tmp_path):
    code, output = stream(design, def_path=design / "flow" / "none.def")
    assert code != 0 and "none.def is missing" in output

    # a DEF away from build/flow finds no LEF, and the reader would drop every via
    os.makedirs(tmp_path / "away" / "deep")
    shutil.copyfile(design / "flow" / "final.def", tmp_path / "away" / "deep" / "final.def")
    code, output = stream(design, def_path=tmp_path / "away" / "deep" / "final.def")
    assert code != 0 and "tech.lef is missing" in output
    assert not (design / "flow" / "final.gds").exists()


def test_cell_without_layout_fails(design):
    code, output = stream(design, DEF.replace("INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_Q"))
    assert code != 0 and "INVx1_ASAP7_75t_Q has no layout" in output

    kit = kit_copy(design, lambda layout: layout.delete_cell(layout.cell("INVx1_ASAP7_75t_L").cell_index()))
    code, output = stream(design, DEF, kit=kit)
    assert code != 0 and "INVx1_ASAP7_75t_L has no layout" in output
    assert not (design / "flow" / "final.gds").exists()


def test_unplaced_component_fails(design):
    code, output = stream(design, DEF.replace("+ PLACED ( 25002 1080 ) FS", "+ UNPLACED"))
    assert code != 0 and "4 components and 3 are placed" in output


def test_removed_layers_fail(design):
    # an M8 wire in the DEF, which the seven-metal map cannot place
    wire = "+ ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 50000 )"
    code, output = stream(design, DEF.replace(wire, wire + "\n    NEW M8 544 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 )"))
    assert code != 0 and "layer M8 is not in the seven-metal layer map" in output

    # a V7 cut inside a kit cell, which only the stack check sees
    def add_cut(layout):
        layout.cell("INVx1_ASAP7_75t_L").shapes(layout.layer(75, 0)).insert(kdb.Box(0, 0, 72, 72))
    code, output = stream(design, DEF, kit=kit_copy(design, add_cut))
    assert code != 0 and "FAIL V7 (75/*): 1 shapes in 1 cells (INVx1_ASAP7_75t_L)" in output
    assert not (design / "flow" / "final.gds").exists()
