BASE = {"die": [0, 0, 30.24, 20.16], "core": [2.16, 2.16, 28.08, 18.0]}
PHYSICAL = {"TAPCELL_ASAP7_75t_L": 60, "FILLER_ASAP7_75t_SL": 30, "DECAPx2_ASAP7_75t_SL": 10}


def test_quarter_slvt_passes(tool, odb_file):
    cells = dict(PHYSICAL, INVx1_ASAP7_75t_L=60, DFFHQNx1_ASAP7_75t_L=15, NAND2xp5_ASAP7_75t_SL=25)
    run = tool("check_vt.py", odb_file("good", dict(BASE, cells=cells)))
    assert run.code == 0, run.output
    assert "25.00% of 100 standard cells" in run.output


def test_slvt_over_a_quarter_fails(tool, odb_file):
    # counted with the tap, fill and decap cells the share would be 15%
    cells = dict(PHYSICAL, INVx1_ASAP7_75t_L=70, NAND2xp5_ASAP7_75t_SL=30)
    run = tool("check_vt.py", odb_file("bad", dict(BASE, cells=cells)))
    assert run.code != 0
    assert "30.00% of 100 standard cells" in run.output


NETLIST = """
module unit (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n));
  BUFx2_ASAP7_75t_L u1 (.A(n), .Y(y));
endmodule

module top (a, y);
  input a;
  output [2:0] y;
  unit \\units[0].u  (.a(a), .y(y[0]));
  unit \\units[1].u  (.a(a), .y(y[1]));
  unit \\units[2].u  (.a(a), .y(y[2]));
  TAPCELL_ASAP7_75t_SL tap0 ();
  fakeram_256x64 ram (.clk(a));
%s
endmodule
"""


def spare_buffers(count):
    return "\n".join("  BUFx2_ASAP7_75t_L spare%d (.A(a), .Y());" % index for index in range(count))


def test_hierarchical_netlist(tool, tmp_path):
    # three placements of a unit with one SLVT cell each
    good = tmp_path / "good.v"
    good.write_text(NETLIST % spare_buffers(6))
    run = tool("check_vt.py", good)
    assert run.code == 0, run.output
    assert "25.00% of 12 standard cells" in run.output

    bad = tmp_path / "bad.v"
    bad.write_text(NETLIST % spare_buffers(1))
    run = tool("check_vt.py", bad)
    assert run.code != 0
    assert "42.86% of 7 standard cells" in run.output


def test_unreadable_netlist_fails(tool, tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module top (a);\n  input a;\n  INVx1_ASAP7_75t_L u0 (a, b);\nendmodule\n")
    assert tool("check_vt.py", broken).code != 0
    assert tool("check_vt.py", tmp_path / "missing.odb").code != 0
