module ultx_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  output logic          out_clock_enable,

  input  logic          sym_strobe,
  output logic          dfe_valid,
  output logic          dfe_first,
  output logic [15:0]   dfe_i,
  output logic [15:0]   dfe_q,
  input  logic          dfe_ready,

  output logic          out_if_req,
  output logic          out_if_set,
  output logic [1:0]    out_if_bank,
  output logic [7:0]    out_if_addr,
  input  logic [1023:0] if_rdata,

  input  logic          out_push,
  input  logic          out_push_set,
  // only the LONG bit of the descriptor matters here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   out_push_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]    out_push_seq,
  input  logic [3:0]    out_push_index,
  input  logic          out_push_bank,
  output logic          out_release,
  output logic          out_release_set,
  output logic          out_strobe_taken,

  input  logic          cfg_run,
  input  logic          cfg_half_sc,
  input  logic [31:0]   cfg_freq_word,
  input  logic [7:0]    cfg_ta_target,
  input  logic [3:0]    cfg_ta_rate,
  output logic [6:0]    ta_applied,
  output logic [31:0]   sym_count,
  output logic [4:0]    sym_index,
  output logic          miss_err,
  output logic          strobe_err,
  output logic          dfe_err,
  output logic          ta_err
);

  import ultx_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int SKID_DEPTH = 4;
  localparam logic [8:0] PREFIX = 9'd288;
  localparam logic [8:0] LONG_PREFIX = 9'd352;
  localparam logic [12:0] MISSED_SAMPLES = 13'd4384;

  typedef enum logic [1:0] {
    IDLE,
    STARTING,
    SENDING,
    ZEROS
  } mode_t;

  typedef struct packed {
    logic       set;
    logic       long_prefix;
    logic [7:0] seq;
    logic [3:0] index;
    logic       bank;
  } slot_t;

  // octant table
  // Built at elaboration from a 62-bit fixed-point Taylor series, whose
  // error stays far below the distance of every entry from a rounding tie,
  // so each entry equals round(2^14 cos) and round(2^14 sin).
  localparam logic [63:0] PI_Q62 = 64'hC90F_DAA2_2168_C235;

  function automatic logic [31:0] octant_entry(input int index);
    logic [127:0] one;
    logic [127:0] angle;
    logic [127:0] square;
    logic [127:0] cos_term;
    logic [127:0] sin_term;
    logic [127:0] cosine;
    logic [127:0] sine;
    one = 128'd1 << 62;
    angle = 128'(PI_Q62) * 128'(index) / 128'd2048;
    square = (angle * angle) >> 62;
    cos_term = one;
    sin_term = angle;
    cosine = one;
    sine = angle;
    for (int k = 1; k < 12; k++) begin
      cos_term = ((cos_term * square) >> 62) / 128'((2 * k - 1) * (2 * k));
      sin_term = ((sin_term * square) >> 62) / 128'((2 * k) * (2 * k + 1));
      if (k % 2 == 1) begin
        cosine = cosine - cos_term;
        sine = sine - sin_term;
      end else begin
        cosine = cosine + cos_term;
        sine = sine + sin_term;
      end
    end
    return {16'((sine * 128'd16384 + (128'd1 << 61)) >> 62), 16'((cosine * 128'd16384 + (128'd1 << 61)) >> 62)};
  endfunction

  logic [31:0] octant_rom [513];

  for (genvar index = 0; index < 513; index++) begin : g_octant
    localparam logic [31:0] ENTRY = octant_entry(index);
    assign octant_rom[index] = ENTRY;
  end

  // run and strobe
  logic run_q;
  logic strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      run_q <= cfg_run;
      strobe_q <= sym_strobe;
    end
  end

  // pushed symbols, oldest first
  slot_t      head_slot;
  slot_t      next_slot;
  logic [1:0] slot_valid;
  logic       slot_pop;
  slot_t      pushed;

  assign pushed = {out_push_set, out_push_desc[2], out_push_seq, out_push_index, out_push_bank};

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      slot_valid <= '0;
    end else begin
      if (slot_pop) begin
        head_slot <= next_slot;
      end
      if (out_push && (slot_pop ? !slot_valid[1] : !slot_valid[0])) begin
        head_slot <= pushed;
      end else if (out_push) begin
        next_slot <= pushed;
      end
      slot_valid[0] <= (slot_pop ? slot_valid[1] : slot_valid[0]) || out_push;
      slot_valid[1] <= (slot_pop ? 1'b0 : slot_valid[1]) || (out_push && (slot_pop ? slot_valid[1] : slot_valid[0]));
    end
  end

  // symbol period state
  mode_t       mode;
  logic [7:0]  due_seq;
  logic [7:0]  current_seq;
  logic [3:0]  phase;
  logic [12:0] remaining;
  logic [12:0] discard;
  logic        wait_end;
  logic        late;

  // reader state
  logic        reader_active;
  logic [12:0] reader_m;
  logic [8:0]  reader_prefix;
  logic [1:0]  issue_slot;
  logic [1:0]  release_wait;
  logic        release_set;

  // queue of rotated samples
  logic [31:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  inflight;
  logic        queue_push;
  logic [31:0] queue_data;

  assign queue_count = queue_write - queue_read;

  // strobe decisions
  logic strobe_event;
  logic in_symbol;
  logic in_period;
  logic missed;
  logic dropping;
  logic reader_on_current;
  logic abort;
  logic flush;
  logic due_ready;
  logic discard_load;
  logic discard_pop;
  logic first_tick;
  logic send_tick;
  logic zero_tick;
  logic zero_send_tick;
  logic last_tick;
  logic tick;
  logic tick_first;

  assign strobe_event = strobe_q && cfg_run;
  assign in_symbol = mode == STARTING || mode == SENDING;
  assign in_period = in_symbol || mode == ZEROS;
  assign dropping = strobe_event && in_period;
  assign reader_on_current = reader_active && in_symbol && head_slot.seq == current_seq;
  assign abort = dropping && reader_on_current;
  assign flush = abort || !cfg_run;
  assign due_ready = (slot_valid[0] && head_slot.seq == due_seq) || (slot_valid[1] && next_slot.seq == due_seq);
  assign missed = strobe_event && !due_ready;

  // A symbol cut short whose samples are all read leaves them in the queue
  // and in flight. They are popped one a cycle before the next symbol starts.
  assign discard_load = dropping && !reader_on_current && mode == SENDING;
  assign discard_pop = discard != 0 && queue_count != 0 && !flush;

  assign first_tick = ((strobe_event && due_ready) || (mode == STARTING && !strobe_event))
                      && !flush && !discard_load && discard == 0 && queue_count != 0;
  assign send_tick = mode == SENDING && !strobe_event && phase == 0 && queue_count != 0;
  assign zero_send_tick = mode == ZEROS && !strobe_event && phase == 0;
  assign zero_tick = missed || zero_send_tick;
  assign last_tick = (send_tick || zero_send_tick) && remaining == 13'd1;
  assign tick = first_tick || send_tick || zero_tick;
  assign tick_first = first_tick || missed;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      mode <= IDLE;
      due_seq <= '0;
      current_seq <= '0;
      phase <= '0;
      discard <= '0;
      wait_end <= 1'b0;
      late <= 1'b0;
    end else begin
      if (strobe_event) begin
        due_seq <= due_seq + 8'd1;
        if (due_ready) begin
          current_seq <= due_seq;
        end
      end

      if (missed) begin
        mode <= ZEROS;
      end else if (strobe_event && !first_tick) begin
        mode <= STARTING;
      end else if (first_tick) begin
        mode <= SENDING;
      end else if (last_tick) begin
        mode <= IDLE;
      end

      if (strobe_event) begin
        wait_end <= 1'b0;
        late <= 1'b0;
      end else if (last_tick) begin
        wait_end <= 1'b1;
      end else if (wait_end && phase == 0) begin
        wait_end <= 1'b0;
        late <= 1'b1;
      end

      if (tick) begin
        phase <= 4'd1;
      end else if (phase == 4'd8) begin
        phase <= 4'd0;
      end else if (phase != 0) begin
        phase <= phase + 4'd1;
      end

      if (abort) begin
        discard <= '0;
      end else if (discard_load) begin
        discard <= remaining;
      end else if (discard_pop) begin
        discard <= discard - 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_tick) begin
      remaining <= {4'b0, reader_prefix} + 13'd4095;
    end else if (missed) begin
      remaining <= MISSED_SAMPLES - 13'd1;
    end else if (send_tick || zero_send_tick) begin
      remaining <= remaining - 13'd1;
    end
  end

  // reader
  logic slot_legal;
  logic slot_behind;
  logic reader_idle;
  logic reader_start;
  logic reader_drop;
  logic room;
  logic issue;
  logic issue_last;
  logic freq_pending;
  logic [7:0] slot_difference;

  assign slot_difference = due_seq - head_slot.seq;
  assign slot_legal = head_slot.seq == due_seq || (in_symbol && head_slot.seq == current_seq);
  assign slot_behind = !slot_legal && $signed(slot_difference) > 0;
  assign reader_idle = !reader_active && slot_valid[0] && release_wait == 0 && cfg_run && !strobe_event;
  assign reader_start = reader_idle && slot_legal;
  assign reader_drop = reader_idle && slot_behind;
  assign room = 3'(queue_count + inflight) < 3'(QUEUE_DEPTH);
  assign issue = reader_active && issue_slot == 0 && room && !flush && !freq_pending;
  assign issue_last = issue && reader_m == 13'd4095;
  assign slot_pop = issue_last || abort || reader_drop;

  // timing advance, decided when a symbol's readout starts
  // A readout starts after the strobe of the symbol before, so the target
  // and rate are those in force at that point rather than at the symbol's
  // own strobe.
  logic [7:0]  ta_target_q;
  logic [7:0]  ta_seen;
  logic        ta_free;
  logic [4:0]  ta_gap;
  logic        ta_changed;
  logic        ta_paced;
  logic        ta_advance;
  logic        ta_retard;
  logic        ta_attempt;
  logic        ta_up;
  logic        ta_down;
  logic        ta_refused;
  logic        head_due;
  logic [8:0]  start_prefix;
  logic [12:0] start_step;
  logic [12:0] start_m;

  always_ff @(posedge clk) begin
    ta_target_q <= cfg_ta_target;
  end

  // ta_gap counts strobes since the last attempt, so a symbol read after
  // its own strobe needs one more. ta_gap is at least 1 at any readout after
  // an attempt, so NSYM of 0 acts as 1 without a clamp.
  assign head_due = head_slot.seq == due_seq;
  assign ta_changed = ta_target_q != ta_seen;
  assign ta_paced = head_due ? ta_gap >= {1'b0, cfg_ta_rate} : ta_gap > {1'b0, cfg_ta_rate};
  assign ta_advance = $signed(ta_target_q) > $signed({ta_applied[6], ta_applied});
  assign ta_retard = $signed(ta_target_q) < $signed({ta_applied[6], ta_applied});
  assign ta_attempt = (ta_free || ta_changed || ta_paced) && (ta_advance || ta_retard);
  assign ta_up = ta_attempt && ta_advance && ta_applied != 7'h3F;
  assign ta_down = ta_attempt && ta_retard && ta_applied != 7'h40;
  assign ta_refused = ta_attempt && !ta_up && !ta_down;
  assign start_step = ta_up ? 13'h1FFF : ta_down ? 13'h0001 : 13'h0000;
  assign start_prefix = (head_slot.long_prefix ? LONG_PREFIX : PREFIX) + start_step[8:0];
  assign start_m = (head_slot.long_prefix ? -{4'b0, LONG_PREFIX} : -{4'b0, PREFIX}) - start_step;

  // RUN loads the target, limited to the range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_applied <= '0;
    end else if (cfg_run && !run_q) begin
      ta_applied <= cfg_ta_target[7:6] == 2'b01 ? 7'h3F : cfg_ta_target[7:6] == 2'b10 ? 7'h40 : cfg_ta_target[6:0];
    end else if (reader_start) begin
      ta_applied <= ta_applied + 7'(ta_up) - 7'(ta_down);
    end
  end

  // pacing, from RUN or the last change of target
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      ta_free <= 1'b1;
      ta_gap <= '0;
    end else if (reader_start && ta_attempt) begin
      ta_free <= 1'b0;
      ta_gap <= {4'b0, !head_due};
    end else begin
      if ((reader_start || missed) && ta_changed) begin
        ta_free <= 1'b1;
      end
      if (strobe_event && ta_gap != 5'h1F) begin
        ta_gap <= ta_gap + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run_q) begin
      ta_seen <= cfg_ta_target;
    end else if (reader_start) begin
      ta_seen <= ta_target_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      reader_active <= 1'b0;
      release_wait <= '0;
      issue_slot <= '0;
    end else begin
      issue_slot <= issue_slot + 2'd1;
      if (reader_start) begin
        reader_active <= 1'b1;
      end else if (issue_last || abort) begin
        reader_active <= 1'b0;
      end
      if (issue_last || abort || reader_drop) begin
        release_wait <= 2'd2;
      end else if (release_wait != 0) begin
        release_wait <= release_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_m <= start_m;
      reader_prefix <= start_prefix;
    end else if (issue) begin
      reader_m <= reader_m + 13'd1;
    end
    if (issue_last || abort || reader_drop) begin
      release_set <= head_slot.set;
    end
  end

  // The release comes in the cycle after the last read request, when the
  // macro has taken it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_release <= 1'b0;
    end else begin
      out_release <= release_wait == 2'd1 && cfg_run;
    end
  end

  assign out_release_set = release_set;

  // frequency term, added in two halves over two cycles
  // A missed period adds 4384 steps at once in the cycle after its strobe,
  // since the next symbol may be read, and rotated, before the zeros end.
  // Issue waits for the carry, which matters only if a symbol were read in
  // the cycle after a missed strobe.
  logic [17:0] missed_low;
  logic [15:0] missed_high_sum;
  logic [15:0] missed_high;
  logic        missed_q;
  logic [31:0] freq_step;
  logic [15:0] freq_low;
  logic [15:0] freq_high;
  logic        freq_carry;
  logic [16:0] freq_low_sum;
  logic [15:0] freq_high_step;

  // 4384 = 2^12 + 2^8 + 2^5
  always_ff @(posedge clk) begin
    missed_low <= {2'b0, cfg_freq_word[3:0], 12'b0} + {2'b0, cfg_freq_word[7:0], 8'b0} + {2'b0, cfg_freq_word[10:0], 5'b0};
    missed_high_sum <= cfg_freq_word[19:4] + cfg_freq_word[23:8] + cfg_freq_word[26:11];
    missed_high <= missed_high_sum + {14'b0, missed_low[17:16]};
  end

  always_ff @(posedge clk) begin
    freq_step <= missed ? {missed_high, missed_low[15:0]} : cfg_freq_word;
  end

  // the high half takes the step, then the carry in the next cycle
  assign freq_low_sum = {1'b0, freq_low} + {1'b0, freq_step[15:0]};
  assign freq_high_step = freq_pending ? 16'(freq_carry) : freq_step[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      missed_q <= 1'b0;
      freq_low <= '0;
      freq_high <= '0;
      freq_carry <= 1'b0;
      freq_pending <= 1'b0;
    end else begin
      missed_q <= missed;
      freq_pending <= issue || missed_q;
      if (issue || missed_q) begin
        freq_low <= freq_low_sum[15:0];
        freq_carry <= freq_low_sum[16];
      end
      if (issue || missed_q || freq_pending) begin
        freq_high <= freq_high + freq_high_step;
      end
    end
  end

  // One bit a cycle from issue to the last multiplier step, cleared on a
  // flush: address, request, read, then the four products.
  logic [6:0] sample_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_stage <= '0;
    end else begin
      sample_stage <= flush ? 7'b0 : {sample_stage[5:0], issue};
    end
  end

  // address and phase of the issued sample
  logic        address_valid;
  logic        address_set;
  logic [11:0] address_k;
  logic [11:0] phase_index;

  assign address_valid = sample_stage[0];
  assign out_if_req = sample_stage[1];

  always_ff @(posedge clk) begin
    if (issue) begin
      address_set <= head_slot.set;
      address_k <= reader_m[11:0];
      phase_index <= 12'((freq_high[15:3] + (cfg_half_sc ? reader_m : 13'd0) + 13'd1) >> 1);
    end
  end

  // read request and octant fold
  logic [11:0] reversed_k;
  location_t   location;
  word_t       word;
  logic [1:0] read_lane;
  logic [9:0] rom_index;
  logic [2:0] rom_octant;

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      reversed_k[2 * digit +: 2] = address_k[10 - 2 * digit +: 2];
    end
  end

  assign location = {reversed_k, 12'b0, 9'b0};

  assign word = word_of(location, size_ifft());

  always_ff @(posedge clk) begin
    if (address_valid) begin
      out_if_set <= address_set;
      out_if_bank <= word.bank;
      out_if_addr <= word.addr;
      read_lane <= word.lane;
      rom_octant <= phase_index[11:9];
      rom_index <= phase_index[9] ? 10'd512 - {1'b0, phase_index[8:0]} : {1'b0, phase_index[8:0]};
    end
  end

  // table lookup while the macro reads
  logic        read_valid;
  logic [31:0] read_select;
  logic [15:0] table_cos;
  logic [15:0] table_sin;
  logic [2:0]  table_octant;

  assign read_valid = sample_stage[2];

  always_ff @(posedge clk) begin
    if (out_if_req) begin
      read_select <= 32'b1 << {out_if_set, out_if_bank, read_lane};
      table_cos <= octant_rom[rom_index][15:0];
      table_sin <= octant_rom[rom_index][31:16];
      table_octant <= rom_octant;
    end
  end

  // sample select and octant unfold
  logic [31:0] read_sample;
  logic [15:0] table_cos_negated;
  logic [15:0] table_sin_negated;
  logic [15:0] unfold_cos;
  logic [15:0] unfold_sin;
  logic [15:0] unfold_sin_negated;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] coef_cos;
  logic [15:0] coef_sin;
  logic [15:0] coef_sin_negated;

  // one-hot select of the lane among all eight banks' read data
  always_comb begin
    read_sample = '0;
    for (int pick = 0; pick < 32; pick++) begin
      read_sample = read_sample | (read_select[pick] ? if_rdata[32 * pick +: 32] : 32'b0);
    end
  end

  assign table_cos_negated = 16'd0 - table_cos;
  assign table_sin_negated = 16'd0 - table_sin;

  always_comb begin
    case (table_octant)
      3'd0: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_cos, table_sin, table_sin_negated};
      3'd1: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_sin, table_cos, table_cos_negated};
      3'd2: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_sin_negated, table_cos, table_cos_negated};
      3'd3: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_cos_negated, table_sin, table_sin_negated};
      3'd4: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_cos_negated, table_sin_negated, table_sin};
      3'd5: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_sin_negated, table_cos_negated, table_cos};
      3'd6: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_sin, table_cos_negated, table_cos};
      default: {unfold_cos, unfold_sin, unfold_sin_negated} = {table_cos, table_sin_negated, table_sin};
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      sample_i <= read_sample[15:0];
      sample_q <= read_sample[31:16];
      coef_cos <= unfold_cos;
      coef_sin <= unfold_sin;
      coef_sin_negated <= unfold_sin_negated;
    end
  end

  // one multiplier, four products a sample:
  // i cos, q (-sin), i sin, q cos
  logic               multiply_valid;
  logic [1:0]         multiply_step;
  logic [15:0]        multiplicand;
  logic [15:0]        multiplier;

  assign multiply_valid = sample_stage[6:3] != 0;
  assign multiply_step = sample_stage[6] ? 2'd3 : sample_stage[5] ? 2'd2 : sample_stage[4] ? 2'd1 : 2'd0;
  assign multiplicand = multiply_step[0] ? sample_q : sample_i;

  always_comb begin
    case (multiply_step)
      2'd0: multiplier = coef_cos;
      2'd1: multiplier = coef_sin_negated;
      2'd2: multiplier = coef_sin;
      default: multiplier = coef_cos;
    endcase
  end

  // operand, partial, pair and product stages, with the step of each
  logic [3:0]         product_stage;
  logic [7:0]         product_tag;
  logic               operand_valid;
  logic [15:0]        operand_a;
  logic [15:0]        operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_stage <= '0;
    end else begin
      product_stage <= flush ? 4'b0 : {product_stage[2:0], multiply_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= {product_tag[5:0], multiply_step};
  end

  assign operand_valid = product_stage[0];

  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      operand_a <= multiplicand;
      operand_b <= multiplier;
    end
  end

  // Each nibble product is written as a sum of shifted copies of a, which
  // maps to a carry-save tree and one adder; a Booth array was slower here.
  function automatic logic [19:0] nibble_product(input logic [15:0] a, input logic [3:0] nibble, input logic top);
    logic [19:0] term [4];
    for (int k = 0; k < 4; k++) begin
      term[k] = nibble[k] ? 20'($signed(a)) << k : 20'd0;
    end
    if (top && nibble[3]) begin
      term[3] = 20'd0 - term[3];
    end
    return term[0] + term[1] + term[2] + term[3];
  endfunction

  // products of the four nibbles of b, summed in pairs, then in full
  logic               partial_valid;
  logic [19:0]        partial_0;
  logic [19:0]        partial_1;
  logic [19:0]        partial_2;
  logic [19:0]        partial_3;

  assign partial_valid = product_stage[1];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_0 <= nibble_product(operand_a, operand_b[3:0], 1'b0);
      partial_1 <= nibble_product(operand_a, operand_b[7:4], 1'b0);
      partial_2 <= nibble_product(operand_a, operand_b[11:8], 1'b0);
      partial_3 <= nibble_product(operand_a, operand_b[15:12], 1'b1);
    end
  end

  logic        pair_valid;
  logic [23:0] pair_low;
  logic [23:0] pair_high;

  assign pair_valid = product_stage[2];

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      pair_low <= {{4{partial_0[19]}}, partial_0} + {partial_1, 4'b0};
      pair_high <= {{4{partial_2[19]}}, partial_2} + {partial_3, 4'b0};
    end
  end

  logic        product_valid;
  logic [1:0]  product_step;
  logic [31:0] product;
  logic [31:0] product_first;

  assign product_valid = product_stage[3];
  assign product_step = product_tag[7:6];

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      product <= {pair_high, 8'b0} + {{8{pair_low[23]}}, pair_low};
    end
    if (product_valid && !product_step[0]) begin
      product_first <= product;
    end
  end

  // pair sum with rounding, low half then high half
  logic        sum_valid;
  logic        sum_imag;
  logic [3:0]  sum_low;
  logic [15:0] sum_high_first;
  logic [15:0] sum_high_second;
  logic [17:0] sum_high;
  logic [19:0] rounded;
  logic [15:0] saturated;
  logic [15:0] rotated_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_step[0] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_step[0]) begin
      sum_imag <= product_step[1];
      sum_low <= 4'(({2'b0, product_first[15:0]} + {2'b0, product[15:0]} + 18'h2000) >> 14);
      sum_high_first <= product_first[31:16];
      sum_high_second <= product[31:16];
    end
  end

  assign sum_high = {{2{sum_high_first[15]}}, sum_high_first} + {{2{sum_high_second[15]}}, sum_high_second} + {16'b0, sum_low[3:2]};
  assign rounded = {sum_high, sum_low[1:0]};

  always_comb begin
    if ($signed(rounded) > 20'sd32767) begin
      saturated = 16'h7FFF;
    end else if ($signed(rounded) < -20'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_imag) begin
      rotated_i <= saturated;
    end
  end

  assign queue_push = sum_valid && sum_imag && !flush;
  assign queue_data = {saturated, rotated_i};

  // queue
  logic queue_pop;

  assign queue_pop = first_tick || send_tick || discard_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      inflight <= '0;
    end else if (flush) begin
      queue_read <= queue_write;
      inflight <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      inflight <= inflight + 3'(issue) - 3'(queue_push);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write[1:0]] <= queue_data;
    end
  end

  // skid buffer in front of the DFE
  logic [32:0] skid [SKID_DEPTH];
  logic [2:0]  skid_write;
  logic [2:0]  skid_read;
  logic [2:0]  skid_count;
  logic [2:0]  skid_read_next;
  logic [2:0]  skid_hold;
  logic        ready_q;
  logic        offered;
  logic        confirm;
  logic        skid_full;
  logic        skid_push;
  logic [32:0] tick_data;

  assign skid_count = skid_write - skid_read;
  assign confirm = offered && ready_q;
  assign skid_read_next = skid_read + 3'(confirm);
  assign skid_full = skid_count == 3'(SKID_DEPTH) && !confirm;

  // While RUN is low the write pointer is trimmed in every cycle, so only
  // the sample at the head is kept, until it is taken.
  assign skid_hold = cfg_run ? skid_write : skid_read_next + 3'(!confirm && skid_count != 0);
  assign skid_push = tick && !skid_full;
  assign tick_data = zero_tick ? {tick_first, 32'b0} : {tick_first, queue[queue_read[1:0]]};

  // dfe_ready goes to this flop alone
  always_ff @(posedge clk) begin
    ready_q <= dfe_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      skid_read <= skid_read_next;
      skid_write <= skid_hold + 3'(skid_push);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write[1:0]] <= tick_data;
    end
  end

  // An offer lasts one cycle. The registered ready tells in the next cycle
  // whether it was taken, and a refused sample is offered again after that.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      dfe_valid <= 1'b0;
    end else begin
      dfe_valid <= !dfe_valid && skid_hold != skid_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
      dfe_first <= 1'b0;
      dfe_i <= '0;
      dfe_q <= '0;
    end else begin
      offered <= dfe_valid;
      if (!dfe_valid && skid_hold != skid_read_next) begin
        {dfe_first, dfe_q, dfe_i} <= skid[skid_read_next[1:0]];
      end
    end
  end

  // an offered sample stays in the skid buffer until it is confirmed
  assign out_clock_enable = cfg_run || run_q || skid_count != 0;

  // status, a cycle after the first sample
  // A missed period counts as a symbol and leaves SYM_INDEX at the last
  // symbol sent, because the one that was due has not been pushed.
  logic       symbol_started;
  logic [4:0] started_index;
  logic       count_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_started <= 1'b0;
    end else begin
      symbol_started <= first_tick || missed;
    end
  end

  always_ff @(posedge clk) begin
    if (first_tick) begin
      started_index <= {head_slot.bank, head_slot.index};
    end
  end

  // count_wrap is set while the low half is all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_count <= '0;
      sym_index <= '0;
      count_wrap <= 1'b0;
    end else if (cfg_run && !run_q) begin
      sym_count <= '0;
      count_wrap <= 1'b0;
    end else if (symbol_started) begin
      sym_count[15:0] <= sym_count[15:0] + 16'd1;
      sym_count[31:16] <= sym_count[31:16] + 16'(count_wrap);
      sym_index <= started_index;
      count_wrap <= sym_count[15:0] == 16'hFFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_err <= 1'b0;
      strobe_err <= 1'b0;
      dfe_err <= 1'b0;
      ta_err <= 1'b0;
      out_strobe_taken <= 1'b0;
    end else begin
      miss_err <= missed;
      strobe_err <= strobe_event && (in_period || (wait_end && phase != 0) || late);
      dfe_err <= tick && skid_full;
      ta_err <= reader_start && ta_refused;
      out_strobe_taken <= strobe_event;
    end
  end

endmodule
