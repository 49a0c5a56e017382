module ultx_seq (
  input  logic            clk,
  input  logic            rst_n,

  // configuration and descriptors
  input  logic            cfg_run,
  input  logic            cfg_bank,
  output logic            desc_bank,
  output logic [3:0]      desc_index,
  input  logic [31:0]     desc_word,
  input  logic [63:0]     ref_words,

  // input stage
  output logic            in_start,
  output ultx_pkg::size_t in_size,
  output logic [11:0]     in_points,
  output logic            in_dit,
  output logic            in_follow,
  input  logic            in_busy,
  input  logic            in_done,
  // the length error goes to the status register directly
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            in_len_err,
  /* verilator lint_on UNUSEDSIGNAL */

  // RE mapper
  output logic            map_start,
  output logic [31:0]     map_desc,
  output logic [63:0]     map_ref,
  output ultx_pkg::size_t map_size,
  output logic            map_source_dit,
  output logic            map_set,
  input  logic            map_busy,
  input  logic            map_done,
  input  logic            map_alloc_err,

  // output stage
  output logic            out_push,
  output logic            out_push_set,
  output logic [31:0]     out_push_desc,
  output logic [7:0]      out_push_seq,
  output logic [3:0]      out_push_index,
  output logic            out_push_bank,
  input  logic            out_release,
  input  logic            out_release_set,
  input  logic            out_strobe_taken,

  // status
  output logic            cyc_update,
  output logic [15:0]     cyc_value,
  output logic            busy,
  output logic            alloc_err,
  output logic            tw_store_busy,
  input  logic            csr_tw_busy,
  input  logic            zc_busy,

  // clock gates
  output logic            engine_clock_enable,
  output logic            remap_clock_enable,
  output logic            zc_clock_enable,
  output logic            in_clock_enable,

  // engine memory paths
  output logic [3:0]      eng_sp_ce,
  output logic [3:0]      eng_sp_we,
  output logic [31:0]     eng_sp_addr,
  output logic            eng_if_set,
  output logic [3:0]      eng_if_ce,
  output logic [3:0]      eng_if_we,
  output logic [31:0]     eng_if_addr,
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

  localparam logic [1:0] KIND_BLANK = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;

  // a latched symbol
  typedef struct packed {
    logic [31:0] desc;
    logic [63:0] ref_words;
    logic [1:0]  kind;
    logic        dit;
    logic [7:0]  number;
    logic [3:0]  index;
    logic        bank;
  } symbol_t;

  function automatic logic valid_reference(input logic [8:0] n_rb, input logic [1:0] comb, input logic [1:0] offset);
    logic [11:0] points;
    logic [11:0] length;
    points = 12'(n_rb) * 12'd12;
    length = points >> comb;
    if (comb == 2'd3 || 3'(offset) >= (3'd1 << comb)) begin
      return 1'b0;
    end
    return length == 12'd6 || length == 12'd12 || length == 12'd18 || length == 12'd24 || length == 12'd30
           || length >= 12'd36;
  endfunction

  // KIND 3 is taken as blank; an invalid allocation is sent as a blank symbol
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] kind_of(input logic [1:0] code, input logic [8:0] start_rb, input logic [8:0] n_rb,
                                         input logic [1:0] comb, input logic [1:0] offset);
    logic [9:0] end_rb;
    size_t size;
    end_rb = 10'(start_rb) + 10'(n_rb);
    size = size_of_rb(n_rb);
    case (code)
      KIND_DATA: begin
        if (size.valid && end_rb <= 10'd273) begin
          return KIND_DATA;
        end
        return 2'd3;
      end
      KIND_REFERENCE: begin
        if (n_rb != '0 && end_rb <= 10'd273 && valid_reference(n_rb, comb, offset)) begin
          return KIND_REFERENCE;
        end
        return 2'd3;
      end
      default: return KIND_BLANK;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // symbol flow: latch, input, DFT, mapping, IFFT, push
  typedef enum logic [3:0] {
    IDLE, STOP, INPUT, DFT_START, DFT, MAP_WAIT, MAP, IFFT_START, IFFT
  } state_t;

  state_t      state;
  symbol_t     current;
  symbol_t     following;
  logic        following_valid;
  logic        current_input_done;
  logic        following_input_done;
  logic [3:0]  cursor;
  logic [7:0]  number;
  logic [1:0]  set_busy;
  logic        set_next;
  logic        data_seen;
  logic [8:0]  data_rb;
  logic        data_dit;
  logic        input_wait_map;
  logic        input_go;
  logic        mapping;
  logic        transform_start;
  logic        transform_busy;
  logic        transform_done;
  logic [1:0]  latch_kind;

  assign desc_bank = cfg_bank;
  assign desc_index = cursor;
  assign latch_kind = kind_of(desc_word[1:0], desc_word[11:3], desc_word[20:12], desc_word[23:22], desc_word[25:24]);

  // the symbol at the cursor, with its direction against the last data symbol
  function automatic symbol_t latched(input logic [1:0] kind, input logic [7:0] sequence_number,
                                      input logic seen, input logic [8:0] last_rb, input logic last_dit);
    symbol_t symbol;
    symbol.desc = desc_word;
    symbol.ref_words = ref_words;
    symbol.kind = kind;
    symbol.number = sequence_number;
    symbol.index = cursor;
    symbol.bank = cfg_bank;
    symbol.dit = kind == KIND_DATA && seen && last_rb == desc_word[20:12] && !last_dit;
    if (kind == 2'd3) begin
      symbol.desc[1:0] = KIND_BLANK;
      symbol.kind = KIND_BLANK;
    end
    return symbol;
  endfunction

  logic latch_first;
  logic engine_free;
  logic start_dft;
  logic start_mapping;
  logic start_ifft;
  logic push;

  // each step starts in the cycle in which the one before reports done
  assign latch_first = state == IDLE && cfg_run && !transform_busy && !map_busy && !in_busy;
  assign engine_free = !csr_tw_busy && !transform_busy;
  assign start_dft = engine_free && (state == DFT_START || (state == INPUT && (current_input_done || in_done)));
  assign start_mapping = (state == MAP_WAIT || (state == DFT && transform_done)) && !set_busy[set_next] && !map_busy
                         && !(current.kind == KIND_REFERENCE && csr_tw_busy);
  assign start_ifft = engine_free && (state == IFFT_START || (state == MAP && map_done));
  assign push = state == IFFT && transform_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cursor <= '0;
      number <= '0;
      set_busy <= '0;
      set_next <= 1'b0;
      data_seen <= 1'b0;
      following_valid <= 1'b0;
      current_input_done <= 1'b0;
      following_input_done <= 1'b0;
      input_wait_map <= 1'b0;
      input_go <= 1'b0;
      mapping <= 1'b0;
      transform_start <= 1'b0;
      map_start <= 1'b0;
      out_push <= 1'b0;
      alloc_err <= 1'b0;
    end else begin
      transform_start <= 1'b0;
      map_start <= 1'b0;
      out_push <= 1'b0;
      input_go <= 1'b0;
      alloc_err <= map_alloc_err;

      if (in_done) begin
        if (state == INPUT) begin
          current_input_done <= 1'b1;
        end else begin
          following_input_done <= 1'b1;
        end
      end
      if (map_done) begin
        mapping <= 1'b0;
      end
      if (out_release) begin
        set_busy[out_release_set] <= 1'b0;
      end

      // a new data symbol of another length waits for the whole readout
      if (input_wait_map && map_done) begin
        input_wait_map <= 1'b0;
        input_go <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (latch_first) begin
            current <= latched(latch_kind, number, 1'b0, '0, 1'b0);
            alloc_err <= latch_kind == 2'd3 || map_alloc_err;
            cursor <= cursor == 4'd13 ? 4'd0 : cursor + 4'd1;
            number <= number + 8'd1;
            current_input_done <= 1'b0;
            following_input_done <= 1'b0;
            following_valid <= 1'b0;
            if (latch_kind == KIND_DATA) begin
              data_seen <= 1'b1;
              data_rb <= desc_word[20:12];
              data_dit <= 1'b0;
              input_go <= 1'b1;
              state <= INPUT;
            end else begin
              state <= MAP_WAIT;
            end
          end
        end

        INPUT: begin
          if (current_input_done || in_done) begin
            state <= DFT_START;
          end
        end

        DFT: begin
          if (transform_done) begin
            state <= MAP_WAIT;
          end
        end

        MAP: begin
          if (map_done) begin
            state <= IFFT_START;
          end
        end

        IFFT: begin
          if (push) begin
            out_push <= 1'b1;
            set_busy[set_next] <= 1'b1;
            set_next <= !set_next;
            current <= following;
            following_valid <= 1'b0;
            current_input_done <= following_input_done || in_done;
            following_input_done <= 1'b0;
            if (following.kind == KIND_DATA) begin
              state <= INPUT;
            end else begin
              state <= MAP_WAIT;
            end
          end
        end

        STOP: begin
          if (!map_busy) begin
            mapping <= 1'b0;
          end
          if (!transform_busy) begin
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      if (start_dft) begin
        transform_start <= 1'b1;
        state <= DFT;
      end

      if (start_mapping) begin
        map_start <= 1'b1;
        mapping <= 1'b1;
        following <= latched(latch_kind, number, data_seen, data_rb, data_dit);
        following_valid <= 1'b1;
        following_input_done <= 1'b0;
        alloc_err <= latch_kind == 2'd3 || map_alloc_err;
        cursor <= cursor == 4'd13 ? 4'd0 : cursor + 4'd1;
        number <= number + 8'd1;
        if (latch_kind == KIND_DATA) begin
          data_seen <= 1'b1;
          data_rb <= desc_word[20:12];
          data_dit <= data_seen && data_rb == desc_word[20:12] && !data_dit;
          if (current.kind == KIND_DATA && !(data_seen && data_rb == desc_word[20:12])) begin
            input_wait_map <= 1'b1;
          end else begin
            input_go <= 1'b1;
          end
        end
        state <= MAP;
      end

      if (start_ifft) begin
        transform_start <= 1'b1;
        state <= IFFT;
      end

      // clearing RUN drops every symbol in flight
      if (!cfg_run && state != IDLE && state != STOP) begin
        state <= STOP;
        cursor <= '0;
        number <= '0;
        set_busy <= '0;
        set_next <= 1'b0;
        data_seen <= 1'b0;
        input_wait_map <= 1'b0;
        input_go <= 1'b0;
        following_valid <= 1'b0;
        mapping <= 1'b0;
      end
    end
  end

  // input of the symbol just latched: one cycle after the mapper starts, so
  // that its read count has restarted
  logic [8:0] input_rb;

  assign input_rb = (state == INPUT && !following_valid) ? current.desc[20:12] : following.desc[20:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_start <= 1'b0;
    end else begin
      in_start <= input_go && cfg_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_points <= '0;
      in_dit <= 1'b0;
      in_follow <= 1'b0;
    end else if (input_go) begin
      in_points <= 12'(input_rb) * 12'd12;
      in_dit <= following_valid ? following.dit : current.dit;
      in_follow <= following_valid && current.kind == KIND_DATA && current.desc[20:12] == following.desc[20:12];
    end
  end

  always_ff @(posedge clk) begin
    if (input_go) begin
      in_size <= size_of_rb(input_rb);
    end
  end

  // mapper and output stage settings of the current symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_source_dit <= 1'b0;
      map_set <= 1'b0;
      out_push_set <= 1'b0;
      out_push_seq <= '0;
      out_push_index <= '0;
      out_push_bank <= 1'b0;
    end else begin
      if (start_mapping) begin
        map_source_dit <= current.dit;
        map_set <= set_next;
      end
      if (push) begin
        out_push_set <= set_next;
        out_push_seq <= current.number;
        out_push_index <= current.index;
        out_push_bank <= current.bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_mapping) begin
      map_desc <= current.desc;
      map_ref <= current.ref_words;
      map_size <= size_of_rb(current.desc[20:12]);
    end
    if (push) begin
      out_push_desc <= current.desc;
    end
  end

  // transforms
  ultx_transform u_transform (
    .clk(clk),
    .rst_n(rst_n),
    .start(transform_start),
    .start_ifft(state == IFFT),
    .start_set(set_next),
    .start_dit(current.dit),
    .start_size(size_of_rb(current.desc[20:12])),
    .cancel(state == STOP),
    .busy(transform_busy),
    .done(transform_done),
    .eng_sp_ce(eng_sp_ce),
    .eng_sp_we(eng_sp_we),
    .eng_sp_addr(eng_sp_addr),
    .eng_if_set(eng_if_set),
    .eng_if_ce(eng_if_ce),
    .eng_if_we(eng_if_we),
    .eng_if_addr(eng_if_addr),
    .eng_tw_req(eng_tw_req),
    .eng_tw_index(eng_tw_index),
    .pe_radix(pe_radix),
    .pe_lane_stage(pe_lane_stage),
    .pe_dit(pe_dit),
    .pe_inverse(pe_inverse),
    .pe_source(pe_source),
    .pe_capture(pe_capture),
    .pe_capture_extra(pe_capture_extra),
    .pe_rotation(pe_rotation),
    .pe_gather(pe_gather),
    .pe_lane(pe_lane),
    .pe_tw_valid(pe_tw_valid),
    .pe_tw_slot(pe_tw_slot),
    .pe_tw_kind(pe_tw_kind),
    .pe_tw_swap(pe_tw_swap),
    .pe_tw_cos_neg(pe_tw_cos_neg),
    .pe_tw_sin_neg(pe_tw_sin_neg),
    .pe_tw_load(pe_tw_load),
    .pe_write_extra(pe_write_extra)
  );

  // busy cycles of each symbol period, from strobe to strobe
  logic        strobe_seen;
  logic [15:0] cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      cycles <= '0;
      cyc_update <= 1'b0;
      cyc_value <= '0;
    end else begin
      cyc_update <= 1'b0;
      if (!cfg_run) begin
        strobe_seen <= 1'b0;
        cycles <= '0;
      end else if (out_strobe_taken) begin
        strobe_seen <= 1'b1;
        cycles <= '0;
        if (strobe_seen) begin
          cyc_update <= 1'b1;
          cyc_value <= cycles;
        end
      end else if ((transform_busy || mapping) && cycles != 16'hFFFF) begin
        cycles <= cycles + 16'd1;
      end
    end
  end

  assign busy = state != IDLE || set_busy != '0 || transform_busy || mapping || in_busy;
  assign tw_store_busy = transform_busy || zc_busy || (mapping && current.kind == KIND_REFERENCE);

  // clock gates: each unit runs while it has work and for a few cycles after
  logic [4:0] engine_hold;
  logic [2:0] remap_hold;
  logic [2:0] in_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_hold <= '0;
      remap_hold <= '0;
      in_hold <= '0;
    end else begin
      engine_hold <= (transform_busy || transform_start) ? '1 : engine_hold - 5'(engine_hold != '0);
      remap_hold <= (start_mapping || map_start || mapping || map_busy) ? '1 : remap_hold - 3'(remap_hold != '0);
      in_hold <= (input_go || in_start || in_busy || input_wait_map) ? '1 : in_hold - 3'(in_hold != '0);
    end
  end

  // every enable comes from a flop set in the cycle before the unit must see its start
  assign engine_clock_enable = engine_hold != '0;
  assign remap_clock_enable = remap_hold != '0;
  assign zc_clock_enable = (remap_hold != '0 && current.kind == KIND_REFERENCE) || zc_busy;
  assign in_clock_enable = in_hold != '0;

endmodule
