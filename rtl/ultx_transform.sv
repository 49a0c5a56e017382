module ultx_transform (
  input  logic            clk,
  input  logic            rst_n,

  // one transform at a time
  input  logic            start,
  input  logic            start_ifft,
  input  logic            start_set,
  input  logic            start_dit,
  input  ultx_pkg::size_t start_size,
  input  logic            cancel,
  output logic            busy,
  output logic            done,

  // spreading buffer and IFFT buffers
  output logic [3:0]      eng_sp_ce,
  output logic [3:0]      eng_sp_we,
  output logic [31:0]     eng_sp_addr,
  output logic            eng_if_set,
  output logic [3:0]      eng_if_ce,
  output logic [3:0]      eng_if_we,
  output logic [31:0]     eng_if_addr,

  // twiddle store
  output logic            eng_tw_req,
  output logic [9:0]      eng_tw_index,

  // processing element
  output logic [2:0]      pe_radix,
  output logic            pe_lane_stage,
  output logic            pe_dit,
  output logic            pe_inverse,
  output logic [1:0]      pe_source,
  output logic            pe_capture,
  output logic            pe_capture_extra,
  output logic [1:0]      pe_rotation,
  output logic            pe_gather,
  output logic [1:0]      pe_lane,
  output logic            pe_tw_valid,
  output logic [1:0]      pe_tw_slot,
  output logic [1:0]      pe_tw_kind,
  output logic            pe_tw_swap,
  output logic            pe_tw_cos_neg,
  output logic            pe_tw_sin_neg,
  output logic            pe_tw_load,
  output logic [3:0]      pe_write_extra
);

  import ultx_pkg::*;

  localparam logic [1:0] FACTOR2 = 2'd0;
  localparam logic [1:0] FACTOR3 = 2'd1;
  localparam logic [1:0] FACTOR5 = 2'd2;

  // transform setting
  logic  ifft;
  logic  dit;
  size_t size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifft <= 1'b0;
      eng_if_set <= 1'b0;
      dit <= 1'b0;
      pe_dit <= 1'b0;
      pe_inverse <= 1'b0;
      pe_source <= '0;
    end else if (start) begin
      ifft <= start_ifft;
      eng_if_set <= start_set;
      dit <= start_dit && !start_ifft;
      pe_dit <= start_dit && !start_ifft;
      pe_inverse <= start_ifft;
      pe_source <= start_ifft ? {1'b1, start_set} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      size <= start_ifft ? size_ifft() : start_size;
    end
  end

  // stage plan: D2, D3, D5 with digits 1 to m for DIF, the reverse for DIT
  logic [1:0] factor;
  logic [2:0] digit;
  logic [2:0] digits2;
  logic [2:0] radix;
  logic       lane;
  logic       last_stage;
  logic [1:0] next_factor;
  logic [2:0] next_digit;

  assign digits2 = 3'((size.p + 4'd1) >> 1);
  assign lane = factor == FACTOR2 && digit == 3'd1;

  always_comb begin
    case (factor)
      FACTOR2: radix = {digit, 1'b0} <= 4'(size.p) ? 3'd4 : 3'd2;
      FACTOR3: radix = 3'd3;
      default: radix = 3'd5;
    endcase
  end

  always_comb begin
    next_factor = factor;
    next_digit = digit;
    last_stage = 1'b0;
    if (!dit) begin
      case (factor)
        FACTOR2: begin
          if (digit < digits2) begin
            next_digit = digit + 3'd1;
          end else if (size.q != '0) begin
            next_factor = FACTOR3;
            next_digit = 3'd1;
          end else if (size.s != '0) begin
            next_factor = FACTOR5;
            next_digit = 3'd1;
          end else begin
            last_stage = 1'b1;
          end
        end
        FACTOR3: begin
          if (digit < 3'(size.q)) begin
            next_digit = digit + 3'd1;
          end else if (size.s != '0) begin
            next_factor = FACTOR5;
            next_digit = 3'd1;
          end else begin
            last_stage = 1'b1;
          end
        end
        default: begin
          if (digit < 3'(size.s)) begin
            next_digit = digit + 3'd1;
          end else begin
            last_stage = 1'b1;
          end
        end
      endcase
    end else begin
      if (digit > 3'd1) begin
        next_digit = digit - 3'd1;
      end else begin
        case (factor)
          FACTOR5: begin
            if (size.q != '0) begin
              next_factor = FACTOR3;
              next_digit = 3'(size.q);
            end else begin
              next_factor = FACTOR2;
              next_digit = digits2;
            end
          end
          FACTOR3: begin
            next_factor = FACTOR2;
            next_digit = digits2;
          end
          default: last_stage = 1'b1;
        endcase
      end
    end
  end

  // group timing: one group every 8 cycles for radix 4 and 5 word stages,
  // every 4 otherwise; after a stage's last group, the gap until its last write
  typedef enum logic [2:0] {IDLE, PLAN, FIRST, GROUPS, GAP, FINISH} state_t;

  state_t     state;
  logic [4:0] count;
  logic [4:0] period;
  logic [4:0] gap;
  logic [3:0] stage_gap_low;
  logic [4:0] stage_gap;
  logic       stage_final;
  logic       group_start;
  logic       stage_start;
  logic       group_last;
  logic       group_last_spread;
  logic       group_last_ifft;

  assign group_last = ifft ? group_last_ifft : group_last_spread;

  always_comb begin
    period = (!lane && (radix == 3'd4 || radix == 3'd5)) ? 5'd8 : 5'd4;
    if (radix == 3'd5) begin
      gap = dit ? 5'd24 : 5'd22;
    end else if (radix == 3'd4 && !lane) begin
      gap = dit ? 5'd22 : 5'd20;
    end else begin
      gap = dit ? 5'd19 : 5'd16;
    end
  end

  // every gap lies between 16 and 24 cycles, so its top bit is not stored
  assign stage_gap = {1'b1, stage_gap_low};

  assign group_start = (state == FIRST) || (state == GROUPS && count == period - 5'd1)
                       || (state == GAP && count == stage_gap - 5'd1 && !stage_final);
  assign stage_start = state == PLAN || (state == GAP && count == 5'd5 && !stage_final);

  always_ff @(posedge clk) begin
    if (group_start && group_last) begin
      stage_gap_low <= gap[3:0];
      stage_final <= last_stage;
    end
  end

  // done comes with the last write of the final stage, six cycles after its
  // gap, because every client that follows reads at least a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      state <= IDLE;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PLAN;
          end
        end
        PLAN: begin
          state <= FIRST;
        end
        FIRST, GROUPS, GAP: begin
          count <= count + 5'd1;
          if (group_start) begin
            count <= '0;
            if (group_last) begin
              state <= GAP;
            end else begin
              state <= GROUPS;
            end
          end else if (state == GAP && stage_final && count == stage_gap - 5'd1) begin
            state <= FINISH;
          end
        end
        default: begin
          count <= count + 5'd1;
          if (count == stage_gap + 5'd4) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      if (start_dit && !start_ifft) begin
        if (start_size.s != '0) begin
          factor <= FACTOR5;
          digit <= 3'(start_size.s);
        end else if (start_size.q != '0) begin
          factor <= FACTOR3;
          digit <= 3'(start_size.q);
        end else begin
          factor <= FACTOR2;
          digit <= 3'((start_size.p + 4'd1) >> 1);
        end
      end else begin
        factor <= FACTOR2;
        digit <= 3'd1;
      end
    end else if (state == GAP && count == 5'd4 && !stage_final) begin
      factor <= next_factor;
      digit <= next_digit;
    end
  end

  // The stage plan above moves four cycles after a stage's last group, while
  // that group's own events are still on their way, so every group carries its
  // radix down the event line.
  logic [29:1]       line_valid;
  logic [29:1][2:0]  line_radix;
  logic [27:1]       line_lane;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[28:1], group_start};
    end
  end

  always_ff @(posedge clk) begin
    line_radix <= {line_radix[28:1], radix};
    line_lane <= {line_lane[26:1], lane};
  end

  // class of a group: 0 four-cycle groups, 1 radix-4 words, 2 radix-5 words
  function automatic logic [1:0] group_class(input logic [2:0] group_radix, input logic group_lane);
    if (group_radix == 3'd5) begin
      return 2'd2;
    end
    if (group_radix == 3'd4 && !group_lane) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic at(input int position, input logic [1:0] kind);
    return line_valid[position] && group_class(line_radix[position], line_lane[position]) == kind;
  endfunction

  // the lane ends at position 27, because later events are radix-5 writes and a
  // radix-5 group has the same class in either lane
  function automatic logic at_radix5(input int position);
    return line_valid[position] && line_radix[position] == 3'd5;
  endfunction

  // events in cycles after the group start A: words A to A + 4, read A + 7,
  // gather from G = A + 9 (A + 10 for radix 5), writes per class and direction
  logic read_issue;
  logic read2_issue;
  logic write_issue;
  logic write2_issue;
  logic twiddle_issue;

  always_comb begin
    read_issue = line_valid[6];
    read2_issue = at(7, 2'd2);
    if (dit) begin
      twiddle_issue = line_valid[2];
      write_issue = at(24, 2'd0) || at(27, 2'd1) || at_radix5(28);
      write2_issue = at_radix5(29);
    end else begin
      twiddle_issue = at(7, 2'd0) || at(7, 2'd1) || at(8, 2'd2);
      write_issue = at(21, 2'd0) || at(25, 2'd1) || at(26, 2'd2);
      write2_issue = at(27, 2'd2);
    end
  end

  // registered controls for the processing element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_capture <= 1'b0;
      pe_capture_extra <= 1'b0;
      pe_gather <= 1'b0;
      pe_lane <= '0;
      pe_tw_load <= 1'b0;
    end else begin
      pe_capture <= line_valid[7];
      pe_capture_extra <= at(8, 2'd2);
      pe_gather <= 1'b0;
      pe_lane <= '0;
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        if (at(8 + lane_index, 2'd0) && (lane_index == 0 || !line_lane[8 + lane_index])) begin
          pe_gather <= 1'b1;
          pe_lane <= 2'(lane_index);
        end
        if (at(8 + 2 * lane_index, 2'd1) || at(9 + 2 * lane_index, 2'd2)) begin
          pe_gather <= 1'b1;
          pe_lane <= 2'(lane_index);
        end
      end
      if (dit) begin
        pe_tw_load <= at(8, 2'd0) || at(8, 2'd1) || at(9, 2'd2);
      end else begin
        pe_tw_load <= at(14, 2'd0) || at(14, 2'd1) || at(15, 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_radix <= 3'd2;
      pe_lane_stage <= 1'b0;
    end else if (line_valid[7]) begin
      pe_radix <= line_radix[7];
      pe_lane_stage <= line_lane[7];
    end
  end

  // address generators, one beside each memory group
  logic [1:0] spread_rotation;
  logic [1:0] ifft_rotation;
  logic [3:0] spread_extra;
  logic [3:0] ifft_extra;
  logic       spread_tw_active;
  logic       ifft_tw_active;
  logic       spread_tw_req;
  logic       ifft_tw_req;
  logic [9:0] spread_tw_index;
  logic [9:0] ifft_tw_index;
  logic [6:0] spread_tw_info;
  logic [6:0] ifft_tw_info;

  ultx_agu u_agu_spread (
    .clk(clk),
    .rst_n(rst_n),
    .clear(cancel),
    .size(size),
    .stage_start(stage_start && !ifft),
    .stage_factor(factor),
    .stage_digit(digit),
    .stage_radix(radix),
    .stage_lane(lane),
    .group_start(group_start && !ifft),
    .group_last(group_last_spread),
    .read_issue(read_issue && !ifft),
    .read2_issue(read2_issue && !ifft),
    .write_issue(write_issue && !ifft),
    .write2_issue(write2_issue && !ifft),
    .twiddle_issue(twiddle_issue && !ifft),
    .mem_ce(eng_sp_ce),
    .mem_we(eng_sp_we),
    .mem_addr(eng_sp_addr),
    .mem_extra(spread_extra),
    .read_rotation(spread_rotation),
    .tw_active(spread_tw_active),
    .tw_req(spread_tw_req),
    .tw_index(spread_tw_index),
    .tw_slot(spread_tw_info[6:5]),
    .tw_kind(spread_tw_info[4:3]),
    .tw_swap(spread_tw_info[2]),
    .tw_cos_neg(spread_tw_info[1]),
    .tw_sin_neg(spread_tw_info[0])
  );

  ultx_agu u_agu_ifft (
    .clk(clk),
    .rst_n(rst_n),
    .clear(cancel),
    .size(size_ifft()),
    .stage_start(stage_start && ifft),
    .stage_factor(factor),
    .stage_digit(digit),
    .stage_radix(radix),
    .stage_lane(lane),
    .group_start(group_start && ifft),
    .group_last(group_last_ifft),
    .read_issue(read_issue && ifft),
    .read2_issue(read2_issue && ifft),
    .write_issue(write_issue && ifft),
    .write2_issue(write2_issue && ifft),
    .twiddle_issue(twiddle_issue && ifft),
    .mem_ce(eng_if_ce),
    .mem_we(eng_if_we),
    .mem_addr(eng_if_addr),
    .mem_extra(ifft_extra),
    .read_rotation(ifft_rotation),
    .tw_active(ifft_tw_active),
    .tw_req(ifft_tw_req),
    .tw_index(ifft_tw_index),
    .tw_slot(ifft_tw_info[6:5]),
    .tw_kind(ifft_tw_info[4:3]),
    .tw_swap(ifft_tw_info[2]),
    .tw_cos_neg(ifft_tw_info[1]),
    .tw_sin_neg(ifft_tw_info[0])
  );

  assign eng_tw_req = spread_tw_req || ifft_tw_req;
  assign eng_tw_index = ifft ? ifft_tw_index : spread_tw_index;
  assign pe_write_extra = spread_extra | ifft_extra;

  // twiddle data returns one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_tw_valid <= 1'b0;
    end else begin
      pe_tw_valid <= spread_tw_active || ifft_tw_active;
    end
  end

  always_ff @(posedge clk) begin
    {pe_tw_slot, pe_tw_kind, pe_tw_swap, pe_tw_cos_neg, pe_tw_sin_neg} <= ifft ? ifft_tw_info : spread_tw_info;
    pe_rotation <= ifft ? ifft_rotation : spread_rotation;
  end

  assign busy = state != IDLE;

endmodule
