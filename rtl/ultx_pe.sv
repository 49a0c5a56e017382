module ultx_pe #(
  parameter int TWIDDLE_MULTS = 2
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [2:0]    pe_radix,
  input  logic          pe_lane_stage,
  input  logic          pe_dit,
  input  logic          pe_inverse,
  input  logic [1:0]    pe_source,

  input  logic          pe_capture,
  input  logic          pe_capture_extra,
  input  logic [1:0]    pe_rotation,
  input  logic          pe_gather,
  input  logic [1:0]    pe_lane,

  input  logic          pe_tw_valid,
  input  logic [1:0]    pe_tw_slot,
  input  logic [1:0]    pe_tw_kind,
  input  logic          pe_tw_swap,
  input  logic          pe_tw_cos_neg,
  input  logic          pe_tw_sin_neg,
  input  logic          pe_tw_load,

  input  logic [3:0]    pe_write_extra,

  input  logic [511:0]  sp_rdata,
  input  logic [1023:0] if_rdata,
  input  logic [31:0]   tw_data,
  output logic [511:0]  eng_sp_wdata,
  output logic [511:0]  eng_if_wdata
);

  // The pass schedule below is written for two complex multipliers: a
  // radix-3 lane takes both in one cycle, a radix-4 or radix-5 lane twice.
  // Any further multiplier takes zero operands and sits idle, since the
  // schedule has no samples or twiddles for it.
  localparam int MULTS = TWIDDLE_MULTS;
  localparam int FED_MULTS = 2;

  localparam logic signed [15:0] ONE = 16'sd16384;
  localparam logic signed [15:0] OCTANT = 16'sd11585;

  // three-to-two compressor, {carry, sum} modulo 2^19
  function automatic logic [37:0] compress(input logic [18:0] first, input logic [18:0] second,
                                           input logic [18:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // two operands and a carry in, as one adder
  function automatic logic [18:0] add_carry(input logic [18:0] first, input logic [18:0] second,
                                            input logic carry_in);
    return 19'(({first, 1'b1} + {second, carry_in}) >> 1);
  endfunction

  // saturated to 16 bits
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] != {4{value[18]}}) begin
      return value[18] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] swap(input logic [31:0] sample);
    return {sample[15:0], sample[31:16]};
  endfunction

  // butterfly inputs carry 17-bit parts, {im, re}
  function automatic logic [33:0] widen(input logic [31:0] sample);
    return {17'(signed'(sample[31:16])), 17'(signed'(sample[15:0]))};
  endfunction

  function automatic logic [33:0] swap_wide(input logic [33:0] sample);
    return {sample[16:0], sample[33:17]};
  endfunction

  // Settings change only between stages and are taken a cycle late. Each
  // group of gates that needs one reads its own copy, kept apart in
  // synthesis, so that no register drives more than a few dozen loads.
  logic radix3;
  logic radix4;
  logic radix5;
  logic two_phase;
  logic lane_stage;
  logic dit;
  logic inverse;

  always_ff @(posedge clk) begin
    radix3 <= pe_radix == 3'd3;
    radix4 <= pe_radix == 3'd4;
    radix5 <= pe_radix == 3'd5;
    two_phase <= pe_radix == 3'd4 || pe_radix == 3'd5;
    lane_stage <= pe_lane_stage;
    dit <= pe_dit;
    inverse <= pe_inverse;
  end

  // read data
  logic [3:0]   source_spread;
  logic [3:0]   source_set0;
  logic [3:0]   source_set1;
  logic [127:0] source_word [4];
  logic [127:0] bank_word [4];
  logic [127:0] extra_word;
  logic [1:0]   rotation;

  for (genvar bank = 0; bank < 4; bank++) begin : g_source
    (* keep *) always_ff @(posedge clk) begin
      source_spread[bank] <= !pe_source[1];
      source_set0[bank] <= pe_source == 2'd2;
      source_set1[bank] <= pe_source == 2'd3;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      source_word[bank] = ({128{source_spread[bank]}} & sp_rdata[128 * bank +: 128])
                          | ({128{source_set0[bank]}} & if_rdata[128 * bank +: 128])
                          | ({128{source_set1[bank]}} & if_rdata[128 * (4 + bank) +: 128]);
    end
  end

  // The word of bank rotation is read again for the fifth word of radix 5,
  // and for a lane stage its four lanes go to lane 0 of the four banks, so
  // that the stage gathers like a word stage of rotation 0.
  logic [127:0] rotated_word;

  assign rotated_word = source_word[pe_capture_extra ? rotation : pe_rotation];

  always_ff @(posedge clk) begin
    if (pe_capture) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_word[bank] <= source_word[bank];
        if (pe_lane_stage) begin
          bank_word[bank][31:0] <= rotated_word[32 * bank +: 32];
        end
      end
      rotation <= pe_rotation;
    end
    if (pe_capture_extra) begin
      extra_word <= rotated_word;
    end
  end

  // Gather selects, set with each capture. Position k takes lane pe_lane
  // of bank rotation + k (rotation 0 for a lane stage); position 4 holds the
  // last digit (bank rotation + 2 for radix 3, + 3 for radix 4, the fifth
  // word for radix 5).
  logic [19:0] word_select_next;
  logic [19:0] word_select;
  logic        extra_select;

  always_comb begin
    logic [3:0] digits;
    logic [1:0] base;
    word_select_next = '0;
    digits = pe_radix == 3'd5 ? 4'b1111 : (pe_radix == 3'd4 ? 4'b0111 : 4'b0011);
    base = pe_lane_stage ? 2'd0 : pe_rotation;
    for (int bank = 0; bank < 4; bank++) begin
      for (int position = 0; position < 4; position++) begin
        if (digits[position] && 2'(32'(base) + position) == 2'(bank)) begin
          word_select_next[4 * position + bank] = 1'b1;
        end
      end
      if (2'(32'(base) + (pe_radix == 3'd4 ? 3 : 2)) == 2'(bank) && (pe_radix == 3'd3 || pe_radix == 3'd4)) begin
        word_select_next[16 + bank] = 1'b1;
      end
    end
  end

  for (genvar index = 0; index < 20; index++) begin : g_gather_select
    (* keep *) always_ff @(posedge clk) begin
      if (pe_capture) begin
        word_select[index] <= word_select_next[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pe_capture) begin
      extra_select <= pe_radix == 3'd5;
    end
  end

  logic [31:0] lane_sample [4];
  logic [31:0] extra_sample;
  logic [31:0] gathered [5];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_sample[bank] = bank_word[bank][32 * pe_lane +: 32];
    end
    extra_sample = extra_word[32 * pe_lane +: 32];
    for (int position = 0; position < 5; position++) begin
      gathered[position] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        gathered[position] = gathered[position] | ({32{word_select[4 * position + bank]}} & lane_sample[bank]);
      end
    end
    gathered[4] = gathered[4] | ({32{extra_select}} & extra_sample);
  end

  // Gathered lane. Decimation in frequency with two passes per lane swaps the
  // parts of every sample after the first pass, so that a pass always reads
  // the real part as the symmetric one.
  logic [31:0] x [5];
  logic [3:0]  x_tag;
  logic        x_valid;
  logic        x_valid_delay;
  logic [4:0]  swap_x;

  for (genvar position = 0; position < 5; position++) begin : g_swap_x
    (* keep *) always_ff @(posedge clk) begin
      swap_x[position] <= pe_gather && two_phase && !dit;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 5; position++) begin
      if (pe_gather) begin
        x[position] <= gathered[position];
      end else if (swap_x[position]) begin
        x[position] <= swap(x[position]);
      end
    end
    if (pe_gather) begin
      x_tag <= {rotation, pe_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_valid_delay <= 1'b0;
    end else begin
      x_valid <= pe_gather;
      x_valid_delay <= x_valid;
    end
  end

  // twiddles; the last one of a group is also kept in slot 3
  logic [31:0] tw_raw;
  logic [1:0]  tw_slot;
  logic [1:0]  tw_kind;
  logic        tw_swap;
  logic        tw_cos_neg;
  logic        tw_sin_neg;
  logic        tw_pending;

  always_ff @(posedge clk) begin
    tw_raw <= tw_data;
    tw_slot <= pe_tw_slot;
    tw_kind <= pe_tw_kind;
    tw_swap <= pe_tw_swap;
    tw_cos_neg <= pe_tw_cos_neg;
    tw_sin_neg <= pe_tw_sin_neg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_pending <= 1'b0;
    end else begin
      tw_pending <= pe_tw_valid;
    end
  end

  logic signed [15:0] tw_c0;
  logic signed [15:0] tw_s0;
  logic signed [15:0] tw_first;
  logic signed [15:0] tw_second;
  logic [31:0]        tw_value;
  logic [31:0]        tw_next [4];
  logic [31:0]        w [4];

  always_comb begin
    case (tw_kind)
      2'd1: begin
        tw_c0 = ONE;
        tw_s0 = '0;
      end
      2'd2: begin
        tw_c0 = OCTANT;
        tw_s0 = OCTANT;
      end
      default: begin
        tw_c0 = signed'(tw_raw[15:0]);
        tw_s0 = signed'(tw_raw[31:16]);
      end
    endcase
    tw_first = tw_swap ? tw_s0 : tw_c0;
    tw_second = tw_swap ? tw_c0 : tw_s0;
  end

  // W is cos - j sin for the DFT and cos + j sin for the IFFT
  assign tw_value = {(tw_sin_neg ^ !inverse) ? -tw_second : tw_second, tw_cos_neg ? -tw_first : tw_first};

  always_ff @(posedge clk) begin
    if (tw_pending) begin
      if (tw_slot != 2'd3) begin
        tw_next[tw_slot] <= tw_value;
      end
      tw_next[3] <= tw_value;
    end
    if (pe_tw_load) begin
      for (int slot = 0; slot < 4; slot++) begin
        w[slot] <= tw_next[slot];
      end
    end
  end

  // Multiplier passes. Decimation in time weights the gathered lane: in phase
  // A digits 2 and 3 (radix 4 and 5) or 1 and 2 (radix 2 and 3), in phase B
  // digits 1 and 4. Decimation in frequency weights the butterfly outputs in
  // the same pairs, one cycle after the output register holds a whole lane.
  logic       next_mult_a;
  logic       next_mult_b;
  logic [3:0] mult_valid;
  logic [3:0] mult_phase;
  logic [3:0] mult_tag [1:3];
  logic [3:0] mult_tag_now;
  logic [7:0] first_select;
  logic [7:0] second_select;
  logic [7:0] first_twiddle;
  logic [7:0] second_twiddle;
  logic [5:1] path_valid;
  logic [5:1] path_phase;
  logic [3:0] path_tag [1:6];

  always_comb begin
    if (dit) begin
      next_mult_a = lane_stage ? x_valid : pe_gather;
      next_mult_b = two_phase && (lane_stage ? x_valid_delay : x_valid);
    end else begin
      next_mult_a = path_valid[5] && !path_phase[5];
      next_mult_b = path_valid[5] && path_phase[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_valid <= '0;
    end else begin
      mult_valid <= {mult_valid[2:0], next_mult_a || next_mult_b};
    end
  end

  always_ff @(posedge clk) begin
    mult_phase <= {mult_phase[2:0], next_mult_b};
  end

  // operands: 0 held outputs of slots 1 and 4, 1 slots 2 and 3 of phase A,
  // 2 gathered digits 1 and 4, 3 gathered digits 2 and 3; one copy per part,
  // and one twiddle select per four bits
  for (genvar part = 0; part < 2; part++) begin : g_mult_select
    (* keep *) always_ff @(posedge clk) begin
      for (int source = 0; source < 4; source++) begin
        first_select[4 * part + source] <= {dit, next_mult_a && two_phase} == 2'(source);
        second_select[4 * part + source] <= {dit, next_mult_a && radix5} == 2'(source);
      end
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_twiddle_select
    (* keep *) always_ff @(posedge clk) begin
      first_twiddle[copy] <= next_mult_a && two_phase;
      second_twiddle[copy] <= next_mult_a && radix5;
    end
  end

  assign mult_tag_now = dit ? x_tag : path_tag[6];

  always_ff @(posedge clk) begin
    mult_tag[1] <= mult_tag_now;
    mult_tag[2] <= mult_tag[1];
    mult_tag[3] <= mult_tag[2];
  end

  // butterfly outputs, see the butterfly below
  logic signed [18:0] out_b;
  logic signed [18:0] out_b_im;
  logic signed [18:0] out_slot [1:4];
  logic signed [18:0] held_re [1:4];
  logic signed [18:0] held_im [2];

  logic signed [18:0] operand_re [MULTS];
  logic signed [18:0] operand_im [MULTS];
  logic [31:0]        twiddle [MULTS];
  logic signed [15:0] twiddle_re [MULTS];
  logic signed [15:0] twiddle_im [MULTS];
  logic signed [19:0] product_re [MULTS];
  logic signed [19:0] product_im [MULTS];

  function automatic logic [18:0] pick(input logic [3:0] select, input logic [18:0] held,
                                       input logic [18:0] phase_a, input logic [15:0] gathered_first,
                                       input logic [15:0] gathered_second);
    return ({19{select[0]}} & held) | ({19{select[1]}} & phase_a)
           | ({19{select[2]}} & 19'(signed'(gathered_first))) | ({19{select[3]}} & 19'(signed'(gathered_second)));
  endfunction

  always_comb begin
    operand_re[0] = pick(first_select[3:0], held_re[1], held_re[2], x[1][15:0], x[2][15:0]);
    operand_im[0] = pick(first_select[7:4], held_im[0], out_slot[2], x[1][31:16], x[2][31:16]);
    operand_re[1] = pick(second_select[3:0], held_re[4], held_re[3], x[4][15:0], x[3][15:0]);
    operand_im[1] = pick(second_select[7:4], held_im[1], out_slot[3], x[4][31:16], x[3][31:16]);
    for (int group = 0; group < 8; group++) begin
      twiddle[0][4 * group +: 4] = first_twiddle[group] ? w[1][4 * group +: 4] : w[0][4 * group +: 4];
      twiddle[1][4 * group +: 4] = second_twiddle[group] ? w[2][4 * group +: 4] : w[3][4 * group +: 4];
    end
    for (int mult = FED_MULTS; mult < MULTS; mult++) begin
      operand_re[mult] = '0;
      operand_im[mult] = '0;
      twiddle[mult] = '0;
    end
    for (int mult = 0; mult < MULTS; mult++) begin
      {twiddle_im[mult], twiddle_re[mult]} = twiddle[mult];
    end
  end

  for (genvar mult = 0; mult < MULTS; mult++) begin : g_mult
    ultx_twiddle_multiplier u_multiplier (
      .clk(clk),
      .dit(dit),
      .data_re(operand_re[mult]),
      .data_im(operand_im[mult]),
      .twiddle_re(twiddle_re[mult]),
      .twiddle_im(twiddle_im[mult]),
      .product_re(product_re[mult]),
      .product_im(product_im[mult])
    );
  end

  // Hold registers, shared by the two directions. Decimation in time keeps
  // the weighted samples of phases A and B (bits 67:0 and 135:68), with digit
  // 0 delayed to match; for a second pass the held samples and digit 0 are
  // swapped like the gathered lane of decimation in frequency. Decimation in
  // frequency keeps the real parts of slots 1 to 4 (bits 75:0) for the second
  // pass and, for radix 4 and 5, the imaginary parts that phase B takes (bits
  // 113:76). The flops have only an inverted output, so a plain register
  // chain needs an inverter per bit: chains that only delay data keep every
  // second stage inverted instead (x0_delay[1], b0_next, out_b, line[2]).
  logic [135:0] hold;
  logic [33:0]  weighted [FED_MULTS];
  logic [33:0]  weighted_a [FED_MULTS];
  logic [33:0]  weighted_b [FED_MULTS];
  logic [31:0]  x0_delay [3];
  logic [1:0]   load_a;
  logic [1:0]   swap_a;
  logic [1:0]   load_b;
  logic [3:0]   load_re;
  logic [1:0]   load_im;
  logic [1:0]   im_second_pass;
  logic         swap_x0;

  always_comb begin
    for (int mult = 0; mult < FED_MULTS; mult++) begin
      weighted[mult] = {product_im[mult][16:0], product_re[mult][16:0]};
      weighted_a[mult] = hold[34 * mult +: 34];
      weighted_b[mult] = hold[68 + 34 * mult +: 34];
    end
    for (int slot = 1; slot <= 4; slot++) begin
      held_re[slot] = signed'(hold[19 * (slot - 1) +: 19]);
    end
    held_im[0] = signed'(hold[76 +: 19]);
    held_im[1] = signed'(hold[95 +: 19]);
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_hold_dit
    (* keep *) always_ff @(posedge clk) begin
      load_a[copy] <= dit && mult_valid[1] && !mult_phase[1];
      swap_a[copy] <= dit && two_phase && mult_valid[1] && mult_phase[1];
      load_b[copy] <= dit && mult_valid[1] && mult_phase[1];
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_hold_re
    (* keep *) always_ff @(posedge clk) begin
      load_re[copy] <= !dit && path_valid[4] && !path_phase[4];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_hold_im
    (* keep *) always_ff @(posedge clk) begin
      load_im[copy] <= !dit && path_valid[4] && (two_phase ? path_phase[4] : 1'b1);
      im_second_pass[copy] <= two_phase;
    end
  end

  always_ff @(posedge clk) begin
    swap_x0 <= dit && two_phase && mult_valid[1] && mult_phase[1];
  end

  always_ff @(posedge clk) begin
    for (int mult = 0; mult < FED_MULTS; mult++) begin
      if (load_a[mult]) begin
        hold[34 * mult +: 34] <= weighted[mult];
      end else if (swap_a[mult]) begin
        hold[34 * mult +: 34] <= swap_wide(weighted_a[mult]);
      end
      if (load_b[mult]) begin
        hold[68 + 34 * mult +: 34] <= swap_wide(weighted[mult]);
      end
    end
    for (int slot = 1; slot <= 4; slot++) begin
      if (load_re[slot - 1]) begin
        hold[19 * (slot - 1) +: 19] <= out_slot[slot];
      end
    end
    if (load_im[0]) begin
      hold[76 +: 19] <= im_second_pass[0] ? out_slot[1] : out_slot[2];
    end
    if (load_im[1]) begin
      hold[95 +: 19] <= im_second_pass[1] ? out_slot[4] : out_slot[3];
    end
    x0_delay[0] <= x[0];
    x0_delay[1] <= ~x0_delay[0];
    x0_delay[2] <= swap_x0 ? swap(~x0_delay[1]) : ~x0_delay[1];
  end

  // butterfly input: a lane in two passes for radix 4 and 5, in one otherwise
  logic       path_in_valid;
  logic       path_in_phase;
  logic [3:0] path_in_tag;

  always_comb begin
    if (dit) begin
      path_in_valid = two_phase ? (mult_valid[2] && mult_phase[2]) || (mult_valid[3] && mult_phase[3])
                                : mult_valid[3] && !mult_phase[3];
      path_in_phase = two_phase && mult_valid[3] && mult_phase[3];
      path_in_tag = mult_tag[3];
    end else begin
      path_in_valid = x_valid || (x_valid_delay && two_phase);
      path_in_phase = x_valid_delay && two_phase;
      path_in_tag = x_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid <= '0;
    end else begin
      path_valid <= {path_valid[4:1], path_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    path_phase <= {path_phase[4:1], path_in_phase};
    path_tag[1] <= path_in_tag;
    for (int stage = 2; stage <= 6; stage++) begin
      path_tag[stage] <= path_tag[stage - 1];
    end
  end

  // Position selects, one cycle ahead and one copy per part: the gathered
  // lane for decimation in frequency; for decimation in time digit 0 from its
  // delay line, positions 2 and 3 from phase A, and positions 1 and 4 from
  // phase A (radix 2 and 3), the fresh phase B products (first pass) or the
  // held ones (second pass).
  logic [9:0] take_gathered;
  logic [1:0] take_delayed;
  logic [7:0] take_held_a;
  logic [3:0] take_product;
  logic [3:0] take_held_b;

  for (genvar copy = 0; copy < 10; copy++) begin : g_take_gathered
    (* keep *) always_ff @(posedge clk) begin
      take_gathered[copy] <= !dit;
    end
  end

  // copy 2 (p - 1) + part serves position p
  for (genvar copy = 0; copy < 8; copy++) begin : g_take_held_a
    (* keep *) always_ff @(posedge clk) begin
      if (copy / 2 == 0 || copy / 2 == 3) begin
        take_held_a[copy] <= dit && !two_phase;
      end else if (copy / 2 == 1) begin
        take_held_a[copy] <= dit && two_phase;
      end else begin
        take_held_a[copy] <= dit && radix5;
      end
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_take_product
    (* keep *) always_ff @(posedge clk) begin
      take_product[copy] <= dit && two_phase && mult_valid[1] && mult_phase[1];
      take_held_b[copy] <= dit && two_phase && !(mult_valid[1] && mult_phase[1]);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_take_delayed
    (* keep *) always_ff @(posedge clk) begin
      take_delayed[copy] <= dit;
    end
  end

  logic [33:0] position_sample [5];

  function automatic logic [33:0] part_and(input logic [1:0] select, input logic [33:0] sample);
    return {{17{select[1]}} & sample[33:17], {17{select[0]}} & sample[16:0]};
  endfunction

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      position_sample[position] = part_and(take_gathered[2 * position +: 2], widen(x[position]));
    end
    position_sample[0] = position_sample[0] | part_and(take_delayed, widen(x0_delay[2]));
    position_sample[1] = position_sample[1] | part_and(take_held_a[1:0], weighted_a[0])
                         | part_and(take_product[1:0], weighted[0]) | part_and(take_held_b[1:0], weighted_b[0]);
    position_sample[2] = position_sample[2] | part_and(take_held_a[3:2], weighted_a[0]);
    position_sample[3] = position_sample[3] | part_and(take_held_a[5:4], weighted_a[1]);
    position_sample[4] = position_sample[4] | part_and(take_held_a[7:6], weighted_a[1])
                         | part_and(take_product[3:2], weighted[1]) | part_and(take_held_b[3:2], weighted_b[1]);
  end

  // Butterfly, one real part per pass. Radix 4 and 5 take the real outputs
  // and then the imaginary ones of a lane; radix 2 and 3 take both at once.
  // A pass adds the symmetric terms in one part and subtracts the
  // antisymmetric ones in the other:
  //   t1 = a1 + a4, t2 = a2 + a3, t3 = a1 - a4, t4 = a3 - a2,
  //   s1 = b0 + C t5, T = s1 + V1, U = s1 - V1, Q = V2 - V3, Q' = V2 - V4,
  //   slots 1 and 4 = T +- Q, slots 2 and 3 = U +- Q'.
  // For radix 5, V1..V4 are C52 (t1 - t2), C53 (t3 + t4), C54 t4 and C55 t3,
  // and the slots give b1, b4, b2, b3. Radix 4 takes a1, a2 and a4 = x3 with
  // s1 = a0, V1 = -a2, V3 = t3 and V4 = t1, so slots 1, 4 and 2 give b1, b3
  // and b2. Radix 3 takes a1 and a4; t2 and t4 carry the other parts
  // (a1 + a4 imaginary, a4 - a1 real). Its real half runs as radix 5 with
  // C31 and C32. Its imaginary half has V1 = -s1 and V4 = -C32 t4, and T, U
  // and Q' each drop one term, so slots 2 and 3 give b1 and b2 imaginary.
  // Radix 2 is radix 3 with a4 = 0 and s1 = b0 - 2 a1. The sign of Q and Q'
  // carries the j rotation, and b0 + 1 travels beside.
  logic signed [16:0] sym [5];
  logic signed [16:0] anti [5];
  logic [3:0]         pair_s1;

  for (genvar copy = 0; copy < 4; copy++) begin : g_pair_s1
    (* keep *) always_ff @(posedge clk) begin
      pair_s1[copy] <= pe_radix == 3'd3 || pe_radix == 3'd2;
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      sym[k] = signed'(position_sample[k][16:0]);
      anti[k] = signed'(position_sample[k][33:17]);
    end
    if (pair_s1[0]) begin
      sym[2] = anti[1];
    end
    if (pair_s1[1]) begin
      sym[3] = anti[4];
    end
    if (pair_s1[2]) begin
      anti[2] = sym[1];
    end
    if (pair_s1[3]) begin
      anti[3] = sym[4];
    end
  end

  // sums and differences
  logic signed [16:0] a0;
  logic signed [16:0] a0_im;
  logic signed [17:0] t1;
  logic signed [17:0] t2;
  logic signed [17:0] t3;
  logic signed [17:0] t4;

  always_ff @(posedge clk) begin
    a0 <= sym[0];
    a0_im <= anti[0];
    t1 <= 18'(sym[1]) + 18'(sym[4]);
    t2 <= 18'(sym[2]) + 18'(sym[3]);
    t3 <= 18'(anti[1]) - 18'(anti[4]);
    t4 <= 18'(anti[3]) - 18'(anti[2]);
  end

  // b0 + 1 and the inputs of the constant products
  logic               radix5_s2;
  logic               radix4_s2;
  logic               radix3_s2;
  logic               pair_s2;
  logic signed [18:0] b0;
  logic signed [18:0] b0_im;
  logic signed [18:0] t5;
  logic signed [18:0] d;
  logic signed [18:0] e;
  logic signed [17:0] t3_next;
  logic signed [17:0] t4_next;

  (* keep *) always_ff @(posedge clk) begin
    radix5_s2 <= pe_radix == 3'd5;
    radix4_s2 <= pe_radix == 3'd4;
    radix3_s2 <= pe_radix == 3'd3;
    pair_s2 <= pe_radix == 3'd3 || pe_radix == 3'd2;
  end

  always_ff @(posedge clk) begin
    logic [37:0] saved;
    logic signed [17:0] t2_sym;
    t2_sym = pair_s2 ? 18'sd0 : t2;
    saved = compress(19'(a0), 19'(t1), 19'(t2_sym));
    b0 <= signed'(add_carry(saved[18:0], saved[37:19], 1'b1));
    b0_im <= signed'(add_carry(19'(a0_im), 19'(t2), 1'b1));
    t5 <= 19'(t1) + 19'(t2_sym);
    d <= (radix5_s2 ? 19'(t1) : 19'sd0) - 19'(t2);
    e <= radix5_s2 ? 19'(t3) + 19'(t4) : (radix3_s2 ? 19'(t3) : 19'sd0);
    t3_next <= radix3_s2 ? t4 : (pair_s2 ? 18'sd0 : t3);
    t4_next <= radix4_s2 ? t1 : (radix5_s2 ? t4 : 18'sd0);
  end

  // Products by the constants, (v C + 2^13) >> 14, from canonic signed
  // digits. A term keeps the sign of v as an inverted top bit, so that it
  // needs no extension: +-(v << k) is a 19-bit row at k plus a constant,
  // -2^(18+k) for +, 2^k - 2^(18+k) for -. The sum is kept as two rows
  // above bit 14 and the carry out of the rows below.
  function automatic logic [65:0] compress_rows(input logic [32:0] first, input logic [32:0] second,
                                                input logic [32:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  function automatic logic [65:0] term(input logic signed [18:0] value, input int shift, input logic negative);
    logic [32:0] row;
    logic [32:0] constant;
    if (negative) begin
      row = 33'({value[18], ~value[17:0]}) << shift;
      constant = (33'd1 << shift) - (33'd1 << (18 + shift));
    end else begin
      row = 33'({~value[18], value[17:0]}) << shift;
      constant = -(33'd1 << (18 + shift));
    end
    return {constant, row};
  endfunction

  function automatic logic [38:0] rounded(input logic [65:0] term0, input logic [65:0] term1,
                                          input logic [65:0] term2, input logic [65:0] term3,
                                          input logic [65:0] term4, input logic [65:0] term5,
                                          input logic [32:0] offset, input int rows);
    logic [32:0] constant;
    logic [65:0] level1a;
    logic [65:0] level1b;
    logic [65:0] level2;
    logic [65:0] level3;
    logic [65:0] saved;
    constant = offset + term0[65:33] + term1[65:33] + term2[65:33] + term3[65:33] + term4[65:33] + term5[65:33];
    level1a = compress_rows(term0[32:0], term1[32:0], constant);
    level1b = compress_rows(term2[32:0], term3[32:0], term4[32:0]);
    if (rows <= 3) begin
      saved = compress_rows(level1a[32:0], level1a[65:33], term2[32:0]);
    end else if (rows == 4) begin
      level2 = compress_rows(level1a[32:0], level1a[65:33], term2[32:0]);
      saved = compress_rows(level2[32:0], level2[65:33], term3[32:0]);
    end else begin
      level2 = compress_rows(level1a[32:0], level1a[65:33], level1b[32:0]);
      level3 = compress_rows(level2[32:0], level2[65:33], level1b[65:33]);
      saved = rows == 5 ? level3 : compress_rows(level3[32:0], level3[65:33], term5[32:0]);
    end
    return {saved[65:47], saved[32:14], 1'(({1'b0, saved[13:0]} + {1'b0, saved[46:33]}) >> 14)};
  endfunction

  function automatic logic [38:0] bypass(input logic signed [18:0] value);
    return {19'd0, value, 1'b0};
  endfunction

  localparam logic [65:0] NONE = '0;
  localparam logic [32:0] HALF = 33'd8192;

  logic        radix2_s3;
  logic        radix5_s3;
  logic        radix3_s3;
  logic [4:0]  radix3_rows;
  logic [5:0]  radix3_negative_rows;
  logic        pair_s3;
  logic [2:0]  radix4_bypass;
  logic [38:0] unit_s1;
  logic [38:0] unit_v [1:4];
  logic signed [18:0] b0_next;
  logic signed [18:0] b0_im_next;

  (* keep *) always_ff @(posedge clk) begin
    radix2_s3 <= pe_radix == 3'd2;
    radix5_s3 <= pe_radix == 3'd5;
    radix3_s3 <= pe_radix == 3'd3;
    pair_s3 <= pe_radix == 3'd3 || pe_radix == 3'd2;
  end

  for (genvar copy = 0; copy < 5; copy++) begin : g_radix3_rows
    (* keep *) always_ff @(posedge clk) begin
      radix3_rows[copy] <= pe_radix == 3'd3;
    end
  end

  for (genvar copy = 0; copy < 6; copy++) begin : g_radix3_negative_rows
    (* keep *) always_ff @(posedge clk) begin
      radix3_negative_rows[copy] <= pe_radix == 3'd3;
    end
  end


  for (genvar copy = 0; copy < 3; copy++) begin : g_radix4_bypass
    (* keep *) always_ff @(posedge clk) begin
      radix4_bypass[copy] <= pe_radix == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    logic [65:0] second;
    logic [65:0] third;
    // s1 = b0 + C t5 with C51, C31, -1 (radix 4) or -2 (radix 2); b0 arrives as b0 + 1
    second = term(t5, radix2_s3 ? 15 : 14, 1'b1);
    third = NONE;
    if (radix5_s3) begin
      third = term(t5, 12, 1'b1);
    end else if (radix3_s3) begin
      third = term(t5, 13, 1'b1);
    end
    unit_s1 <= rounded(term(b0, 14, 1'b0), second, third, NONE, NONE, NONE, HALF - 33'd16384, 3);
    // C52 = 2^13 + 2^10 - 2^6 + 2^3 - 2^0; for radix 3 the imaginary
    // -s1 = (-(b0 << 14) + C31 d + 2^13 - 1) >> 14 with d = -t1, for radix 2
    // -(b0 << 14) - (d << 15)
    if (radix4_bypass[0]) begin
      unit_v[1] <= bypass(d);
    end else if (pair_s3) begin
      unit_v[1] <= rounded(term(b0_im, 14, 1'b1), term(d, radix2_s3 ? 15 : 14, 1'b1),
                           radix2_s3 ? NONE : term(d, 13, 1'b1), NONE, NONE, NONE, HALF - 33'd1 + 33'd16384, 3);
    end else begin
      unit_v[1] <= rounded(term(d, 13, 1'b0), term(d, 10, 1'b0), term(d, 6, 1'b1), term(d, 3, 1'b0),
                           term(d, 0, 1'b1), NONE, HALF, 5);
    end
    // C53 = 2^14 - 2^10 + 2^8 - 2^5 - 2^1, C32 = 2^14 - 2^11 - 2^7 - 2^4 - 2^2 + 2^0
    unit_v[2] <= rounded(term(e, 14, 1'b0), radix3_rows[0] ? term(e, 11, 1'b1) : term(e, 10, 1'b1),
                         radix3_rows[1] ? term(e, 7, 1'b1) : term(e, 8, 1'b0),
                         radix3_rows[2] ? term(e, 4, 1'b1) : term(e, 5, 1'b1),
                         radix3_rows[3] ? term(e, 2, 1'b1) : term(e, 1, 1'b1),
                         radix3_rows[4] ? term(e, 0, 1'b0) : NONE, HALF, 6);
    // C54 = 2^15 - 2^13 + 2^9 + 2^7 - 2^2
    if (radix4_bypass[1]) begin
      unit_v[3] <= bypass(19'(t3_next));
    end else begin
      unit_v[3] <= rounded(term(19'(t4_next), 15, 1'b0), term(19'(t4_next), 13, 1'b1), term(19'(t4_next), 9, 1'b0),
                           term(19'(t4_next), 7, 1'b0), term(19'(t4_next), 2, 1'b1), NONE, HALF, 5);
    end
    // C55 = 2^13 - 2^11 - 2^8 + 2^6, and -C32 for radix 3
    if (radix4_bypass[2]) begin
      unit_v[4] <= bypass(19'(t4_next));
    end else begin
      unit_v[4] <= rounded(term(19'(t3_next), radix3_negative_rows[0] ? 14 : 13, radix3_negative_rows[0]),
                           term(19'(t3_next), 11, !radix3_negative_rows[1]),
                           radix3_negative_rows[2] ? term(19'(t3_next), 7, 1'b0) : term(19'(t3_next), 8, 1'b1),
                           radix3_negative_rows[3] ? term(19'(t3_next), 4, 1'b0) : term(19'(t3_next), 6, 1'b0),
                           radix3_negative_rows[4] ? term(19'(t3_next), 2, 1'b0) : NONE,
                           radix3_negative_rows[5] ? term(19'(t3_next), 0, 1'b1) : NONE, HALF, 6);
    end
    b0_next <= ~b0;
    b0_im_next <= ~b0_im;
  end

  // T, U, Q and Q' from two rounded products each; radix 2 and 3 drop one of them
  function automatic logic [18:0] combine(input logic [38:0] first, input logic [38:0] second,
                                          input logic subtract);
    logic [18:0] sum_row;
    logic [18:0] carry_row;
    logic        carry_bit;
    logic [37:0] level1;
    logic [37:0] level2;
    sum_row = subtract ? ~second[19:1] : second[19:1];
    carry_row = subtract ? ~second[38:20] : second[38:20];
    carry_bit = subtract ? !second[0] : second[0];
    level1 = compress(first[19:1], first[38:20], sum_row);
    level1[19] = first[0];
    level2 = compress(level1[18:0], level1[37:19], carry_row);
    level2[19] = carry_bit;
    return add_carry(level2[18:0], level2[37:19], subtract);
  endfunction

  // output signs: sigma' is negative for phase ^ inverse; radix 4 turns Q
  // over and leaves Q' alone
  logic               negate_q;
  logic               keep_q;
  logic               negate_q2;
  logic               keep_q2;
  logic               in_time;
  logic [2:0]         pair_sums;
  logic signed [18:0] sum_t;
  logic signed [18:0] sum_u;
  logic signed [18:0] sum_q;
  logic signed [18:0] sum_q2;
  logic signed [18:0] b0_last;
  logic signed [18:0] b0_im_last;

  for (genvar copy = 0; copy < 3; copy++) begin : g_pair_sums
    (* keep *) always_ff @(posedge clk) begin
      pair_sums[copy] <= pe_radix == 3'd3 || pe_radix == 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    logic flip;
    flip = path_phase[3] ^ inverse;
    negate_q <= radix4 ? !flip : flip;
    keep_q <= radix4 ? flip : !flip;
    negate_q2 <= !radix4 && flip;
    keep_q2 <= radix4 || !flip;
    in_time <= dit;
    sum_t <= signed'(combine(unit_s1, pair_sums[0] ? 39'd0 : unit_v[1], 1'b0));
    sum_u <= signed'(combine(pair_sums[1] ? 39'd0 : unit_s1, unit_v[1], 1'b1));
    sum_q <= signed'(combine(unit_v[2], unit_v[3], 1'b1));
    sum_q2 <= signed'(combine(pair_sums[2] ? 39'd0 : unit_v[2], unit_v[4], 1'b1));
    b0_last <= ~b0_next;
    b0_im_last <= ~b0_im_next;
  end

  // decimation in time keeps b + 1
  function automatic logic [18:0] output_sum(input logic [18:0] base, input logic [18:0] addend,
                                             input logic negate, input logic carry);
    logic [37:0] level;
    level = compress(base, addend ^ {19{negate}}, 19'(carry));
    level[19] = negate;
    return level[18:0] + level[37:19];
  endfunction

  always_ff @(posedge clk) begin
    out_slot[1] <= signed'(output_sum(sum_t, sum_q, negate_q, in_time));
    out_slot[4] <= signed'(output_sum(sum_t, sum_q, keep_q, in_time));
    out_slot[2] <= signed'(output_sum(sum_u, sum_q2, negate_q2, in_time));
    out_slot[3] <= signed'(output_sum(sum_u, sum_q2, keep_q2, in_time));
    out_b <= ~b0_last;
    out_b_im <= ~b0_im_last;
  end

  // Halved results, (b + 1) >> 1 saturated, wait in a short line: decimation
  // in frequency keeps only b0 there, decimation in time writes radix 4 and 5
  // after two stages and the rest after three.
  logic [15:0] line [1:3][6];
  logic [3:1]  line_valid;
  logic [3:1]  line_phase;
  logic [3:0]  line_tag [1:3];
  logic [1:0]  line_two_phase;

  for (genvar copy = 0; copy < 2; copy++) begin : g_line_two_phase
    (* keep *) always_ff @(posedge clk) begin
      line_two_phase[copy] <= two_phase;
    end
  end

  always_ff @(posedge clk) begin
    line[1][0] <= saturate(~out_b >>> 1);
    line[1][1] <= saturate(out_slot[1] >>> 1);
    line[1][2] <= saturate(out_slot[4] >>> 1);
    line[1][3] <= saturate((line_two_phase[0] ? out_slot[2] : ~out_b_im) >>> 1);
    line[1][4] <= saturate((line_two_phase[1] ? out_slot[3] : out_slot[2]) >>> 1);
    line[1][5] <= saturate(out_slot[3] >>> 1);
    for (int index = 0; index < 6; index++) begin
      line[2][index] <= ~line[1][index];
      line[3][index] <= ~line[2][index];
    end
    line_phase <= {line_phase[2:1], path_phase[5]};
    line_tag[1] <= path_tag[5];
    line_tag[2] <= line_tag[1];
    line_tag[3] <= line_tag[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[2:1], path_valid[5]};
    end
  end

  // results of one lane by digit and part
  logic [5:0]  early;
  logic [3:0]  digit_dit;
  logic [2:0]  digit_two_phase;
  logic        digit_radix5;
  logic        write_valid;
  logic        write_phase;
  logic [15:0] tap [6];
  logic [15:0] product_value [FED_MULTS][2];
  logic [15:0] digit_re [5];
  logic [15:0] digit_im [5];
  logic [4:0]  enable_re;
  logic [4:0]  enable_im;

  for (genvar copy = 0; copy < 6; copy++) begin : g_early
    (* keep *) always_ff @(posedge clk) begin
      early[copy] <= pe_dit && (pe_radix == 3'd4 || pe_radix == 3'd5) && !pe_lane_stage;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_digit_dit
    (* keep *) always_ff @(posedge clk) begin
      digit_dit[copy] <= pe_dit;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_digit_two_phase
    (* keep *) always_ff @(posedge clk) begin
      digit_two_phase[copy] <= pe_radix == 3'd4 || pe_radix == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    digit_radix5 <= pe_radix == 3'd5;
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      tap[index] = early[index] ? ~line[2][index] : line[3][index];
    end
    write_valid = early[0] ? line_valid[2] : line_valid[3];
    write_phase = early[0] ? line_phase[2] : line_phase[3];
    for (int mult = 0; mult < FED_MULTS; mult++) begin
      product_value[mult][0] = saturate(product_re[mult][19:1]);
      product_value[mult][1] = saturate(product_im[mult][19:1]);
    end

    digit_re[0] = tap[0];
    digit_im[0] = digit_two_phase[0] ? tap[0] : tap[3];
    if (digit_dit[0]) begin
      digit_re[1] = tap[1];
      digit_im[1] = digit_two_phase[1] ? tap[1] : tap[4];
    end else begin
      digit_re[1] = product_value[0][0];
      digit_im[1] = product_value[0][1];
    end
    if (digit_dit[1]) begin
      digit_re[2] = digit_two_phase[2] ? tap[3] : tap[2];
      digit_im[2] = digit_two_phase[2] ? tap[3] : tap[5];
    end else begin
      digit_re[2] = digit_two_phase[2] ? product_value[0][0] : product_value[1][0];
      digit_im[2] = digit_two_phase[2] ? product_value[0][1] : product_value[1][1];
    end
    if (digit_dit[2]) begin
      digit_re[3] = digit_radix5 ? tap[4] : tap[2];
      digit_im[3] = digit_re[3];
    end else begin
      digit_re[3] = product_value[1][0];
      digit_im[3] = product_value[1][1];
    end
    if (digit_dit[3]) begin
      digit_re[4] = line[3][2];
      digit_im[4] = ~line[2][2];
    end else begin
      digit_re[4] = product_value[1][0];
      digit_im[4] = product_value[1][1];
    end

    enable_re = '0;
    enable_im = '0;
    enable_re[0] = write_valid && !(two_phase && write_phase);
    enable_im[0] = write_valid && (!two_phase || write_phase);
    if (dit) begin
      if (two_phase) begin
        enable_re[3:1] = {3{enable_re[0]}};
        enable_im[3:1] = {3{enable_im[0]}};
        enable_re[4] = radix5 && write_valid && write_phase;
        enable_im[4] = enable_re[4];
      end else begin
        enable_re[1] = write_valid;
        enable_im[1] = write_valid;
        enable_re[2] = write_valid && radix3;
        enable_im[2] = write_valid && radix3;
      end
    end else begin
      enable_re[1] = write_valid && (two_phase ? write_phase : 1'b1);
      enable_re[2] = write_valid && (two_phase ? !write_phase : radix3);
      enable_re[3] = write_valid && (radix5 ? !write_phase : radix4 && write_phase);
      enable_re[4] = write_valid && radix5 && write_phase;
      enable_im[4:1] = enable_re[4:1];
    end
  end

  // Scatter: rotate digits to banks, then write the lane; a lane stage writes
  // digit d to lane d of one bank. The bank selects are set one cycle ahead.
  logic [3:0]  next_tag;
  logic [3:0]  write_tag;
  logic [15:0] bank_select;
  logic [11:0] lane_stage_copy;
  logic [31:0] bank_result [4];
  logic [3:0]  bank_enable_re;
  logic [3:0]  bank_enable_im;
  logic [15:0] out_re [4][4];
  logic [15:0] out_im [4][4];
  logic [15:0] extra_re [4];
  logic [15:0] extra_im [4];

  assign next_tag = early[1] ? line_tag[1] : line_tag[2];

  always_ff @(posedge clk) begin
    write_tag <= next_tag;
  end

  for (genvar index = 0; index < 16; index++) begin : g_bank_select
    (* keep *) always_ff @(posedge clk) begin
      bank_select[index] <= 2'(index / 4) - (lane_stage ? 2'd0 : next_tag[3:2]) == 2'(index % 4);
    end
  end

  for (genvar copy = 0; copy < 12; copy++) begin : g_lane_stage
    (* keep *) always_ff @(posedge clk) begin
      lane_stage_copy[copy] <= pe_lane_stage;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_result[bank] = '0;
      bank_enable_re[bank] = 1'b0;
      bank_enable_im[bank] = 1'b0;
      for (int digit = 0; digit < 4; digit++) begin
        bank_result[bank] = bank_result[bank]
                            | ({32{bank_select[4 * bank + digit]}} & {digit_im[digit], digit_re[digit]});
        bank_enable_re[bank] = bank_enable_re[bank] | (bank_select[4 * bank + digit] && enable_re[digit]);
        bank_enable_im[bank] = bank_enable_im[bank] | (bank_select[4 * bank + digit] && enable_im[digit]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] value;
        logic        write_re;
        logic        write_im;
        value = bank_result[bank];
        if (bank != lane && lane_stage_copy[bank * 3 + (lane < bank ? lane : lane - 1)]) begin
          value = bank_result[lane];
        end
        if (lane_stage) begin
          write_re = bank_enable_re[lane] && 2'(bank) == write_tag[3:2];
          write_im = bank_enable_im[lane] && 2'(bank) == write_tag[3:2];
        end else begin
          write_re = bank_enable_re[bank] && 2'(lane) == write_tag[1:0];
          write_im = bank_enable_im[bank] && 2'(lane) == write_tag[1:0];
        end
        if (write_re) begin
          out_re[bank][lane] <= value[15:0];
        end
        if (write_im) begin
          out_im[bank][lane] <= value[31:16];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (enable_re[4] && !lane_stage && 2'(lane) == write_tag[1:0]) begin
        extra_re[lane] <= digit_re[4];
      end
      if (enable_im[4] && !lane_stage && 2'(lane) == write_tag[1:0]) begin
        extra_im[lane] <= digit_im[4];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pe_write_extra[bank]) begin
          eng_sp_wdata[128 * bank + 32 * lane +: 32] = {extra_im[lane], extra_re[lane]};
        end else begin
          eng_sp_wdata[128 * bank + 32 * lane +: 32] = {out_im[bank][lane], out_re[bank][lane]};
        end
      end
    end
  end

  assign eng_if_wdata = eng_sp_wdata;

endmodule
