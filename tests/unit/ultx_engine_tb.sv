module ultx_engine_tb #(
  parameter int TWIDDLE_MULTS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          start_ifft,
  input  logic          start_set,
  input  logic          start_dit,
  input  logic [8:0]    start_rb,
  output logic          done,
  output logic [3:0]    eng_sp_ce,
  output logic [3:0]    eng_sp_we,
  output logic [31:0]   eng_sp_addr,
  output logic          eng_if_set,
  output logic [3:0]    eng_if_ce,
  output logic [3:0]    eng_if_we,
  output logic [31:0]   eng_if_addr,
  output logic          eng_tw_req,
  output logic [9:0]    eng_tw_index,
  input  logic [511:0]  sp_rdata,
  input  logic [1023:0] if_rdata,
  input  logic [31:0]   tw_data,
  output logic [511:0]  eng_sp_wdata,

  // the processing element alone
  input  logic          direct,
  input  logic [2:0]    direct_radix,
  input  logic          direct_lane_stage,
  input  logic          direct_dit,
  input  logic          direct_inverse,
  input  logic          direct_capture,
  input  logic          direct_capture_extra,
  input  logic [1:0]    direct_rotation,
  input  logic          direct_gather,
  input  logic [1:0]    direct_lane,
  input  logic          direct_tw_valid,
  input  logic [1:0]    direct_tw_slot,
  input  logic [1:0]    direct_tw_kind,
  input  logic          direct_tw_swap,
  input  logic          direct_tw_cos_neg,
  input  logic          direct_tw_sin_neg,
  input  logic          direct_tw_load,
  input  logic [3:0]    direct_write_extra
);

  logic [2:0] radix;
  logic       lane_stage;
  logic       dit;
  logic       inverse;
  logic [1:0] source;
  logic       capture;
  logic       capture_extra;
  logic [1:0] rotation;
  logic       gather;
  logic [1:0] lane;
  logic       tw_valid;
  logic [1:0] tw_slot;
  logic [1:0] tw_kind;
  logic       tw_swap;
  logic       tw_cos_neg;
  logic       tw_sin_neg;
  logic       tw_load;
  logic [3:0] write_extra;
  logic       busy;
  logic [511:0] eng_if_wdata;

  ultx_transform u_transform (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_ifft(start_ifft),
    .start_set(start_set),
    .start_dit(start_dit),
    .start_size(ultx_pkg::size_of_rb(start_rb)),
    .cancel(1'b0),
    .busy(busy),
    .done(done),
    .eng_sp_ce(eng_sp_ce),
    .eng_sp_we(eng_sp_we),
    .eng_sp_addr(eng_sp_addr),
    .eng_if_set(eng_if_set),
    .eng_if_ce(eng_if_ce),
    .eng_if_we(eng_if_we),
    .eng_if_addr(eng_if_addr),
    .eng_tw_req(eng_tw_req),
    .eng_tw_index(eng_tw_index),
    .pe_radix(radix),
    .pe_lane_stage(lane_stage),
    .pe_dit(dit),
    .pe_inverse(inverse),
    .pe_source(source),
    .pe_capture(capture),
    .pe_capture_extra(capture_extra),
    .pe_rotation(rotation),
    .pe_gather(gather),
    .pe_lane(lane),
    .pe_tw_valid(tw_valid),
    .pe_tw_slot(tw_slot),
    .pe_tw_kind(tw_kind),
    .pe_tw_swap(tw_swap),
    .pe_tw_cos_neg(tw_cos_neg),
    .pe_tw_sin_neg(tw_sin_neg),
    .pe_tw_load(tw_load),
    .pe_write_extra(write_extra)
  );

  ultx_pe #(
    .TWIDDLE_MULTS(TWIDDLE_MULTS)
  ) u_pe (
    .clk(clk),
    .rst_n(rst_n),
    .pe_radix(direct ? direct_radix : radix),
    .pe_lane_stage(direct ? direct_lane_stage : lane_stage),
    .pe_dit(direct ? direct_dit : dit),
    .pe_inverse(direct ? direct_inverse : inverse),
    .pe_source(direct ? 2'd0 : source),
    .pe_capture(direct ? direct_capture : capture),
    .pe_capture_extra(direct ? direct_capture_extra : capture_extra),
    .pe_rotation(direct ? direct_rotation : rotation),
    .pe_gather(direct ? direct_gather : gather),
    .pe_lane(direct ? direct_lane : lane),
    .pe_tw_valid(direct ? direct_tw_valid : tw_valid),
    .pe_tw_slot(direct ? direct_tw_slot : tw_slot),
    .pe_tw_kind(direct ? direct_tw_kind : tw_kind),
    .pe_tw_swap(direct ? direct_tw_swap : tw_swap),
    .pe_tw_cos_neg(direct ? direct_tw_cos_neg : tw_cos_neg),
    .pe_tw_sin_neg(direct ? direct_tw_sin_neg : tw_sin_neg),
    .pe_tw_load(direct ? direct_tw_load : tw_load),
    .pe_write_extra(direct ? direct_write_extra : write_extra),
    .sp_rdata(sp_rdata),
    .if_rdata(if_rdata),
    .tw_data(tw_data),
    .eng_sp_wdata(eng_sp_wdata),
    .eng_if_wdata(eng_if_wdata)
  );

endmodule
