import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LOAD = """define_corners ss ff
read_liberty -corner ss {nldm}/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -corner ss {nldm}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -corner ff {nldm}/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
read_liberty -corner ff {nldm}/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
read_verilog {netlist}
link_design top
create_clock -name core_clk -period 904 [get_ports clk]
{uncertainty}
{propagate}
source {script}
"""


def tree(levels, late):
    # a buffer chain of the given depth to four registers, the last one behind extra buffers
    lines = ["module top (clk, d, q);", "  input clk, d;", "  output q;"]
    net = "clk"
    for level in range(levels):
        lines.append("  BUFx4_ASAP7_75t_L root%d (.A(%s), .Y(c%d));" % (level, net, level))
        net = "c%d" % level
    late_net = net
    for level in range(late):
        lines.append("  BUFx2_ASAP7_75t_L late%d (.A(%s), .Y(l%d));" % (level, late_net, level))
        late_net = "l%d" % level
    data = "d"
    for index in range(4):
        clock = late_net if index == 3 else net
        lines.append("  DFFHQNx1_ASAP7_75t_L r%d (.CLK(%s), .D(%s), .QN(q%d));" % (index, clock, data, index))
        data = "q%d" % index
    lines += ["  assign q = q3;", "endmodule"]
    return "\n".join(lines) + "\n"


def report(tmp_path, name, netlist, propagate=True, uncertainty=False):
    (tmp_path / ("%s.v" % name)).write_text(netlist)
    script = tmp_path / ("%s.tcl" % name)
    script.write_text(LOAD.format(nldm=NLDM, netlist=tmp_path / ("%s.v" % name), script=os.path.join(ROOT, "tools", "check_clock.tcl"),
                                  propagate="set_propagated_clock [all_clocks]" if propagate else "",
                                  uncertainty="set_clock_uncertainty 27 [all_clocks]" if uncertainty else ""))
    process = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True, timeout=120)
    assert process.returncode == 0, process.stdout + process.stderr
    path = tmp_path / ("%s.rpt" % name)
    path.write_text(process.stdout)
    return path


def test_balanced_tree_passes(tool, tmp_path):
    run = tool("check_clock.py", report(tmp_path, "good", tree(3, 0)))
    assert run.code == 0, run.output
    assert len(run.line("PASS")) == 4


def test_late_register_fails_skew(tool, tmp_path):
    run = tool("check_clock.py", report(tmp_path, "skewed", tree(3, 4)))
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "core_clk at ss: skew" in line]


def test_deep_tree_fails_insertion(tool, tmp_path):
    path = report(tmp_path, "deep", tree(24, 0))
    run = tool("check_clock.py", path)
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "core_clk at ss: insertion" in line]
    # the same tree meets a limit set on the command line
    assert tool("check_clock.py", path, "--insertion", "core_clk=1000").code == 0


def test_ideal_clock_and_cut_report_fail(tool, tmp_path):
    assert tool("check_clock.py", report(tmp_path, "ideal", tree(3, 0), propagate=False)).code != 0
    path = report(tmp_path, "cut", tree(3, 0))
    path.write_text("\n".join(path.read_text().splitlines()[:30]) + "\n")
    assert tool("check_clock.py", path).code != 0


def test_uncertainty_line_is_read(tool, tmp_path):
    path = report(tmp_path, "uncertain", tree(3, 0), uncertainty=True)
    assert "clock uncertainty" in path.read_text()
    run = tool("check_clock.py", path)
    assert run.code == 0, run.output
    # any other line in the skew section still stops the check
    path.write_text(path.read_text().replace("clock uncertainty", "clock jitter"))
    run = tool("check_clock.py", path)
    assert run.code != 0
    assert [line for line in run.line("FAIL") if "not understood" in line]
