module ultx_qam_in
  import ultx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         cfg_run,
  input  logic         qam_valid,
  input  logic         qam_last,
  input  logic [15:0]  qam_i,
  input  logic [15:0]  qam_q,
  output logic         qam_ready,
  input  logic         in_start,
  input  size_t        in_size,
  input  logic [11:0]  in_points,
  input  logic         in_dit,
  input  logic         in_follow,
  output logic         in_busy,
  output logic         in_done,
  output logic         in_len_err,
  input  logic [11:0]  map_read_count,
  output logic         in_sp_req,
  output logic         in_sp_we,
  output logic [1:0]   in_sp_bank,
  output logic [7:0]   in_sp_addr,
  output logic [127:0] in_sp_wdata,
  input  logic         in_sp_grant,
  input  logic [511:0] sp_rdata
);

  localparam int DEPTH = 4;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_READ = 2'd1;
  localparam logic [1:0] SLOT_WAIT = 2'd2;
  localparam logic [1:0] SLOT_WRITE = 2'd3;

  logic active;

  assign active = rst_n && cfg_run;

  // beats of the port
  logic        ready_q;
  logic        accept;
  logic        accept_data;
  logic        taking;
  logic        discarding;
  logic        final_beat;
  logic [11:0] beats_left;

  assign qam_ready = ready_q;
  assign accept = qam_valid && ready_q;
  assign accept_data = accept && taking && !discarding;

  logic taking_next;
  logic discarding_next;

  always_comb begin
    taking_next = taking;
    discarding_next = discarding;
    if (in_start) begin
      taking_next = 1'b1;
    end else if (accept_data && (qam_last || final_beat)) begin
      taking_next = 1'b0;
    end
    if (accept && discarding && qam_last) begin
      discarding_next = 1'b0;
    end else if (accept_data && final_beat && !qam_last) begin
      discarding_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      taking <= 1'b0;
      discarding <= 1'b0;
      in_len_err <= 1'b0;
    end else begin
      taking <= taking_next;
      discarding <= discarding_next;
      in_len_err <= accept_data && (qam_last != final_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      beats_left <= in_points;
      final_beat <= (in_points == 12'd1);
    end else if (accept_data) begin
      beats_left <= beats_left - 12'd1;
      final_beat <= (beats_left == 12'd2);
    end
  end

  // beat capture and queue
  logic        capture_valid;
  logic        capture_last;
  logic [31:0] capture_sample;

  always_ff @(posedge clk) begin
    if (!active) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept_data;
    end
  end

  always_ff @(posedge clk) begin
    capture_last <= qam_last;
    capture_sample <= {qam_q, qam_i};
  end

  logic [32:0] queue [DEPTH];
  logic [32:0] queue_head;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic        queue_last;
  logic [31:0] queue_sample;

  assign queue_head = queue[queue_read];
  assign queue_last = queue_head[32];
  assign queue_sample = queue_head[31:0];
  assign queue_count_next = queue_count + 3'(capture_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!active) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (capture_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      queue[queue_write] <= {capture_last, capture_sample};
    end
  end

  // qam_ready is registered: it may rise only with room for the beat in capture and one more
  always_ff @(posedge clk) begin
    if (!port_rst_n || !active) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= discarding_next || (taking_next && queue_count_next <= 3'(DEPTH - 2));
    end
  end

  // sample positions in the spreading buffer
  logic        writing;
  logic        follow;
  logic [11:0] points;
  logic [11:0] issue_count;
  logic [11:0] sample_count;
  logic        zero_fill;
  logic        word_valid;
  word_t       word;
  logic        take;
  logic        hold;

  assign hold = word_valid && !take;

  // the section offsets and the tag are not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  ultx_index_map #(
    .SECTIONS(1),
    .TAG_WIDTH(1)
  ) u_index_map (
    .clk(clk),
    .rst_n(active),
    .start(in_start),
    .size(in_size),
    .ruritanian(!in_dit),
    .ready(),
    .hold(hold),
    .issue(writing && issue_count != points),
    .section(2'd0),
    .advance(1'b1),
    .tag(1'b0),
    .word_valid(word_valid),
    .word(word),
    .word_tag()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (in_start) begin
      points <= in_points;
      follow <= in_follow;
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      issue_count <= '0;
    end else if (writing && issue_count != points && !hold) begin
      issue_count <= issue_count + 12'd1;
    end
  end

  // read-modify-write slots, used in order
  logic [1:0][1:0]   slot_state;
  logic [1:0][1:0]   slot_bank;
  logic [1:0][7:0]   slot_addr;
  logic [1:0][1:0]   slot_lane;
  logic [1:0][31:0]  slot_sample;
  logic [1:0][127:0] slot_word;
  logic [1:0]        slot_final;
  logic              oldest;
  logic              next_slot;
  logic              access;
  logic              access_slot;
  logic              access_write;
  logic              sample_ready;
  logic              behind_mapper;
  logic              waiting_slot;
  logic [127:0]      read_word;

  assign sample_ready = zero_fill || queue_count != 3'd0;
  assign behind_mapper = !follow || sample_count < map_read_count;
  assign take = writing && word_valid && slot_state[next_slot] == SLOT_FREE && sample_ready && behind_mapper;
  assign queue_pop = take && !zero_fill;

  always_comb begin
    access = 1'b1;
    access_slot = oldest;
    access_write = 1'b0;
    if (slot_state[oldest] == SLOT_WRITE) begin
      access_write = 1'b1;
    end else if (slot_state[oldest] != SLOT_READ) begin
      access_slot = !oldest;
      access = slot_state[!oldest] == SLOT_READ;
    end
  end

  assign in_sp_req = access;
  assign in_sp_we = access_write;
  assign in_sp_bank = slot_bank[access_slot];
  assign in_sp_addr = slot_addr[access_slot];

  // one compare per lane rather than a variable part-select write: Yosys writes
  // that select as a negative-offset part-select, which Verilator misreads
  always_comb begin
    in_sp_wdata = slot_word[access_slot];
    for (int lane = 0; lane < 4; lane++) begin
      if (slot_lane[access_slot] == 2'(lane)) begin
        in_sp_wdata[32 * lane +: 32] = slot_sample[access_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      writing <= 1'b0;
      zero_fill <= 1'b0;
      sample_count <= '0;
      slot_state <= '0;
      oldest <= 1'b0;
      next_slot <= 1'b0;
      in_done <= 1'b0;
    end else begin
      in_done <= 1'b0;
      if (in_start) begin
        writing <= 1'b1;
        zero_fill <= 1'b0;
        sample_count <= '0;
      end else if (take) begin
        sample_count <= sample_count + 12'd1;
        if (!zero_fill && queue_last) begin
          zero_fill <= 1'b1;
        end
      end
      if (take) begin
        slot_state[next_slot] <= SLOT_READ;
        next_slot <= !next_slot;
      end
      for (int k = 0; k < 2; k++) begin
        if (slot_state[k] == SLOT_WAIT) begin
          slot_state[k] <= SLOT_WRITE;
        end
      end
      if (access && in_sp_grant) begin
        if (access_write) begin
          slot_state[access_slot] <= SLOT_FREE;
          oldest <= !oldest;
          if (slot_final[access_slot]) begin
            writing <= 1'b0;
            in_done <= 1'b1;
          end
        end else begin
          slot_state[access_slot] <= SLOT_WAIT;
        end
      end
    end
  end

  // a read is one cycle in WAIT, so at most one slot waits and the slots share one bank select
  assign waiting_slot = slot_state[1] == SLOT_WAIT;
  assign read_word = sp_rdata[128 * slot_bank[waiting_slot] +: 128];

  always_ff @(posedge clk) begin
    if (take) begin
      slot_bank[next_slot] <= word.bank;
      slot_addr[next_slot] <= word.addr;
      slot_lane[next_slot] <= word.lane;
      slot_sample[next_slot] <= zero_fill ? 32'd0 : queue_sample;
      slot_final[next_slot] <= (sample_count == points - 12'd1);
    end
    for (int k = 0; k < 2; k++) begin
      if (slot_state[k] == SLOT_WAIT) begin
        slot_word[k] <= read_word;
      end
    end
  end

  // the discard of a late symbol's extra beats counts as busy, so the unit keeps its clock while qam_ready is 1
  assign in_busy = writing || discarding;

endmodule
