module ultx_index_map
  import ultx_pkg::*;
#(
  parameter int SECTIONS = 1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  size_t                size,
  input  logic                 ruritanian,
  output logic                 ready,
  input  logic                 hold,
  input  logic                 issue,
  // with one section the section input is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]           section,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 advance,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 word_valid,
  output word_t                word,
  output logic [TAG_WIDTH-1:0] word_tag
);

  // base-r digit arithmetic on fields of width bits; digits above the factor's own count stay zero
  function automatic logic [11:0] add_digits(input logic [11:0] a, input logic [11:0] b, input int radix,
                                             input int width, input int count, input logic [2:0] digits);
    logic [5:0][3:0] pair;
    logic [6:0] carry;
    logic [3:0] total;
    logic [3:0] digit;
    logic [3:0] mask;
    logic [11:0] sum;
    mask = 4'((1 << width) - 1);
    carry = '0;
    for (int k = 0; k < count; k++) begin
      pair[k] = 4'((a >> (width * k)) & 12'(mask)) + 4'((b >> (width * k)) & 12'(mask));
      carry[k + 1] = (pair[k] >= 4'(radix)) || (pair[k] == 4'(radix - 1) && carry[k]);
    end
    sum = '0;
    for (int k = 0; k < count; k++) begin
      total = pair[k] + {3'b0, carry[k]};
      digit = (total >= 4'(radix)) ? total - 4'(radix) : total;
      if (k < int'(digits)) begin
        sum = sum | (12'(digit) << (width * k));
      end
    end
    return sum;
  endfunction

  function automatic logic [11:0] add_base3(input logic [11:0] a, input logic [11:0] b, input logic [2:0] digits);
    return add_digits(a, b, 3, 2, 6, digits);
  endfunction

  function automatic logic [8:0] add_base5(input logic [8:0] a, input logic [8:0] b, input logic [1:0] digits);
    return 9'(add_digits({3'b000, a}, {3'b000, b}, 5, 3, 3, {1'b0, digits}));
  endfunction

  // crt map: the factor index is written with its first digit least significant
  function automatic logic [11:0] swap_fields(input logic [11:0] index, input int width, input int count);
    logic [11:0] swapped;
    swapped = '0;
    for (int k = 0; k < count; k++) begin
      swapped = swapped | (((index >> (width * k)) & 12'((1 << width) - 1)) << (width * (count - 1 - k)));
    end
    return swapped;
  endfunction

  function automatic logic [11:0] reverse_d2(input logic [9:0] index, input logic [3:0] p);
    logic [11:0] spread;
    spread = {2'b00, index};
    // an odd p ends in a radix-2 digit, doubled here so that it reverses like a radix-4 one
    if (p[0]) begin
      spread[p] = index[p - 4'd1];
    end
    return swap_fields(spread, 2, 6) >> (4'd12 - p);
  endfunction

  function automatic logic [11:0] reverse_d3(input logic [11:0] index, input logic [2:0] q);
    return swap_fields(index, 2, 6) >> (5'd2 * (5'd6 - 5'(q)));
  endfunction

  function automatic logic [8:0] reverse_d5(input logic [8:0] index, input logic [1:0] s);
    return 9'(swap_fields({3'b000, index}, 3, 3) >> (4'd3 * (4'd3 - 4'(s))));
  endfunction

  size_t size_q;
  logic  ruritanian_q;

  always_ff @(posedge clk) begin
    if (start) begin
      size_q <= size;
      ruritanian_q <= ruritanian;
    end
  end

  logic [9:0]  mask2;
  logic [9:0]  step2;
  logic [11:0] step3;
  logic [8:0]  step5;

  assign mask2 = 10'((12'd1 << size_q.p) - 12'd1);
  assign step2 = ruritanian_q ? size_q.v2[9:0] & mask2 : 10'd1;
  assign step3 = ruritanian_q ? size_q.v3 : 12'd1;
  assign step5 = ruritanian_q ? size_q.v5 : 9'd1;

  logic [9:0]  position2;
  logic [11:0] position3;
  logic [8:0]  position5;
  logic [11:0] index3;
  logic [8:0]  index5;
  logic        setting;
  logic        stepping;
  logic [11:0] sum3;
  logic [8:0]  sum5;

  assign ready = !setting;
  assign stepping = advance && !hold && !setting;

  always_ff @(posedge clk) begin
    if (start) begin
      position2 <= '0;
      position3 <= '0;
      position5 <= '0;
    end else if (stepping) begin
      position2 <= (position2 + step2) & mask2;
      position3 <= sum3;
      position5 <= sum5;
    end
  end

  // index = position + 1024 * section; the D2 part of the offset is zero because p is at most 10
  if (SECTIONS > 1) begin : g_sections
    logic [3:0]       setup_count;
    logic [11:0]      work3;
    logic [8:0]       work5;
    logic [3:1][11:0] offset3;
    logic [3:1][8:0]  offset5;
    logic [11:0]      operand3;
    logic [8:0]       operand5;

    // offsets: ten doublings of the step give 1024 * step, then twice and three times that
    assign operand3 = !setting ? step3 : (setup_count == 4'd12) ? offset3[1] : work3;
    assign operand5 = !setting ? step5 : (setup_count == 4'd12) ? offset5[1] : work5;
    assign sum3 = add_base3(setting ? work3 : position3, operand3, size_q.q);
    assign sum5 = add_base5(setting ? work5 : position5, operand5, size_q.s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        setting <= 1'b0;
        setup_count <= '0;
      end else if (start) begin
        setting <= 1'b1;
        setup_count <= '0;
      end else if (setting) begin
        setup_count <= setup_count + 4'd1;
        if (setup_count == 4'd12) begin
          setting <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (setting) begin
        if (setup_count == 4'd0) begin
          work3 <= step3;
          work5 <= step5;
        end else begin
          work3 <= sum3;
          work5 <= sum5;
        end
        if (setup_count == 4'd11) begin
          offset3[1] <= work3;
          offset5[1] <= work5;
        end
        if (setup_count == 4'd12) begin
          offset3[2] <= work3;
          offset5[2] <= work5;
          offset3[3] <= sum3;
          offset5[3] <= sum5;
        end
      end
    end

    always_comb begin
      index3 = position3;
      index5 = position5;
      if (section != 2'd0) begin
        index3 = add_base3(position3, offset3[section], size_q.q);
        index5 = add_base5(position5, offset5[section], size_q.s);
      end
    end
  end else begin : g_single
    assign setting = 1'b0;
    assign sum3 = add_base3(position3, step3, size_q.q);
    assign sum5 = add_base5(position5, step5, size_q.s);
    assign index3 = position3;
    assign index5 = position5;
  end

  // location, word terms, then word
  logic                 issued;
  logic                 location_valid;
  location_t            location;
  logic [TAG_WIDTH-1:0] location_tag;
  logic                 terms_valid;
  word_terms_t          terms;
  logic [TAG_WIDTH-1:0] terms_tag;

  assign issued = issue && !hold && !setting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      location_valid <= 1'b0;
      terms_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (start) begin
      location_valid <= 1'b0;
      terms_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (!hold) begin
      location_valid <= issued;
      terms_valid <= location_valid;
      word_valid <= terms_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      location_tag <= tag;
      terms_tag <= location_tag;
      word_tag <= terms_tag;
      if (ruritanian_q) begin
        location.i2 <= {2'b00, position2};
        location.d3 <= index3;
        location.d5 <= index5;
      end else begin
        location.i2 <= reverse_d2(position2, size_q.p);
        location.d3 <= reverse_d3(index3, size_q.q);
        location.d5 <= reverse_d5(index5, size_q.s);
      end
      terms <= word_terms_of(location, size_q);
      word <= word_of_terms(terms);
    end
  end

endmodule
