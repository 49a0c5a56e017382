module ultx_twiddle_multiplier (
  input  logic               clk,
  input  logic               dit,
  input  logic signed [18:0] data_re,
  input  logic signed [18:0] data_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic signed [19:0] product_re,
  output logic signed [19:0] product_im
);

  // a butterfly output times a table twiddle stays below 2^32 in magnitude
  localparam int WIDTH = 34;

  // Each partial product keeps its sign as an inverted top bit instead of a
  // sign extension. This constant restores the sixteen signs of a part.
  localparam logic [WIDTH-1:0] SIGNS = -(WIDTH'(2) * (WIDTH'(1) << 19) * WIDTH'(21845));

  function automatic logic [2:0] booth_digit(input logic signed [15:0] factor, input int index);
    if (index == 0) begin
      return {factor[1], factor[0], 1'b0};
    end
    return {factor[2 * index + 1], factor[2 * index], factor[2 * index - 1]};
  endfunction

  function automatic logic [WIDTH-1:0] partial(input logic signed [18:0] data, input logic [2:0] digit,
                                               input logic negate, input int position);
    logic one;
    logic two;
    logic [19:0] value;
    one = digit[1] ^ digit[0];
    two = (digit[2] && !digit[1] && !digit[0]) || (!digit[2] && digit[1] && digit[0]);
    value = '0;
    if (one) begin
      value = 20'(data);
    end
    if (two) begin
      value = 20'(data) << 1;
    end
    if (digit[2] ^ negate) begin
      value = ~value;
    end
    return WIDTH'({!value[19], value[18:0]}) << position;
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                                  input logic [WIDTH-1:0] third);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // re = x_re c - x_im d and im = x_re d + x_im c, each from sixteen Booth rows
  logic [WIDTH-1:0] re_row [18];
  logic [WIDTH-1:0] im_row [18];
  logic [18*WIDTH-1:0] re_rows;
  logic [18*WIDTH-1:0] im_rows;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      re_rows[WIDTH * k +: WIDTH] = re_row[k];
      im_rows[WIDTH * k +: WIDTH] = im_row[k];
    end
  end

  always_comb begin
    logic [WIDTH-1:0] re_carry_in;
    logic [WIDTH-1:0] im_carry_in;
    logic [2:0]       digit_re;
    logic [2:0]       digit_im;
    logic             neg_rc;
    logic             neg_id;
    logic             neg_rd;
    logic             neg_ic;
    re_carry_in = '0;
    im_carry_in = '0;
    for (int index = 0; index < 8; index++) begin
      digit_re = booth_digit(twiddle_re, index);
      digit_im = booth_digit(twiddle_im, index);
      re_row[index] = partial(data_re, digit_re, 1'b0, 2 * index);
      re_row[8 + index] = partial(data_im, digit_im, 1'b1, 2 * index);
      im_row[index] = partial(data_re, digit_im, 1'b0, 2 * index);
      im_row[8 + index] = partial(data_im, digit_re, 1'b0, 2 * index);
      neg_rc = digit_re[2];
      neg_id = !digit_im[2];
      neg_rd = digit_im[2];
      neg_ic = digit_re[2];
      re_carry_in[2 * index] = neg_rc ^ neg_id;
      re_carry_in[2 * index + 1] = neg_rc && neg_id;
      im_carry_in[2 * index] = neg_rd ^ neg_ic;
      im_carry_in[2 * index + 1] = neg_rd && neg_ic;
    end
    re_row[16] = re_carry_in;
    im_row[16] = im_carry_in;
    re_row[17] = (dit ? WIDTH'(8192) : WIDTH'(16384)) + SIGNS;
    im_row[17] = re_row[17];
  end

  // eighteen rows to three, registered in carry-save form
  function automatic logic [3*WIDTH-1:0] reduce(input logic [18*WIDTH-1:0] rows);
    logic [WIDTH-1:0] row [18];
    logic [WIDTH-1:0] level1 [12];
    logic [WIDTH-1:0] level2 [8];
    logic [WIDTH-1:0] level3 [6];
    logic [WIDTH-1:0] level4 [4];
    logic [WIDTH-1:0] level5 [3];
    for (int k = 0; k < 18; k++) begin
      row[k] = rows[WIDTH * k +: WIDTH];
    end
    for (int k = 0; k < 6; k++) begin
      {level1[2 * k + 1], level1[2 * k]} = compress(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
    for (int k = 0; k < 4; k++) begin
      {level2[2 * k + 1], level2[2 * k]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level3[2 * k + 1], level3[2 * k]} = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      {level4[2 * k + 1], level4[2 * k]} = compress(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return {level5[2], level5[1], level5[0]};
  endfunction

  // bits 33:14 of the sum; the rows below bit 14 give only their carry
  function automatic logic [19:0] finish(input logic [3*WIDTH-1:0] rows);
    logic [WIDTH-1:0] level [2];
    logic             low;
    {level[1], level[0]} = compress(rows[0 +: WIDTH], rows[WIDTH +: WIDTH], rows[2*WIDTH +: WIDTH]);
    low = 1'(({1'b0, level[0][13:0]} + {1'b0, level[1][13:0]}) >> 14);
    return 20'(({level[0][33:14], 1'b1} + {level[1][33:14], low}) >> 1);
  endfunction

  // the sum's bit 0 is not stored, since the other two rows are zero there and it
  // never carries into the result
  logic [3*WIDTH-1:1] re_saved;
  logic [3*WIDTH-1:1] im_saved;

  always_ff @(posedge clk) begin
    re_saved <= (3*WIDTH-1)'(reduce(re_rows) >> 1);
    im_saved <= (3*WIDTH-1)'(reduce(im_rows) >> 1);
  end

  always_ff @(posedge clk) begin
    product_re <= signed'(finish({re_saved, 1'b0}));
    product_im <= signed'(finish({im_saved, 1'b0}));
  end

endmodule
