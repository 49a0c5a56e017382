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

  // four products per lane at most, split over two phases
  localparam int MULTS = TWIDDLE_MULTS > 4 ? 4 : TWIDDLE_MULTS;

  localparam logic signed [15:0] ONE = 16'sd16384;
  localparam logic signed [15:0] OCTANT = 16'sd11585;

  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sd32767;
    end
    if (value < -23'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic is_radix2;
  logic is_radix3;
  logic is_radix4;
  logic is_radix5;
  logic need_phase_b;

  assign is_radix2 = pe_radix == 3'd2;
  assign is_radix3 = pe_radix == 3'd3;
  assign is_radix4 = pe_radix == 3'd4;
  assign is_radix5 = pe_radix == 3'd5;
  assign need_phase_b = 32'(pe_radix) - 1 > MULTS;

  // read data
  logic [127:0] source_word [4];
  logic [127:0] bank_word [4];
  logic [127:0] extra_word;
  logic [1:0]   rotation;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      source_word[bank] = sp_rdata[128 * bank +: 128];
      if (pe_source[1]) begin
        source_word[bank] = if_rdata[128 * (4 * 32'(pe_source[0]) + bank) +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pe_capture) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_word[bank] <= source_word[bank];
      end
      rotation <= pe_rotation;
    end
    if (pe_capture_extra) begin
      extra_word <= source_word[rotation];
    end
  end

  // gather one butterfly: pick the lane in every bank, then rotate banks to digits
  logic [31:0]  lane_sample [4];
  logic [127:0] rotation_word;
  logic [31:0]  gather_sample [5];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_sample[bank] = bank_word[bank][32 * pe_lane +: 32];
    end
    rotation_word = bank_word[rotation];
    for (int digit = 0; digit < 4; digit++) begin
      if (pe_lane_stage) begin
        gather_sample[digit] = rotation_word[32 * digit +: 32];
      end else begin
        gather_sample[digit] = lane_sample[2'(32'(rotation) + digit)];
      end
    end
    gather_sample[4] = extra_word[32 * pe_lane +: 32];
    for (int digit = 0; digit < 5; digit++) begin
      if (digit >= 32'(pe_radix)) begin
        gather_sample[digit] = '0;
      end
    end
  end

  logic signed [15:0] x_re [5];
  logic signed [15:0] x_im [5];
  logic               x_valid;
  logic               x_valid_delay;
  logic [3:0]         x_tag;

  always_ff @(posedge clk) begin
    if (pe_gather) begin
      for (int digit = 0; digit < 5; digit++) begin
        x_re[digit] <= signed'(gather_sample[digit][15:0]);
        x_im[digit] <= signed'(gather_sample[digit][31:16]);
      end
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

  // twiddles
  logic [31:0] tw_raw;
  logic [1:0]  tw_slot;
  logic [1:0]  tw_kind;
  logic        tw_swap;
  logic        tw_cos_neg;
  logic        tw_sin_neg;
  logic        tw_pending;

  always_ff @(posedge clk) begin
    if (pe_tw_valid) begin
      tw_raw <= tw_data;
      tw_slot <= pe_tw_slot;
      tw_kind <= pe_tw_kind;
      tw_swap <= pe_tw_swap;
      tw_cos_neg <= pe_tw_cos_neg;
      tw_sin_neg <= pe_tw_sin_neg;
    end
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
  logic signed [15:0] tw_next_re [4];
  logic signed [15:0] tw_next_im [4];
  logic signed [15:0] w_re [4];
  logic signed [15:0] w_im [4];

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
  always_ff @(posedge clk) begin
    if (tw_pending) begin
      tw_next_re[tw_slot] <= tw_cos_neg ? -tw_first : tw_first;
      tw_next_im[tw_slot] <= (tw_sin_neg ^ !pe_inverse) ? -tw_second : tw_second;
    end
    if (pe_tw_load) begin
      for (int slot = 0; slot < 4; slot++) begin
        w_re[slot] <= tw_next_re[slot];
        w_im[slot] <= tw_next_im[slot];
      end
    end
  end

  // butterfly input: the gathered lane, or for decimation in time the weighted lane
  logic signed [16:0] hold_re [MULTS];
  logic signed [16:0] hold_im [MULTS];
  logic               hold_valid;
  logic [3:0]         hold_tag;
  logic signed [16:0] m3_re [MULTS];
  logic signed [16:0] m3_im [MULTS];
  logic signed [15:0] x0_delay_re [4];
  logic signed [15:0] x0_delay_im [4];

  logic signed [16:0] a_re [5];
  logic signed [16:0] a_im [5];
  logic               bf_in_valid;
  logic [3:0]         bf_in_tag;

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      a_re[digit] = 17'(x_re[digit]);
      a_im[digit] = 17'(x_im[digit]);
    end
    if (pe_dit) begin
      a_re[0] = 17'(x0_delay_re[3]);
      a_im[0] = 17'(x0_delay_im[3]);
      for (int digit = 1; digit < 5; digit++) begin
        if (digit <= MULTS) begin
          a_re[digit] = hold_re[digit - 1];
          a_im[digit] = hold_im[digit - 1];
        end else begin
          a_re[digit] = m3_re[digit - 1 - MULTS];
          a_im[digit] = m3_im[digit - 1 - MULTS];
        end
      end
    end
    bf_in_valid = pe_dit ? hold_valid : x_valid;
    bf_in_tag = pe_dit ? hold_tag : x_tag;
  end

  // butterfly, first adds
  logic signed [16:0] pair_x_re;
  logic signed [16:0] pair_x_im;
  logic signed [16:0] pair_y_re;
  logic signed [16:0] pair_y_im;
  logic signed [16:0] pair_u_re;
  logic signed [16:0] pair_u_im;
  logic signed [16:0] pair_v_re;
  logic signed [16:0] pair_v_im;

  always_comb begin
    pair_x_re = (is_radix2 || is_radix4) ? a_re[0] : a_re[1];
    pair_x_im = (is_radix2 || is_radix4) ? a_im[0] : a_im[1];
    pair_y_re = is_radix2 ? a_re[1] : (is_radix5 ? a_re[4] : a_re[2]);
    pair_y_im = is_radix2 ? a_im[1] : (is_radix5 ? a_im[4] : a_im[2]);
    pair_u_re = '0;
    pair_u_im = '0;
    pair_v_re = '0;
    pair_v_im = '0;
    if (is_radix4) begin
      pair_u_re = a_re[3];
      pair_u_im = a_im[3];
      pair_v_re = a_re[1];
      pair_v_im = a_im[1];
    end else if (is_radix5) begin
      pair_u_re = a_re[2];
      pair_u_im = a_im[2];
      pair_v_re = a_re[3];
      pair_v_im = a_im[3];
    end
  end

  logic signed [17:0] p_re [4];
  logic signed [17:0] p_im [4];
  logic signed [16:0] a0_re;
  logic signed [16:0] a0_im;
  logic [6:1]         bf_valid;
  logic [3:0]         bf_tag [6:1];

  always_ff @(posedge clk) begin
    if (bf_in_valid) begin
      p_re[0] <= 18'(pair_x_re) + 18'(pair_y_re);
      p_im[0] <= 18'(pair_x_im) + 18'(pair_y_im);
      p_re[1] <= 18'(pair_x_re) - 18'(pair_y_re);
      p_im[1] <= 18'(pair_x_im) - 18'(pair_y_im);
      p_re[2] <= 18'(pair_u_re) + 18'(pair_v_re);
      p_im[2] <= 18'(pair_u_im) + 18'(pair_v_im);
      p_re[3] <= 18'(pair_v_re) - 18'(pair_u_re);
      p_im[3] <= 18'(pair_v_im) - 18'(pair_u_im);
      a0_re <= a_re[0];
      a0_im <= a_im[0];
      bf_tag[1] <= bf_in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bf_valid <= '0;
    end else begin
      bf_valid <= {bf_valid[5:1], bf_in_valid};
    end
  end

  // second adds; radix 2 and 4 are complete here
  logic signed [17:0] p3_turn_re;
  logic signed [17:0] p3_turn_im;

  always_comb begin
    p3_turn_re = p_re[3];
    p3_turn_im = p_im[3];
    if (is_radix4) begin
      p3_turn_re = pe_inverse ? -p_im[3] : p_im[3];
      p3_turn_im = pe_inverse ? p_re[3] : -p_re[3];
    end
  end

  logic signed [18:0] q_re [4];
  logic signed [18:0] q_im [4];
  logic signed [19:0] e_re [2:5];
  logic signed [19:0] e_im [2:5];
  logic signed [19:0] k_in_re [1:5];
  logic signed [19:0] k_in_im [1:5];

  always_ff @(posedge clk) begin
    if (bf_valid[1]) begin
      q_re[0] <= 19'(p_re[0]) + 19'(p_re[2]);
      q_im[0] <= 19'(p_im[0]) + 19'(p_im[2]);
      q_re[1] <= 19'(p_re[0]) - 19'(p_re[2]);
      q_im[1] <= 19'(p_im[0]) - 19'(p_im[2]);
      q_re[2] <= 19'(p_re[1]) + 19'(p3_turn_re);
      q_im[2] <= 19'(p_im[1]) + 19'(p3_turn_im);
      q_re[3] <= 19'(p_re[1]) - 19'(p3_turn_re);
      q_im[3] <= 19'(p_im[1]) - 19'(p3_turn_im);
      e_re[2] <= 20'(add3(21'(a0_re), 21'(p_re[0]), is_radix5 ? 21'(p_re[2]) : '0, 1'b0));
      e_im[2] <= 20'(add3(21'(a0_im), 21'(p_im[0]), is_radix5 ? 21'(p_im[2]) : '0, 1'b0));
      k_in_re[1] <= is_radix3 ? 20'(p_re[0]) : 20'(p_re[0]) + 20'(p_re[2]);
      k_in_im[1] <= is_radix3 ? 20'(p_im[0]) : 20'(p_im[0]) + 20'(p_im[2]);
      k_in_re[2] <= is_radix3 ? 20'(p_re[1]) : 20'(p_re[0]) - 20'(p_re[2]);
      k_in_im[2] <= is_radix3 ? 20'(p_im[1]) : 20'(p_im[0]) - 20'(p_im[2]);
      k_in_re[3] <= 20'(p_re[1]) + 20'(p_re[3]);
      k_in_im[3] <= 20'(p_im[1]) + 20'(p_im[3]);
      k_in_re[4] <= 20'(p_re[3]);
      k_in_im[4] <= 20'(p_im[3]);
      k_in_re[5] <= 20'(p_re[1]);
      k_in_im[5] <= 20'(p_im[1]);
      bf_tag[2] <= bf_tag[1];
    end
  end

  // products by the constants, (v C + 2^13) >> 14, from canonic signed digits.
  // A negative digit enters as the inverted term, and its +1 joins the constant.
  function automatic logic [36:0] plus(input logic signed [19:0] value, input int shift);
    return 37'(value) << shift;
  endfunction

  function automatic logic [36:0] minus(input logic signed [19:0] value, input int shift);
    return ~(37'(value) << shift);
  endfunction

  function automatic logic [73:0] compress(input logic [36:0] first, input logic [36:0] second,
                                           input logic [36:0] third);
    logic [36:0] carry;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, first ^ second ^ third};
  endfunction

  function automatic logic [73:0] carry_save(input logic [7*37-1:0] packed_terms);
    logic [36:0] terms [7];
    logic [36:0] level1 [5];
    logic [36:0] level2 [4];
    logic [36:0] level3 [3];
    for (int index = 0; index < 7; index++) begin
      terms[index] = packed_terms[37 * index +: 37];
    end
    {level1[1], level1[0]} = compress(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = compress(terms[3], terms[4], terms[5]);
    level1[4] = terms[6];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    level2[3] = level1[4];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // three operands and a carry in, as a 3:2 compressor and one carry-propagate add
  function automatic logic signed [20:0] add3(input logic [20:0] first, input logic [20:0] second,
                                              input logic [20:0] third, input logic carry_in);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry[0] = carry_in;
    return signed'(sum + carry);
  endfunction

  function automatic logic [36:0] bias(input int negatives);
    return 37'(8192 + negatives);
  endfunction

  function automatic logic [73:0] constant_product(input logic signed [19:0] value, input int slot,
                                                   input logic radix3);
    logic [36:0] terms [7];
    for (int index = 0; index < 7; index++) begin
      terms[index] = '0;
    end
    case (slot)
      // C31 = 2^13 - 2^15, C51 = -2^12 - 2^14
      1: begin
        if (radix3) begin
          terms[0] = plus(value, 13);
          terms[1] = minus(value, 15);
          terms[6] = bias(1);
        end else begin
          terms[0] = minus(value, 12);
          terms[1] = minus(value, 14);
          terms[6] = bias(2);
        end
      end
      // C32 = 2^0 - 2^2 - 2^4 - 2^7 - 2^11 + 2^14, C52 = -2^0 + 2^3 - 2^6 + 2^10 + 2^13
      2: begin
        if (radix3) begin
          terms[0] = plus(value, 0);
          terms[1] = minus(value, 2);
          terms[2] = minus(value, 4);
          terms[3] = minus(value, 7);
          terms[4] = minus(value, 11);
          terms[5] = plus(value, 14);
          terms[6] = bias(4);
        end else begin
          terms[0] = minus(value, 0);
          terms[1] = plus(value, 3);
          terms[2] = minus(value, 6);
          terms[3] = plus(value, 10);
          terms[4] = plus(value, 13);
          terms[6] = bias(2);
        end
      end
      // C53 = -2^1 - 2^5 + 2^8 - 2^10 + 2^14
      3: begin
        terms[0] = minus(value, 1);
        terms[1] = minus(value, 5);
        terms[2] = plus(value, 8);
        terms[3] = minus(value, 10);
        terms[4] = plus(value, 14);
        terms[6] = bias(3);
      end
      // C54 = -2^2 + 2^7 + 2^9 - 2^13 + 2^15
      4: begin
        terms[0] = minus(value, 2);
        terms[1] = plus(value, 7);
        terms[2] = plus(value, 9);
        terms[3] = minus(value, 13);
        terms[4] = plus(value, 15);
        terms[6] = bias(2);
      end
      // C55 = 2^6 - 2^8 - 2^11 + 2^13
      default: begin
        terms[0] = plus(value, 6);
        terms[1] = minus(value, 8);
        terms[2] = minus(value, 11);
        terms[3] = plus(value, 13);
        terms[6] = bias(2);
      end
    endcase
    return carry_save({terms[6], terms[5], terms[4], terms[3], terms[2], terms[1], terms[0]});
  endfunction

  logic [73:0] k_saved_re [1:5];
  logic [73:0] k_saved_im [1:5];
  logic signed [20:0] k_re [1:5];
  logic signed [20:0] k_im [1:5];

  always_ff @(posedge clk) begin
    if (bf_valid[2]) begin
      for (int slot = 1; slot <= 5; slot++) begin
        k_saved_re[slot] <= constant_product(k_in_re[slot], slot, is_radix3);
        k_saved_im[slot] <= constant_product(k_in_im[slot], slot, is_radix3);
      end
      e_re[3] <= e_re[2];
      e_im[3] <= e_im[2];
      bf_tag[3] <= bf_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (bf_valid[3]) begin
      for (int slot = 1; slot <= 5; slot++) begin
        k_re[slot] <= 21'(signed'(k_saved_re[slot][36:0] + k_saved_re[slot][73:37]) >>> 14);
        k_im[slot] <= 21'(signed'(k_saved_im[slot][36:0] + k_saved_im[slot][73:37]) >>> 14);
      end
      e_re[4] <= e_re[3];
      e_im[4] <= e_im[3];
      bf_tag[4] <= bf_tag[3];
    end
  end

  // radix 2 and 4 results wait for the radix 3 and 5 path; b1 is q2 and b2 is q1
  function automatic int butterfly_of_q(input int digit);
    return digit == 1 ? 2 : (digit == 2 ? 1 : digit);
  endfunction

  logic signed [18:0] short_re [3:5][4];
  logic signed [18:0] short_im [3:5][4];

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 4; digit++) begin
      if (bf_valid[2]) begin
        short_re[3][digit] <= q_re[butterfly_of_q(digit)];
        short_im[3][digit] <= q_im[butterfly_of_q(digit)];
      end
      if (bf_valid[3]) begin
        short_re[4][digit] <= short_re[3][digit];
        short_im[4][digit] <= short_im[3][digit];
      end
      if (bf_valid[4]) begin
        short_re[5][digit] <= short_re[4][digit];
        short_im[5][digit] <= short_im[4][digit];
      end
    end
  end

  // sums of products; sigma j x is (-sigma x_im, sigma x_re). For radix 3 the
  // second product is turned, so each part adds or subtracts the other part.
  logic signed [20:0] k2_pick_re;
  logic signed [20:0] k2_pick_im;
  logic               k2_flip_re;
  logic               k2_flip_im;
  logic signed [20:0] g_re [4];
  logic signed [20:0] g_im [4];

  always_comb begin
    k2_pick_re = is_radix3 ? k_im[2] : k_re[2];
    k2_pick_im = is_radix3 ? k_re[2] : k_im[2];
    k2_flip_re = is_radix3 && pe_inverse;
    k2_flip_im = is_radix3 && !pe_inverse;
  end

  always_ff @(posedge clk) begin
    if (bf_valid[4]) begin
      g_re[0] <= add3(21'(e_re[4]), k_re[1], k2_pick_re ^ {21{k2_flip_re}}, k2_flip_re);
      g_im[0] <= add3(21'(e_im[4]), k_im[1], k2_pick_im ^ {21{k2_flip_im}}, k2_flip_im);
      g_re[1] <= add3(21'(e_re[4]), k_re[1], k2_pick_re ^ {21{!k2_flip_re}}, !k2_flip_re);
      g_im[1] <= add3(21'(e_im[4]), k_im[1], k2_pick_im ^ {21{!k2_flip_im}}, !k2_flip_im);
      g_re[2] <= '0;
      g_im[2] <= '0;
      g_re[3] <= '0;
      g_im[3] <= '0;
      if (is_radix5) begin
        g_re[2] <= pe_inverse ? k_im[4] - k_im[3] : k_im[3] - k_im[4];
        g_im[2] <= pe_inverse ? k_re[3] - k_re[4] : k_re[4] - k_re[3];
        g_re[3] <= pe_inverse ? k_im[5] - k_im[3] : k_im[3] - k_im[5];
        g_im[3] <= pe_inverse ? k_re[3] - k_re[5] : k_re[5] - k_re[3];
      end
      e_re[5] <= e_re[4];
      e_im[5] <= e_im[4];
      bf_tag[5] <= bf_tag[4];
    end
  end

  // butterfly result
  logic signed [20:0] f_re [5];
  logic signed [20:0] f_im [5];

  always_ff @(posedge clk) begin
    if (bf_valid[5]) begin
      if (is_radix2 || is_radix4) begin
        for (int digit = 0; digit < 4; digit++) begin
          f_re[digit] <= 21'(short_re[5][digit]);
          f_im[digit] <= 21'(short_im[5][digit]);
        end
        f_re[4] <= '0;
        f_im[4] <= '0;
      end else begin
        f_re[0] <= 21'(e_re[5]);
        f_im[0] <= 21'(e_im[5]);
        f_re[1] <= g_re[0] + g_re[2];
        f_im[1] <= g_im[0] + g_im[2];
        f_re[4] <= g_re[0] - g_re[2];
        f_im[4] <= g_im[0] - g_im[2];
        f_re[2] <= g_re[1] + g_re[3];
        f_im[2] <= g_im[1] + g_im[3];
        f_re[3] <= g_re[1] - g_re[3];
        f_im[3] <= g_im[1] - g_im[3];
      end
      bf_tag[6] <= bf_tag[5];
    end
  end

  // twiddle multipliers: phase A takes products 1 to MULTS, phase B the rest
  logic f_valid_delay;
  logic mult_a;
  logic mult_b;
  logic [3:0] mult_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid_delay <= 1'b0;
    end else begin
      f_valid_delay <= bf_valid[6];
    end
  end

  assign mult_a = pe_dit ? x_valid : bf_valid[6];
  assign mult_b = need_phase_b && (pe_dit ? x_valid_delay : f_valid_delay);
  assign mult_tag = pe_dit ? x_tag : bf_tag[6];

  logic [3:1] m_valid;
  logic [3:1] m_phase_b;
  logic [3:0] m_tag [3:1];
  logic signed [15:0] dif_re [MULTS];
  logic signed [15:0] dif_im [MULTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= '0;
    end else begin
      m_valid <= {m_valid[2:1], mult_a || mult_b};
    end
  end

  always_ff @(posedge clk) begin
    m_phase_b <= {m_phase_b[2:1], mult_b};
    m_tag[1] <= mult_tag;
    m_tag[2] <= m_tag[1];
    m_tag[3] <= m_tag[2];
  end

  for (genvar mult = 0; mult < MULTS; mult++) begin : g_mult
    localparam int PRODUCT_A = mult + 1;
    localparam int PRODUCT_B = MULTS + mult + 1;

    logic signed [20:0] op_re;
    logic signed [20:0] op_im;
    logic signed [15:0] tw_re;
    logic signed [15:0] tw_im;
    logic signed [37:0] product_re;
    logic signed [37:0] product_im;

    always_comb begin
      op_re = pe_dit ? 21'(x_re[PRODUCT_A]) : f_re[PRODUCT_A];
      op_im = pe_dit ? 21'(x_im[PRODUCT_A]) : f_im[PRODUCT_A];
      tw_re = w_re[PRODUCT_A - 1];
      tw_im = w_im[PRODUCT_A - 1];
      if (PRODUCT_B <= 4 && mult_b) begin
        op_re = pe_dit ? 21'(x_re[PRODUCT_B % 5]) : f_re[PRODUCT_B % 5];
        op_im = pe_dit ? 21'(x_im[PRODUCT_B % 5]) : f_im[PRODUCT_B % 5];
        tw_re = w_re[(PRODUCT_B - 1) % 4];
        tw_im = w_im[(PRODUCT_B - 1) % 4];
      end
    end

    ultx_twiddle_multiplier u_multiplier (
      .clk(clk),
      .dit(pe_dit),
      .data_re(op_re),
      .data_im(op_im),
      .twiddle_re(tw_re),
      .twiddle_im(tw_im),
      .product_re(product_re),
      .product_im(product_im)
    );

    // decimation in frequency stores (p + 2^14) >> 15 saturated, in time (p + 2^13) >> 14 enters the butterfly
    assign dif_re[mult] = saturate(23'(product_re >>> 15));
    assign dif_im[mult] = saturate(23'(product_im >>> 15));

    always_ff @(posedge clk) begin
      m3_re[mult] <= product_re[30:14];
      m3_im[mult] <= product_im[30:14];
    end
  end

  // decimation in time: phase A products wait for phase B
  always_ff @(posedge clk) begin
    if (m_valid[3] && !m_phase_b[3]) begin
      for (int mult = 0; mult < MULTS; mult++) begin
        hold_re[mult] <= m3_re[mult];
        hold_im[mult] <= m3_im[mult];
      end
      hold_tag <= m_tag[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= pe_dit && m_valid[3] && !m_phase_b[3];
    end
  end

  always_ff @(posedge clk) begin
    x0_delay_re[0] <= x_re[0];
    x0_delay_im[0] <= x_im[0];
    for (int stage = 1; stage < 4; stage++) begin
      x0_delay_re[stage] <= x0_delay_re[stage - 1];
      x0_delay_im[stage] <= x0_delay_im[stage - 1];
    end
  end

  // decimation in frequency: b0 is (b0 + 1) >> 1, aligned with phase A
  logic signed [15:0] y0_re [2];
  logic signed [15:0] y0_im [2];

  always_ff @(posedge clk) begin
    y0_re[0] <= saturate(23'((22'(f_re[0]) + 22'sd1) >>> 1));
    y0_im[0] <= saturate(23'((22'(f_im[0]) + 22'sd1) >>> 1));
    y0_re[1] <= y0_re[0];
    y0_im[1] <= y0_im[0];
  end

  // decimation in time: (b + 1) >> 1 of every output
  logic signed [15:0] o_re [5];
  logic signed [15:0] o_im [5];
  logic               o_valid;
  logic [3:0]         o_tag;

  always_ff @(posedge clk) begin
    if (bf_valid[6]) begin
      for (int digit = 0; digit < 5; digit++) begin
        o_re[digit] <= saturate(23'((22'(f_re[digit]) + 22'sd1) >>> 1));
        o_im[digit] <= saturate(23'((22'(f_im[digit]) + 22'sd1) >>> 1));
      end
      o_tag <= bf_tag[6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= pe_dit && bf_valid[6];
    end
  end

  // results of one lane
  logic [4:0]  result_valid;
  logic [31:0] result [5];
  logic [1:0]  result_rotation;
  logic [1:0]  result_lane;

  always_comb begin
    result_valid = '0;
    if (pe_dit) begin
      for (int digit = 0; digit < 5; digit++) begin
        result[digit] = {o_im[digit], o_re[digit]};
        result_valid[digit] = o_valid && digit < 32'(pe_radix);
      end
      {result_rotation, result_lane} = o_tag;
    end else begin
      result[0] = {y0_im[1], y0_re[1]};
      for (int digit = 1; digit < 5; digit++) begin
        result[digit] = {dif_im[(digit - 1) % MULTS], dif_re[(digit - 1) % MULTS]};
        if (digit <= MULTS) begin
          result_valid[digit] = m_valid[2] && !m_phase_b[2] && digit < 32'(pe_radix);
        end else begin
          result_valid[digit] = m_valid[2] && m_phase_b[2] && digit < 32'(pe_radix);
        end
      end
      result_valid[0] = m_valid[2] && !m_phase_b[2];
      {result_rotation, result_lane} = m_tag[2];
    end
  end

  // scatter: rotate digits to banks, then write the lane
  logic [31:0]  bank_result [4];
  logic [3:0]   bank_valid;
  logic [127:0] out_word [4];
  logic [127:0] out_extra;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_result[bank] = result[3'(2'(bank - 32'(result_rotation)))];
      bank_valid[bank] = result_valid[3'(2'(bank - 32'(result_rotation)))];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pe_lane_stage) begin
          if (result_valid[lane] && 2'(bank) == result_rotation) begin
            out_word[bank][32 * lane +: 32] <= result[lane];
          end
        end else if (bank_valid[bank] && 2'(lane) == result_lane) begin
          out_word[bank][32 * lane +: 32] <= bank_result[bank];
        end
      end
    end
    if (result_valid[4] && !pe_lane_stage) begin
      out_extra[32 * result_lane +: 32] <= result[4];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      eng_sp_wdata[128 * bank +: 128] = pe_write_extra[bank] ? out_extra : out_word[bank];
    end
  end

  assign eng_if_wdata = eng_sp_wdata;

endmodule
