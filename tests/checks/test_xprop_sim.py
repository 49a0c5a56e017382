import json

# a gated register behind a clock gate whose enable comes from that register
RTL = """module gate_top (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic qam_valid,
  output logic qam_ready,
  input  logic csr_req,
  output logic csr_ack
);

  logic [1:0] core_sync;
  logic rst_n;
  logic busy;
  logic gated_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_sync <= '0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  assign rst_n = core_sync[1];

  ICGx1_ASAP7_75t_R u_gate (
    .CLK(core_clk),
    .ENA(ENABLE),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      qam_ready <= 1'b0;
    end else begin
      busy <= qam_valid;
      qam_ready <= !busy;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= csr_req;
    end
  end

endmodule
"""


def simulate(tool, tmp_path, enable):
    (tmp_path / "gate_top.sv").write_text(RTL.replace("ENABLE", enable))
    design = {"top": "gate_top", "files": ["gate_top.sv"], "inc": [],
              "clocks": [{"port": "core_clk", "period_ns": 0.904}, {"port": "reg_clk", "period_ns": 5.0}],
              "reset": {"port": "core_rst_n", "active": "low"},
              "more_resets": [{"port": "reg_rst_n", "active": "low"}]}
    (tmp_path / "design.json").write_text(json.dumps(design))
    return tool("xprop_sim.py", "--design", tmp_path / "design.json", "--outputs", "qam_ready", "csr_ack",
                "--work", tmp_path / "work")


def test_gate_forced_open_in_reset_passes(tool, tmp_path):
    run = simulate(tool, tmp_path, "busy || !rst_n")
    assert run.code == 0, run.output
    assert len(run.line("PASS")) == 2


def test_gate_without_reset_force_fails(tool, tmp_path):
    run = simulate(tool, tmp_path, "busy")
    assert run.code != 0
    assert run.line("FAIL qam_ready: unknown")
    assert run.line("PASS csr_ack")


def test_missing_rtl_fails(tool, tmp_path):
    (tmp_path / "design.json").write_text(json.dumps({"top": "gate_top", "files": ["gate_top.sv"], "clocks": [],
                                                   "reset": {"port": "core_rst_n", "active": "low"}}))
    run = tool("xprop_sim.py", "--design", tmp_path / "design.json", "--work", tmp_path / "work")
    assert run.code != 0
    assert "missing RTL: gate_top.sv" in run.output
