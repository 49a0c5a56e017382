module ultx_agu (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  ultx_pkg::size_t     size,

  // stage plan
  input  logic                stage_start,
  input  logic [1:0]          stage_factor,
  input  logic [2:0]          stage_digit,
  input  logic [2:0]          stage_radix,
  input  logic                stage_lane,

  // group timing
  input  logic                group_start,
  output logic                group_last,
  input  logic                read_issue,
  input  logic                read2_issue,
  input  logic                write_issue,
  input  logic                write2_issue,
  input  logic                twiddle_issue,

  // memory group
  output logic [3:0]          mem_ce,
  output logic [3:0]          mem_we,
  output logic [31:0]         mem_addr,
  output logic [3:0]          mem_extra,
  output logic [1:0]          read_rotation,

  // twiddle requests
  output logic                tw_active,
  output logic                tw_req,
  output logic [9:0]          tw_index,
  output logic [1:0]          tw_slot,
  output logic [1:0]          tw_kind,
  output logic                tw_swap,
  output logic                tw_cos_neg,
  output logic                tw_sin_neg
);

  import ultx_pkg::*;

  localparam logic [1:0] FACTOR2 = 2'd0;
  localparam logic [1:0] FACTOR3 = 2'd1;
  localparam logic [1:0] FACTOR5 = 2'd2;

  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_ONE = 2'd1;
  localparam logic [1:0] KIND_OCTANT = 2'd2;

  // address weights, taken from the memory map itself: word_of of every unit
  // location, and of every unit location beside radix-5 digit 4, where the
  // 3240-point map starts its second segment
  localparam int POSITIONS = 19;

  function automatic location_t unit_location(input int position, input logic beside_four);
    location_t location;
    location = '0;
    if (position < 10) begin
      location.i2 = 12'd1 << position;
    end else if (position < 16) begin
      location.d3 = 12'd1 << (2 * (position - 10));
    end else begin
      location.d5 = 9'd1 << (3 * (position - 16));
    end
    if (beside_four) begin
      location.d5 = location.d5 + 9'd4;
    end
    return location;
  endfunction

  logic [POSITIONS-1:0][7:0] weight_a;
  logic [POSITIONS-1:0][7:0] weight_b;
  logic [7:0]                offset_b;

  // only one field of the map's result is needed at each use
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] address_of(input location_t location, input size_t word_size);
    word_t word;
    word = word_of(location, word_size);
    return word.addr;
  endfunction

  function automatic logic [1:0] bank_of(input location_t location, input size_t word_size);
    word_t word;
    word = word_of(location, word_size);
    return word.bank;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the size holds through a transform, so the weights are taken once per stage
  always_ff @(posedge clk) begin
    location_t four;
    logic [7:0] base_b;
    if (stage_start) begin
      four = '0;
      four.d5 = 9'd4;
      base_b = address_of(four, size);
      offset_b <= base_b;
      for (int position = 0; position < POSITIONS; position++) begin
        weight_a[position] <= address_of(unit_location(position, 1'b0), size);
        weight_b[position] <= position == 16 ? 8'd0 : address_of(unit_location(position, 1'b1), size) - base_b;
      end
    end
  end

  // stage setting
  logic [1:0]  factor;
  logic [2:0]  radix;
  logic        lane_stage;
  logic [11:0] i2_active;
  logic [5:0]  d3_active;
  logic [2:0]  d5_active;
  logic [11:0] digit_low;
  logic        digit_single;
  logic [2:0]  digit_field;
  logic [3:0]  tw_shift;
  logic        tw_zero;

  always_ff @(posedge clk) begin
    logic [3:0] word_bits;
    logic [3:0] low_bits;
    if (stage_start) begin
      word_bits = size.p - 4'd2;
      low_bits = size.p - {stage_digit, 1'b0};
      factor <= stage_factor;
      radix <= stage_radix;
      lane_stage <= stage_lane;
      i2_active <= (12'd1 << word_bits) - 12'd1;
      d3_active <= 6'((7'd1 << size.q) - 7'd1);
      d5_active <= 3'((4'd1 << size.s) - 4'd1);
      digit_low <= '0;
      digit_single <= 1'b0;
      digit_field <= '0;
      tw_shift <= '0;
      tw_zero <= 1'b0;
      case (stage_factor)
        FACTOR2: begin
          if (stage_radix == 3'd2) begin
            digit_low <= 12'd1;
            digit_single <= 1'b1;
            i2_active <= ((12'd1 << word_bits) - 12'd1) & ~12'd1;
            tw_zero <= 1'b1;
          end else begin
            digit_low <= 12'd1 << low_bits;
            if (!stage_lane) begin
              i2_active <= ((12'd1 << word_bits) - 12'd1) & ~(12'd3 << low_bits);
            end
            tw_shift <= 4'd10 - low_bits;
          end
        end
        FACTOR3: begin
          digit_field <= 3'(size.q) - stage_digit;
          d3_active <= 6'((7'd1 << size.q) - 7'd1) & ~(6'd1 << (3'(size.q) - stage_digit));
          tw_shift <= 4'd5 - 4'(size.q) + 4'(stage_digit);
        end
        default: begin
          digit_field <= 3'(size.s) - stage_digit;
          d5_active <= 3'((4'd1 << size.s) - 4'd1) & ~(3'd1 << (3'(size.s) - stage_digit));
          tw_shift <= 4'd2 - 4'(size.s) + 4'(stage_digit);
        end
      endcase
    end
  end

  // group counter: radix-5 digits fastest, then radix-3 digits, then the binary part
  location_t next_base;
  logic      d5_full;
  logic      d3_full;
  logic      i2_full;

  logic [8:0]  base_d5;
  logic [11:0] base_d3;

  assign base_d5 = next_base.d5;
  assign base_d3 = next_base.d3;

  always_comb begin
    d5_full = 1'b1;
    for (int field = 0; field < 3; field++) begin
      if (d5_active[field] && base_d5[3 * field +: 3] != 3'd4) begin
        d5_full = 1'b0;
      end
    end
    d3_full = 1'b1;
    for (int field = 0; field < 6; field++) begin
      if (d3_active[field] && base_d3[2 * field +: 2] != 2'd2) begin
        d3_full = 1'b0;
      end
    end
    i2_full = (next_base.i2 | ~i2_active) == 12'hFFF;
  end

  assign group_last = d5_full && d3_full && i2_full;

  always_ff @(posedge clk) begin
    logic        carry;
    logic [8:0]  d5_next;
    logic [11:0] d3_next;
    if (stage_start) begin
      next_base <= '0;
    end else if (group_start) begin
      carry = 1'b1;
      d5_next = base_d5;
      d3_next = base_d3;
      for (int field = 0; field < 3; field++) begin
        if (d5_active[field] && carry) begin
          if (base_d5[3 * field +: 3] == 3'd4) begin
            d5_next[3 * field +: 3] = 3'd0;
          end else begin
            d5_next[3 * field +: 3] = base_d5[3 * field +: 3] + 3'd1;
            carry = 1'b0;
          end
        end
      end
      for (int field = 0; field < 6; field++) begin
        if (d3_active[field] && carry) begin
          if (base_d3[2 * field +: 2] == 2'd2) begin
            d3_next[2 * field +: 2] = 2'd0;
          end else begin
            d3_next[2 * field +: 2] = base_d3[2 * field +: 2] + 2'd1;
            carry = 1'b0;
          end
        end
      end
      next_base.d5 <= d5_next;
      next_base.d3 <= d3_next;
      next_base.i2 <= ((next_base.i2 | ~i2_active) + 12'(carry)) & i2_active;
    end
  end

  // the words of a group, one per cycle
  location_t group_base;
  location_t word_location;
  logic      word_valid;
  logic [2:0] word_digit;
  logic [2:0] emit_digit;
  logic       emitting;

  function automatic location_t place(input location_t base, input logic [2:0] digit);
    location_t location;
    location = base;
    case (factor)
      FACTOR2: begin
        if (digit_single) begin
          location.i2 = {base.i2[11:1], digit[0]};
        end else begin
          location.i2 = base.i2 | (12'(digit) * digit_low);
        end
      end
      FACTOR3: location.d3 = base.d3 | (12'(digit[1:0]) << (2 * digit_field));
      FACTOR5: location.d5 = base.d5 | (9'(digit) << (3 * digit_field));
      default: location = base;
    endcase
    return location;
  endfunction

  always_ff @(posedge clk) begin
    if (group_start) begin
      group_base <= next_base;
      word_location <= next_base;
    end else if (emitting) begin
      word_location <= place(group_base, emit_digit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      emitting <= 1'b0;
      emit_digit <= '0;
      word_valid <= 1'b0;
      word_digit <= '0;
    end else begin
      word_valid <= group_start || emitting;
      word_digit <= group_start ? 3'd0 : emit_digit;
      if (group_start) begin
        emitting <= !lane_stage;
        emit_digit <= 3'd1;
      end else if (emitting) begin
        emitting <= emit_digit + 3'd1 < radix;
        emit_digit <= emit_digit + 3'd1;
      end
    end
  end

  // bank and address: word_of for the bank; the address as a weighted sum of
  // the digits, in two stages
  function automatic logic [7:0] sum12(input logic [95:0] terms);
    logic [7:0] term [12];
    logic [7:0] level1 [8];
    logic [7:0] level2 [6];
    logic [7:0] level3 [4];
    logic [7:0] level4 [3];
    logic [7:0] level5 [2];
    for (int k = 0; k < 12; k++) begin
      term[k] = terms[8 * k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      level1[2 * k] = term[3 * k] ^ term[3 * k + 1] ^ term[3 * k + 2];
      level1[2 * k + 1] = ((term[3 * k] & term[3 * k + 1]) | (term[3 * k] & term[3 * k + 2])
                           | (term[3 * k + 1] & term[3 * k + 2])) << 1;
    end
    for (int k = 0; k < 2; k++) begin
      level2[2 * k] = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
      level2[2 * k + 1] = ((level1[3 * k] & level1[3 * k + 1]) | (level1[3 * k] & level1[3 * k + 2])
                           | (level1[3 * k + 1] & level1[3 * k + 2])) << 1;
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int k = 0; k < 2; k++) begin
      level3[2 * k] = level2[3 * k] ^ level2[3 * k + 1] ^ level2[3 * k + 2];
      level3[2 * k + 1] = ((level2[3 * k] & level2[3 * k + 1]) | (level2[3 * k] & level2[3 * k + 2])
                           | (level2[3 * k + 1] & level2[3 * k + 2])) << 1;
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    return level5[0] + level5[1];
  endfunction

  logic [7:0] part_i2;
  logic [7:0] part_d3;
  logic [7:0] part_d5;
  logic       part_second;
  logic [1:0] part_bank;
  logic [2:0] part_digit;
  logic       part_valid;

  logic [11:0] word_i2;
  logic [11:0] word_d3;
  logic [8:0]  word_d5;

  assign word_i2 = word_location.i2;
  assign word_d3 = word_location.d3;
  assign word_d5 = word_location.d5;

  always_ff @(posedge clk) begin
    logic second;
    logic [POSITIONS-1:0][7:0] weight;
    logic [95:0] i2_term;
    logic [95:0] d3_term;
    logic [95:0] d5_term;
    second = word_d5[2:0] == 3'd4;
    weight = second ? weight_b : weight_a;
    i2_term = '0;
    d3_term = '0;
    d5_term = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      i2_term[8 * bit_index +: 8] = word_i2[bit_index] ? weight[bit_index] : 8'd0;
    end
    for (int field = 0; field < 6; field++) begin
      d3_term[16 * field +: 8] = word_d3[2 * field] ? weight[10 + field] : 8'd0;
      d3_term[16 * field + 8 +: 8] = word_d3[2 * field + 1] ? weight[10 + field] << 1 : 8'd0;
    end
    for (int field = 0; field < 3; field++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        d5_term[8 * (3 * field + bit_index) +: 8] = word_d5[3 * field + bit_index] ? weight[16 + field] << bit_index : 8'd0;
      end
    end
    part_i2 <= sum12(i2_term);
    part_d3 <= sum12(d3_term);
    part_d5 <= sum12(d5_term);
    part_second <= second;
    part_bank <= bank_of(word_location, size);
    part_digit <= word_digit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= word_valid;
    end
  end

  // collected words of the group being read
  logic [7:0] collect_addr [4];
  logic [7:0] collect_extra;
  logic [3:0] collect_ce;
  logic [1:0] collect_rotation;

  always_ff @(posedge clk) begin
    logic [7:0] address;
    address = part_i2 + part_d3 + part_d5 + (part_second ? offset_b : 8'd0);
    if (part_valid) begin
      if (part_digit == 3'd4) begin
        collect_extra <= address;
      end else begin
        collect_addr[part_bank] <= address;
      end
      if (part_digit == 3'd0) begin
        collect_ce <= 4'd1 << part_bank;
        collect_rotation <= part_bank;
      end else if (part_digit != 3'd4) begin
        collect_ce <= collect_ce | (4'd1 << part_bank);
      end
    end
  end

  // words read and waiting for their write
  logic [3:0]  pending_ce [8];
  logic [31:0] pending_addr [8];
  logic [7:0]  pending_extra [8];
  logic [1:0]  pending_rotation [8];
  logic [2:0]  pending_in;
  logic [2:0]  pending_out;
  logic [7:0]  write_extra;
  logic [1:0]  write_rotation;
  logic [31:0] collect_bus;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      collect_bus[8 * bank +: 8] = collect_addr[bank];
    end
  end

  // the fifth word's address arrives one cycle after the first four
  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_ce[pending_in] <= collect_ce;
      pending_addr[pending_in] <= collect_bus;
      pending_rotation[pending_in] <= collect_rotation;
    end
    if (read2_issue) begin
      pending_extra[3'(pending_in - 3'd1)] <= collect_extra;
    end
    if (write_issue) begin
      write_extra <= pending_extra[pending_out];
      write_rotation <= pending_rotation[pending_out];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_in <= '0;
      pending_out <= '0;
    end else begin
      if (read_issue) begin
        pending_in <= pending_in + 3'd1;
      end
      if (write_issue) begin
        pending_out <= pending_out + 3'd1;
      end
    end
  end

  // memory port
  // one compare per bank rather than a variable part-select write: Yosys writes
  // that select as a negative-offset part-select, which Verilator misreads
  always_ff @(posedge clk) begin
    if (read_issue) begin
      mem_addr <= collect_bus;
      read_rotation <= collect_rotation;
    end else if (read2_issue) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_rotation == 2'(bank)) begin
          mem_addr[8 * bank +: 8] <= collect_extra;
        end
      end
    end else if (write_issue) begin
      mem_addr <= pending_addr[pending_out];
    end else if (write2_issue) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write_rotation == 2'(bank)) begin
          mem_addr[8 * bank +: 8] <= write_extra;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mem_ce <= '0;
      mem_we <= '0;
      mem_extra <= '0;
    end else begin
      mem_ce <= '0;
      mem_we <= '0;
      mem_extra <= '0;
      if (read_issue) begin
        mem_ce <= collect_ce;
      end else if (read2_issue) begin
        mem_ce <= 4'd1 << read_rotation;
      end else if (write_issue) begin
        mem_ce <= pending_ce[pending_out];
        mem_we <= pending_ce[pending_out];
      end else if (write2_issue) begin
        mem_ce <= 4'd1 << write_rotation;
        mem_we <= 4'd1 << write_rotation;
        mem_extra <= 4'd1 << write_rotation;
      end
    end
  end

  // twiddle exponent of a group, one cycle after its start: mu_j scaled to its table
  logic [11:0] group_exponent;

  always_comb begin
    logic [9:0] shifted3;
    logic [5:0] shifted5;
    shifted3 = 10'(group_base.d3 << (2 * tw_shift));
    shifted5 = 6'(group_base.d5 << (3 * tw_shift));
    group_exponent = '0;
    case (factor)
      FACTOR2: begin
        if (!tw_zero) begin
          group_exponent = 12'((group_base.i2 << tw_shift) & 12'h3FF);
        end
      end
      FACTOR3: begin
        group_exponent = 12'(shifted3[1:0]) + 12'(shifted3[3:2]) * 12'd3 + 12'(shifted3[5:4]) * 12'd9
                         + 12'(shifted3[7:6]) * 12'd27 + 12'(shifted3[9:8]) * 12'd81;
      end
      FACTOR5: begin
        group_exponent = 12'(shifted5[2:0]) + 12'(shifted5[5:3]) * 12'd5;
      end
      default: begin
        group_exponent = '0;
      end
    endcase
  end

  logic [11:0] job_exponent [4];
  logic [1:0]  job_factor [4];
  logic [2:0]  job_count [4];
  logic [1:0]  tw_job_in;
  logic [1:0]  tw_job_out;

  logic job_push;

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_exponent[tw_job_in] <= group_exponent;
      job_factor[tw_job_in] <= factor;
      job_count[tw_job_in] <= radix - 3'd1;
    end
  end

  // one twiddle per cycle: E_t = t E_1 never reaches the table size
  logic [11:0]  tw_step;
  logic [1:0]   tw_factor;
  logic [2:0]   tw_count;
  logic [11:0]  tw_exponent;
  logic [2:0]   tw_number;
  logic         tw_running;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tw_job_in <= '0;
      tw_job_out <= '0;
      tw_running <= 1'b0;
      tw_number <= '0;
      job_push <= 1'b0;
    end else begin
      job_push <= group_start;
      if (job_push) begin
        tw_job_in <= tw_job_in + 2'd1;
      end
      if (twiddle_issue) begin
        tw_job_out <= tw_job_out + 2'd1;
        tw_running <= 1'b1;
        tw_number <= 3'd1;
      end else if (tw_running) begin
        tw_running <= tw_number < tw_count;
        tw_number <= tw_number + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_issue) begin
      tw_step <= job_exponent[tw_job_out];
      tw_factor <= job_factor[tw_job_out];
      tw_count <= job_count[tw_job_out];
      tw_exponent <= job_exponent[tw_job_out];
    end else if (tw_running) begin
      tw_exponent <= tw_exponent + tw_step;
    end
  end

  // reduce by symmetry to a store entry
  logic [9:0] fold_index;
  logic [1:0] fold_kind;
  logic       fold_swap;
  logic       fold_cos_neg;
  logic       fold_sin_neg;

  always_comb begin
    logic [2:0]  octant;
    logic [9:0]  offset;
    logic [9:0]  mirror;
    octant = tw_exponent[11:9];
    offset = 10'(tw_exponent[8:0]);
    mirror = octant[0] ? 10'd512 - offset : offset;
    fold_kind = KIND_TABLE;
    fold_swap = 1'b0;
    fold_cos_neg = 1'b0;
    fold_sin_neg = 1'b0;
    case (tw_factor)
      FACTOR2: begin
        fold_index = mirror;
        fold_swap = octant[0] ^ octant[1];
        fold_cos_neg = octant[1] ^ octant[2];
        fold_sin_neg = octant[2];
        if (mirror == 10'd512) begin
          fold_kind = KIND_OCTANT;
        end
      end
      FACTOR3: begin
        fold_sin_neg = tw_exponent > 12'd364;
        fold_index = 10'd512 + (fold_sin_neg ? 10'(12'd729 - tw_exponent) : 10'(tw_exponent));
      end
      default: begin
        fold_sin_neg = tw_exponent > 12'd62;
        fold_index = 10'd877 + (fold_sin_neg ? 10'(12'd125 - tw_exponent) : 10'(tw_exponent));
      end
    endcase
    if (tw_exponent == '0) begin
      fold_kind = KIND_ONE;
    end
  end

  always_ff @(posedge clk) begin
    if (tw_running) begin
      tw_index <= fold_index;
      tw_slot <= 2'(tw_number - 3'd1);
      tw_kind <= fold_kind;
      tw_swap <= fold_swap;
      tw_cos_neg <= fold_cos_neg;
      tw_sin_neg <= fold_sin_neg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tw_active <= 1'b0;
      tw_req <= 1'b0;
    end else begin
      tw_active <= tw_running;
      tw_req <= tw_running && fold_kind == KIND_TABLE;
    end
  end

endmodule
