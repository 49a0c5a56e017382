LEF = """
MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_R
MACRO INVx2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx2_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R
MACRO fakeram_256x64
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
  END ce_in
  PIN rd_out
    DIRECTION OUTPUT ;
  END rd_out
END fakeram_256x64
"""

LIBERTY = """
library (fakeram) {
  /* clock pin only */
  cell (fakeram_256x64) {
    area : 100;
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (ce_in) {
      direction : input;
      timing () {
        related_pin : "clk";
      }
    }
  }
}
"""

# two macros on core_clk, one through a buffer pair and an inverter pair
NETLIST = """
module top (core_clk, reg_clk, test_mode, enable, data);
  input core_clk;
  input reg_clk;
  input test_mode;
  input enable;
  output [1:0] data;
  wire clk_a, clk_b, clk_c, clk_d, gated_clk;

  ICGx1_ASAP7_75t_R \\u_gate.u_icg (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R root_buf (.A(core_clk), .Y(clk_a));
  BUFx4_ASAP7_75t_R leaf_buf (.A(clk_a), .Y(clk_b));
  INVx2_ASAP7_75t_R first_inv (.A(core_clk), .Y(clk_c));
  INVx2_ASAP7_75t_R second_inv (.A(clk_c), .Y(clk_d));
  fakeram_256x64 \\u_bank0.u_macro (.clk(clk_b), .ce_in(enable), .rd_out(data[0]));
  fakeram_256x64 \\u_bank1.u_macro (.clk(clk_d), .ce_in(enable), .rd_out(data[1]));
endmodule
"""


def check(tool, tmp_path, name, text=NETLIST, *extra):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "macros.lib").write_text(LIBERTY)
    (tmp_path / ("%s.v" % name)).write_text(text)
    return tool("check_macro_clocks.py", tmp_path / ("%s.v" % name), "--lef", tmp_path / "cells.lef",
                "--liberty", tmp_path / "macros.lib", *extra)


def test_buffered_clocks_pass(tool, tmp_path):
    run = check(tool, tmp_path, "good")
    assert run.code == 0, run.output
    assert "PASS u_bank0.u_macro/clk from port core_clk through 2 buffers and inverters" in run.output
    assert "PASS u_bank1.u_macro/clk from port core_clk through 2 buffers and inverters" in run.output


def test_clock_gate_fails(tool, tmp_path):
    run = check(tool, tmp_path, "gated", NETLIST.replace(".A(clk_a), .Y(clk_b)", ".A(gated_clk), .Y(clk_b)"))
    assert run.code != 0
    assert "FAIL u_bank0.u_macro/clk from pin GCLK of u_gate.u_icg (ICGx1_ASAP7_75t_R)" in run.output
    assert "PASS u_bank1.u_macro/clk" in run.output


def test_inverted_clock_fails(tool, tmp_path):
    run = check(tool, tmp_path, "inverted", NETLIST.replace(".clk(clk_d)", ".clk(clk_c)"))
    assert run.code != 0
    assert "FAIL u_bank1.u_macro/clk from port core_clk through 1 buffers and inverters, 1 of them inverting" in run.output


def test_other_port_fails(tool, tmp_path):
    run = check(tool, tmp_path, "port", NETLIST.replace(".A(core_clk), .Y(clk_a)", ".A(enable), .Y(clk_a)"))
    assert run.code != 0
    assert "FAIL u_bank0.u_macro/clk from port enable" in run.output


def test_reg_clk_alone_fails_core_macros(tool, tmp_path):
    run = check(tool, tmp_path, "clocks", NETLIST, "--clock", "reg_clk")
    assert run.code != 0
    assert len(run.line("FAIL")) == 2


def test_cell_without_lef_cannot_run(tool, tmp_path):
    run = check(tool, tmp_path, "unknown", NETLIST.replace("BUFx4_ASAP7_75t_R leaf_buf", "BUFx8_ASAP7_75t_R leaf_buf"))
    assert run.code != 0
    assert "FAIL cannot run: no LEF for cell BUFx8_ASAP7_75t_R" in run.output


def test_no_macro_fails(tool, tmp_path):
    text = "\n".join(line for line in NETLIST.splitlines() if "fakeram" not in line)
    run = check(tool, tmp_path, "empty", text)
    assert run.code != 0
    assert "FAIL top has no macro instance" in run.output


def test_missing_netlist_cannot_run(tool, tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "macros.lib").write_text(LIBERTY)
    run = tool("check_macro_clocks.py", tmp_path / "none.v", "--lef", tmp_path / "cells.lef", "--liberty", tmp_path / "macros.lib")
    assert run.code != 0
    assert run.line("FAIL cannot run")
