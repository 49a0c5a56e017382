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
  localparam int SETTLE_SAMPLES = 4;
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

  // pushed symbols not yet taken by a reader, oldest first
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

  // Two readers take the symbols in turn. While one reads the symbol being
  // sent, the other reads the first samples of the next one into its own
  // queue, so that any strobe, early ones included, finds them waiting.
  logic [1:0]  ctx_reading;
  logic [1:0]  ctx_set;
  logic [1:0]  ctx_long;
  logic [7:0]  ctx_seq [2];
  logic [4:0]  ctx_index [2];
  logic [12:0] ctx_m [2];
  // a prefix stays within one sample of 288 or 352, so only the low seven bits of it
  // and of its first index are stored
  logic [6:0]  ctx_prefix [2];
  logic [6:0]  ctx_first [2];
  logic [1:0]  ctx_up;
  logic [1:0]  ctx_down;
  logic [1:0]  ctx_refused;
  logic [1:0]  ctx_attempt;
  logic [1:0]  ctx_final;
  logic [7:0]  ctx_target [2];
  logic [31:0] ctx_word [2];
  logic [1:0]  release_wait [2];

  // queues of rotated samples, one a reader
  logic [31:0] queue [2][QUEUE_DEPTH];
  logic [2:0]  queue_write [2];
  logic [2:0]  queue_read [2];
  logic [2:0]  queue_count [2];
  logic [1:0]  queue_ready;
  logic [2:0]  inflight [2];
  logic [1:0]  queue_push;
  logic [1:0]  queue_pop;
  logic [31:0] queue_data;

  // symbol period state
  mode_t       mode;
  logic [7:0]  due_seq;
  logic [7:0]  current_seq;
  logic        current_ctx;
  logic        current_valid;
  logic [3:0]  phase;
  logic [12:0] remaining;
  logic        wait_end;
  logic        late;

  // strobe decisions
  logic       strobe_event;
  logic       in_symbol;
  logic       in_period;
  logic       settled;
  logic [1:0] ctx_busy;
  logic [1:0] ctx_due;
  logic       due_held;
  logic       due_ctx;
  logic       due_ready;
  logic       missed;
  logic       dropping;
  logic       cut;
  logic [1:0] flush;
  logic       tick_ctx;
  logic       first_tick;
  logic       send_tick;
  logic       zero_tick;
  logic       zero_send_tick;
  logic       last_tick;
  logic       tick;
  logic       tick_first;

  // readers, timing advance and frequency base
  logic        start_current;
  logic        start_ctx;
  logic        reader_start;
  logic [1:0]  restart;
  logic        release_served;
  logic        base_busy;
  logic [31:0] next_base;
  logic [31:0] freq_word_q;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      queue_count[c] = queue_write[c] - queue_read[c];
      queue_ready[c] = queue_write[c] != queue_read[c];
      ctx_due[c] = ctx_busy[c] && ctx_seq[c] == due_seq;
    end
  end

  assign strobe_event = strobe_q && cfg_run;
  assign in_symbol = mode == STARTING || mode == SENDING;
  assign in_period = in_symbol || mode == ZEROS;
  assign due_held = ctx_due != 0;
  assign due_ctx = ctx_due[1];
  assign due_ready = due_held || (slot_valid[0] && head_slot.seq == due_seq) || (slot_valid[1] && next_slot.seq == due_seq);
  assign missed = strobe_event && !due_ready;
  assign dropping = strobe_event && in_period;
  assign cut = dropping && in_symbol && current_valid;
  assign tick_ctx = strobe_event ? due_ctx : current_ctx;

  // the next symbol's timing advance is settled in the last samples of a period
  assign settled = !in_period || (mode != STARTING && remaining <= 13'(SETTLE_SAMPLES));

  assign first_tick = ((strobe_event && due_held) || (mode == STARTING && !strobe_event && current_valid))
                      && queue_ready[tick_ctx] && !restart[tick_ctx];
  assign send_tick = mode == SENDING && !strobe_event && phase == 0 && queue_ready[current_ctx];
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
      current_ctx <= 1'b0;
      current_valid <= 1'b0;
      phase <= '0;
      wait_end <= 1'b0;
      late <= 1'b0;
    end else begin
      if (strobe_event) begin
        due_seq <= due_seq + 8'd1;
        current_seq <= due_seq;
        current_ctx <= due_ctx;
        current_valid <= due_held;
      end else if (reader_start && start_current) begin
        current_ctx <= start_ctx;
        current_valid <= 1'b1;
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
    end
  end

  always_ff @(posedge clk) begin
    if (first_tick) begin
      remaining <= {6'b000010, ctx_prefix[tick_ctx]} + 13'd4095;
    end else if (missed) begin
      remaining <= MISSED_SAMPLES - 13'd1;
    end else if (send_tick || zero_send_tick) begin
      remaining <= remaining - 13'd1;
    end
  end

  // reader start, drop and issue
  logic       start_due;
  logic       slot_behind;
  logic [1:0] ctx_free;
  logic       reader_idle;
  logic       reader_drop;
  logic [1:0] room;
  logic [1:0] wants;
  logic       issue_ctx;
  logic       issue;
  logic       issue_last;
  logic [1:0] issue_slot;
  logic [7:0] slot_difference;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      flush[c] = !cfg_run || (cut && current_ctx == 1'(c)) || restart[c];
      ctx_free[c] = !ctx_busy[c] && release_wait[c] == 0;
      room[c] = 3'(queue_count[c] + inflight[c]) < 3'(QUEUE_DEPTH);
      wants[c] = ctx_reading[c] && room[c] && !flush[c];
    end
  end

  // a symbol is decided once the one before it has started
  assign slot_difference = due_seq - head_slot.seq;
  assign start_due = head_slot.seq == due_seq && mode != STARTING;
  assign start_current = head_slot.seq == current_seq && mode == STARTING && !current_valid;
  assign slot_behind = !start_due && !start_current && $signed(slot_difference) > 0;
  assign start_ctx = !ctx_free[0];
  assign reader_idle = slot_valid[0] && ctx_free != 0 && cfg_run && !strobe_event && !base_busy;
  assign reader_start = reader_idle && (start_due || start_current);
  assign reader_drop = reader_idle && slot_behind;
  assign slot_pop = reader_start || reader_drop;

  // The reader of an issue slot is chosen in the cycle before, so that the
  // accumulators and addresses see a registered select. Room only grows in
  // between, and a flush in the slot still stops the issue.
  logic issue_planned;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      issue_planned <= 1'b0;
    end else begin
      issue_planned <= issue_slot == 2'd3 && wants != 0;
    end
    issue_ctx <= !wants[0];
  end

  assign issue = issue_planned && !flush[issue_ctx];
  assign issue_last = issue && ctx_m[issue_ctx] == 13'd4095;

  // timing advance
  // A step is decided when a reader starts its symbol, and decided again,
  // with the registers as they stand then, when the period before reaches
  // its last samples. A changed step restarts that reader.
  typedef struct packed {
    logic        up;
    logic        down;
    logic        refused;
    logic        attempt;
    logic [8:0]  prefix;
    logic [12:0] first;
  } step_t;

  logic [7:0] ta_target_q;
  logic [7:0] ta_seen;
  logic       ta_free;
  logic [4:0] ta_gap;
  step_t      start_step;
  step_t      settle_step;
  logic       settle_ctx;
  logic       resettle;
  logic [1:0] restart_due;

  always_ff @(posedge clk) begin
    ta_target_q <= cfg_ta_target;
  end

  // ta_gap counts the strobes after the last attempt's own, so a symbol
  // decided after its own strobe needs one more; NSYM of 0 acts as 1
  function automatic step_t decide(input logic long_prefix, input logic due, input logic [7:0] target,
                                   input logic [7:0] seen, input logic free, input logic [4:0] gap,
                                   input logic [3:0] rate, input logic [6:0] applied);
    step_t       step;
    logic        paced;
    logic        advance;
    logic        retard;
    logic [8:0]  prefix;
    logic [12:0] first;
    paced = due ? {1'b0, gap} + 6'd1 >= {2'b0, rate} : {1'b0, gap} >= {2'b0, rate};
    advance = $signed(target) > $signed({applied[6], applied});
    retard = $signed(target) < $signed({applied[6], applied});
    prefix = long_prefix ? LONG_PREFIX : PREFIX;
    first = long_prefix ? 13'd0 - {4'b0, LONG_PREFIX} : 13'd0 - {4'b0, PREFIX};
    step.attempt = (free || target != seen || paced) && (advance || retard);
    step.up = step.attempt && advance && applied != 7'h3F;
    step.down = step.attempt && retard && applied != 7'h40;
    step.refused = step.attempt && !step.up && !step.down;
    step.prefix = step.up ? prefix - 9'd1 : step.down ? prefix + 9'd1 : prefix;
    step.first = step.up ? first + 13'd1 : step.down ? first - 13'd1 : first;
    return step;
  endfunction

  assign start_step = decide(head_slot.long_prefix, !start_current, ta_target_q, ta_seen, ta_free, ta_gap, cfg_ta_rate, ta_applied);
  assign settle_ctx = ctx_due[1];
  assign settle_step = decide(ctx_long[settle_ctx], 1'b1, ta_target_q, ta_seen, ta_free, ta_gap, cfg_ta_rate, ta_applied);
  assign resettle = due_held && !ctx_final[settle_ctx] && settled && !strobe_event;

  // a changed step or frequency word restarts the reader in the next cycle
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      restart_due[c] = resettle && settle_ctx == 1'(c)
                       && (settle_step.prefix[6:0] != ctx_prefix[c] || freq_word_q != ctx_word[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      restart <= '0;
    end else begin
      restart <= restart_due;
    end
  end

  // RUN loads the target, limited to the range; a step counts from its
  // symbol's first sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_applied <= '0;
    end else if (cfg_run && !run_q) begin
      ta_applied <= cfg_ta_target[7:6] == 2'b01 ? 7'h3F : cfg_ta_target[7:6] == 2'b10 ? 7'h40 : cfg_ta_target[6:0];
    end else if (first_tick) begin
      ta_applied <= ta_applied + 7'(ctx_up[tick_ctx]) - 7'(ctx_down[tick_ctx]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      ta_free <= 1'b1;
      ta_gap <= '0;
    end else if (first_tick && ctx_attempt[tick_ctx]) begin
      ta_free <= 1'b0;
      ta_gap <= '0;
    end else begin
      if (missed && ta_target_q != ta_seen) begin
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
    end else if (first_tick) begin
      ta_seen <= ctx_target[tick_ctx];
    end
  end

  // readers
  // a reader is busy from its start until it has nothing left to read or
  // send, and is seen free a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      ctx_busy <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (reader_start && start_ctx == 1'(c)) begin
          ctx_busy[c] <= 1'b1;
        end else if (!ctx_reading[c] && !queue_ready[c] && inflight[c] == 0) begin
          ctx_busy[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      ctx_reading <= '0;
      ctx_final <= '0;
      issue_slot <= '0;
      for (int c = 0; c < 2; c++) begin
        release_wait[c] <= '0;
      end
    end else begin
      issue_slot <= issue_slot + 2'd1;
      for (int c = 0; c < 2; c++) begin
        if (reader_start && start_ctx == 1'(c)) begin
          ctx_reading[c] <= 1'b1;
          ctx_final[c] <= settled || start_current;
        end else if ((issue_last && issue_ctx == 1'(c)) || (cut && current_ctx == 1'(c))) begin
          ctx_reading[c] <= 1'b0;
        end else if (resettle && settle_ctx == 1'(c)) begin
          ctx_final[c] <= 1'b1;
        end

        if ((reader_drop && start_ctx == 1'(c)) || (issue_last && issue_ctx == 1'(c))
            || (cut && current_ctx == 1'(c) && ctx_reading[c])) begin
          release_wait[c] <= 2'd2;
        end else if (release_wait[c] == 2'd2 || (release_wait[c] == 2'd1 && release_served == 1'(c))) begin
          release_wait[c] <= release_wait[c] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (slot_pop && start_ctx == 1'(c)) begin
        ctx_set[c] <= head_slot.set;
        ctx_long[c] <= head_slot.long_prefix;
        ctx_seq[c] <= head_slot.seq;
        ctx_index[c] <= {head_slot.bank, head_slot.index};
      end

      if (reader_start && start_ctx == 1'(c)) begin
        {ctx_up[c], ctx_down[c], ctx_refused[c], ctx_attempt[c], ctx_prefix[c], ctx_first[c]}
          <= {start_step.up, start_step.down, start_step.refused, start_step.attempt, start_step.prefix[6:0], start_step.first[6:0]};
        ctx_target[c] <= ta_target_q;
        ctx_word[c] <= freq_word_q;
      end else if (resettle && settle_ctx == 1'(c)) begin
        {ctx_up[c], ctx_down[c], ctx_refused[c], ctx_attempt[c], ctx_prefix[c], ctx_first[c]}
          <= {settle_step.up, settle_step.down, settle_step.refused, settle_step.attempt, settle_step.prefix[6:0], settle_step.first[6:0]};
        ctx_target[c] <= ta_target_q;
        ctx_word[c] <= freq_word_q;
      end

      if (reader_start && start_ctx == 1'(c)) begin
        ctx_m[c] <= start_step.first;
      end else if (restart[c]) begin
        ctx_m[c] <= {6'b111101, ctx_first[c]};
      end else if (issue && issue_ctx == 1'(c)) begin
        ctx_m[c] <= ctx_m[c] + 13'd1;
      end
    end
  end

  // The release comes in the cycle after the last read request, when the
  // macro has taken it; a second one waits a cycle.
  assign release_served = release_wait[0] != 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_release <= 1'b0;
    end else begin
      out_release <= (release_wait[0] == 2'd1 || release_wait[1] == 2'd1) && cfg_run;
    end
  end

  always_ff @(posedge clk) begin
    out_release_set <= ctx_set[release_served];
  end

  // frequency term
  // Every symbol period advances the term by its full length, sent or cut
  // short, and a missed period by 4384 samples, so the next symbol's base is
  // known before the current one ends. Each reader then adds one step a
  // sample, in two halves over two cycles.
  // A symbol's word is taken with its timing-advance step and kept by its
  // reader, and the same word advances the base at its first sample. A
  // missed period keeps the word of the period before it, which RUN loads.
  logic [12:0] missed_low_sum;
  logic [17:0] missed_low;
  logic [15:0] missed_high_sum;
  logic [15:0] missed_high;
  logic [31:0] symbol_advance;
  logic [31:0] period_word;
  logic [2:0]  word_settling;
  logic [2:0]  advance_due;
  logic        base_ready;
  logic        base_carry;
  logic        base_adding;
  logic        base_carry_due;
  logic        base_borrow;
  logic [15:0] base_high_step;
  logic        base_add_symbol;
  logic        base_add_long;
  logic        base_add_one;
  logic        base_sub_one;
  logic [31:0] base_addend;
  logic [16:0] base_low_sum;
  logic [15:0] freq_low [2];
  logic [15:0] freq_high [2];
  logic [1:0]  freq_carry;
  logic [1:0]  freq_pending;
  logic [16:0] freq_low_sum [2];
  logic [15:0] freq_high_step [2];

  always_ff @(posedge clk) begin
    freq_word_q <= cfg_freq_word;
  end

  // word of the period in force, from the cycle after its first sample
  always_ff @(posedge clk) begin
    if (!run_q) begin
      period_word <= cfg_freq_word;
    end else if (word_settling[0]) begin
      period_word <= ctx_word[current_ctx];
    end
  end

  // 4384 = 2^12 + 2^8 + 2^5, and the low sum is kept without its five zero bits
  assign missed_low = {missed_low_sum, 5'b0};

  always_ff @(posedge clk) begin
    missed_low_sum <= {2'b0, period_word[3:0], 7'b0} + {2'b0, period_word[7:0], 3'b0} + {2'b0, period_word[10:0]};
    missed_high_sum <= period_word[19:4] + period_word[23:8] + period_word[26:11];
    missed_high <= missed_high_sum + {14'b0, missed_low[17:16]};
  end

  assign symbol_advance = {missed_high, missed_low[15:0]};

  // next symbol's base: 4384 steps, 64 more for a long prefix, and one step
  // either way for a timing-advance step, one addition at a time, each from
  // a registered addend
  // The 4384 steps are added three cycles after the period starts, when the
  // sum above holds the new period's word, and the adder waits until then.
  assign base_ready = !base_adding && !base_carry_due && word_settling == '0;
  assign base_low_sum = {1'b0, next_base[15:0]} + {1'b0, base_addend[15:0]} + 17'(base_borrow);
  assign base_high_step = base_carry_due ? 16'(base_carry) : base_addend[31:16];

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      next_base <= '0;
      base_carry <= 1'b0;
      base_adding <= 1'b0;
      base_carry_due <= 1'b0;
      base_add_symbol <= 1'b0;
      base_add_long <= 1'b0;
      base_add_one <= 1'b0;
      base_sub_one <= 1'b0;
      base_busy <= 1'b0;
      word_settling <= '0;
      advance_due <= '0;
    end else begin
      base_busy <= first_tick || missed || advance_due != '0 || base_add_symbol || base_add_long || base_add_one
                   || base_sub_one || base_adding || base_carry_due;
      word_settling <= {word_settling[1:0], first_tick};
      advance_due <= {advance_due[1:0], first_tick || missed};
      if (base_ready) begin
        if (base_add_symbol) begin
          base_add_symbol <= 1'b0;
          base_adding <= 1'b1;
        end else if (base_add_long) begin
          base_add_long <= 1'b0;
          base_adding <= 1'b1;
        end else if (base_add_one) begin
          base_add_one <= 1'b0;
          base_adding <= 1'b1;
        end else if (base_sub_one) begin
          base_sub_one <= 1'b0;
          base_adding <= 1'b1;
        end
      end
      if (base_adding) begin
        next_base[15:0] <= base_low_sum[15:0];
        base_carry <= base_low_sum[16];
        base_adding <= 1'b0;
        base_carry_due <= 1'b1;
      end
      if (base_adding || base_carry_due) begin
        next_base[31:16] <= next_base[31:16] + base_high_step;
      end
      if (base_carry_due) begin
        base_carry_due <= 1'b0;
      end

      // a symbol's first sample or a missed strobe sets what its period adds
      if (first_tick) begin
        base_add_long <= ctx_long[tick_ctx];
        base_add_one <= ctx_down[tick_ctx];
        base_sub_one <= ctx_up[tick_ctx];
      end
      if (advance_due[2]) begin
        base_add_symbol <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_ready) begin
      base_addend <= base_add_symbol ? symbol_advance
                   : base_add_long ? {period_word[25:0], 6'b0}
                   : base_add_one ? period_word
                   : ~period_word;
      base_borrow <= !base_add_symbol && !base_add_long && !base_add_one;
    end
  end

  // per reader, from the symbol's base, which stays in next_base from the
  // reader's start to the symbol's first sample
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      freq_low_sum[c] = {1'b0, freq_low[c]} + {1'b0, ctx_word[c][15:0]};
      freq_high_step[c] = freq_pending[c] ? 16'(freq_carry[c]) : ctx_word[c][31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_run) begin
      freq_carry <= '0;
      freq_pending <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        freq_pending[c] <= issue && issue_ctx == 1'(c);
        if (reader_start && start_ctx == 1'(c)) begin
          {freq_high[c], freq_low[c]} <= next_base;
        end else if (restart[c]) begin
          {freq_high[c], freq_low[c]} <= next_base;
        end else begin
          if (issue && issue_ctx == 1'(c)) begin
            freq_low[c] <= freq_low_sum[c][15:0];
            freq_carry[c] <= freq_low_sum[c][16];
          end
          if ((issue && issue_ctx == 1'(c)) || freq_pending[c]) begin
            freq_high[c] <= freq_high[c] + freq_high_step[c];
          end
        end
      end
    end
  end

  // One bit a cycle from issue to the last multiplier step, with the
  // reader of each: address, request, read, then the four products. A flush
  // of a reader clears its samples.
  logic [6:0] sample_stage;
  logic [6:0] sample_ctx;
  logic [6:0] sample_kept;

  always_comb begin
    for (int stage = 0; stage < 7; stage++) begin
      sample_kept[stage] = sample_stage[stage] && !flush[sample_ctx[stage]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_stage <= '0;
    end else begin
      sample_stage <= {sample_kept[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    sample_ctx <= {sample_ctx[5:0], issue_ctx};
  end

  // address and phase of the issued sample
  logic        address_valid;
  logic        address_set;
  logic [11:0] address_k;
  logic [11:0] phase_index;

  assign address_valid = sample_kept[0];
  assign out_if_req = sample_kept[1];

  always_ff @(posedge clk) begin
    if (issue) begin
      address_set <= ctx_set[issue_ctx];
      address_k <= ctx_m[issue_ctx][11:0];
      phase_index <= 12'((freq_high[issue_ctx][15:3] + (cfg_half_sc ? ctx_m[issue_ctx] : 13'd0) + 13'd1) >> 1);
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

  assign read_valid = sample_kept[2];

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
  logic        sample_owner;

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
      sample_owner <= sample_ctx[2];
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

  assign multiply_valid = sample_kept[6:3] != 0;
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
  logic [3:0]         product_ctx;
  logic [3:0]         product_kept;
  logic [7:0]         product_tag;
  logic               operand_valid;
  logic [15:0]        operand_a;
  logic [15:0]        operand_b;

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      product_kept[stage] = product_stage[stage] && !flush[product_ctx[stage]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_stage <= '0;
    end else begin
      product_stage <= {product_kept[2:0], multiply_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= {product_tag[5:0], multiply_step};
    product_ctx <= {product_ctx[2:0], sample_owner};
  end

  assign operand_valid = product_kept[0];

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

  assign partial_valid = product_kept[1];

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

  assign pair_valid = product_kept[2];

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

  assign product_valid = product_kept[3];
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
  logic        sum_ctx;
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
      sum_valid <= product_valid && product_step[0];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_step[0]) begin
      sum_ctx <= product_ctx[3];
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

  assign queue_data = {saturated, rotated_i};

  // queues
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      queue_push[c] = sum_valid && sum_imag && sum_ctx == 1'(c);
      queue_pop[c] = (first_tick || send_tick) && tick_ctx == 1'(c);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        queue_write[c] <= '0;
        queue_read[c] <= '0;
        inflight[c] <= '0;
      end else if (flush[c]) begin
        queue_read[c] <= queue_write[c];
        inflight[c] <= '0;
      end else begin
        if (queue_push[c]) begin
          queue_write[c] <= queue_write[c] + 3'd1;
        end
        if (queue_pop[c]) begin
          queue_read[c] <= queue_read[c] + 3'd1;
        end
        inflight[c] <= inflight[c] + 3'(issue && issue_ctx == 1'(c)) - 3'(queue_push[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (queue_push[c]) begin
        queue[c][queue_write[c][1:0]] <= queue_data;
      end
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
  assign skid_full = 3'(skid_hold - skid_read_next) == 3'(SKID_DEPTH);

  // While RUN is low the write pointer is trimmed in every cycle, so only
  // the sample at the head is kept, until it is taken. A strobe that cuts a
  // period keeps only the sample on the port, because one more behind it
  // would delay the new symbol's first sample by a cycle.
  assign skid_hold = !cfg_run ? skid_read_next + 3'(!confirm && skid_count != 0)
                   : dropping ? skid_read_next + 3'(dfe_valid)
                   : skid_write;
  assign skid_push = tick && !skid_full;
  assign tick_data = zero_tick ? {tick_first, 32'b0} : {tick_first, queue[tick_ctx][queue_read[tick_ctx][1:0]]};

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
      skid[skid_hold[1:0]] <= tick_data;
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
  // A missed period counts as a symbol but leaves SYM_INDEX as it is,
  // because the one that was due has not been pushed.
  logic       symbol_started;
  logic       symbol_sent;
  logic [4:0] started_index;
  logic       count_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_started <= 1'b0;
      symbol_sent <= 1'b0;
    end else begin
      symbol_started <= first_tick || missed;
      symbol_sent <= first_tick;
    end
  end

  always_ff @(posedge clk) begin
    if (first_tick) begin
      started_index <= ctx_index[tick_ctx];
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
      count_wrap <= sym_count[15:0] == 16'hFFFE;
      if (symbol_sent) begin
        sym_index <= started_index;
      end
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
      ta_err <= first_tick && ctx_refused[tick_ctx];
      out_strobe_taken <= strobe_event;
    end
  end

endmodule
