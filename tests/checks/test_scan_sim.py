# two chains on two clocks: three flops straight, and four flops with an input
# buffer, an inverter between flops, a clock gate and a hold buffer at the end
NETLIST = """
module scan_top (core_clk, reg_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input reg_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire a0, a1, a2, b0, b0n, b1, b2, b3, si_b, gated_clk, enable, so_b;

  SDFHx1_ASAP7_75t_L a_reg0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a_reg1 (.CLK(core_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx2_ASAP7_75t_SL a_reg2 (.CLK(core_clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  assign scan_out[0] = a2;
  assign data_out = a2;

  BUFx2_ASAP7_75t_L in_buf (.A(scan_in[1]), .Y(si_b));
  SDFHx1_ASAP7_75t_L b_reg0 (.CLK(reg_clk), .D(data_in), .SE(scan_en), .SI(si_b), .QN(b0));
  INVx1_ASAP7_75t_L b_inv (.A(b0), .Y(b0n));
  SDFHx1_ASAP7_75t_L b_reg1 (.CLK(reg_clk), .D(b0), .SE(scan_en), .SI(b0n), .QN(b1));
  AND2x2_ASAP7_75t_L enable_and (.A(b1), .B(core_rst_n), .Y(enable));
  ICGx1_ASAP7_75t_R gate (.CLK(reg_clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L b_reg2 (.CLK(gated_clk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_L b_reg3 (.CLK(gated_clk), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));
  HB1xp67_ASAP7_75t_L out_buf (.A(b3), .Y(so_b));
  assign scan_out[1] = so_b;
  TAPCELL_ASAP7_75t_L tap ();
endmodule
"""

CHAINS = """# scan_in scan_out flops from scan_in to scan_out
scan_in[0] scan_out[0] a_reg0 a_reg1 a_reg2
scan_in[1] scan_out[1] b_reg0 b_reg1 b_reg2 b_reg3
"""


def simulate(tool, tmp_path, name, netlist=NETLIST, chains=CHAINS):
    (tmp_path / ("%s.v" % name)).write_text(netlist)
    (tmp_path / ("%s.chains" % name)).write_text(chains)
    return tool("scan_sim.py", tmp_path / ("%s.v" % name), "--chains", tmp_path / ("%s.chains" % name),
                "--work", tmp_path / ("%s_work" % name))


def test_both_chains_shift(tool, tmp_path):
    run = simulate(tool, tmp_path, "good")
    assert run.code == 0, run.output
    assert "scan_out[0]: 3 flops, inverting, 19 bits" in run.output
    assert "scan_out[1]: 4 flops, inverting, 20 bits" in run.output


def test_inverter_count_sets_the_polarity(tool, tmp_path):
    netlist = NETLIST.replace(".SI(b0n)", ".SI(b0)")
    run = simulate(tool, tmp_path, "straight", netlist)
    assert run.code == 0, run.output
    assert "scan_out[1]: 4 flops, not inverting" in run.output


def test_broken_chain_fails(tool, tmp_path):
    # b_reg2 takes its scan input from b_reg0, so b_reg1 drops out of the chain
    run = simulate(tool, tmp_path, "skip", NETLIST.replace(".SI(b1)", ".SI(b0n)"))
    assert run.code != 0
    assert "SI of b_reg2 comes from pin QN of b_reg0" in run.output


def test_closed_clock_gate_fails(tool, tmp_path):
    # the gate ignores test_mode, so the last two flops never shift
    run = simulate(tool, tmp_path, "gated", NETLIST.replace(".SE(test_mode)", ".SE(1'b0)").replace(".ENA(enable)", ".ENA(1'b0)"))
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "scan_out[1]" in line and "left as x" in line]
    assert [line for line in run.line("PASS") if "scan_out[0]" in line]


def test_wrong_order_fails(tool, tmp_path):
    run = simulate(tool, tmp_path, "order", chains=CHAINS.replace("b_reg2 b_reg3", "b_reg3 b_reg2"))
    assert run.code != 0


def test_flop_left_out_fails(tool, tmp_path):
    netlist = NETLIST.replace("  TAPCELL", "  SDFHx1_ASAP7_75t_L spare (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(data_in), .QN());\n  TAPCELL")
    run = simulate(tool, tmp_path, "spare", netlist)
    assert run.code != 0
    assert run.line("FAIL scan flops: 7 in 2 chains, 1 in no chain")
