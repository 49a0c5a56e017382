module ultx_csr_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_port_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,
  output logic        csr_ack,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_port_rst_n,
  output logic        acc_req,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // register side
  logic        reg_open;
  logic        request;
  logic        hold_valid;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done_sync;
  logic        redo_sync;
  logic        redo_due;
  logic        redoing;
  logic        take;

  // core side
  logic        core_open;
  logic        request_sync;
  logic        request_previous;
  logic        start;
  logic        withdrawn;
  logic        done;
  logic        redo;
  logic [31:0] done_rdata;

  assign reg_open = reg_rst_n && reg_port_rst_n;
  assign core_open = core_rst_n && core_port_rst_n;

  // request towards the core
  // A new request waits until the core has dropped its acknowledge, so an
  // acknowledge left over from before a register reset never completes it.
  // An access undone by a core reset is requested again from the held copy,
  // without an acknowledge, before the host's next request is taken. The
  // held copy counts only after a request since the register reset, because
  // redo is undefined after power-up.
  assign redo_due = hold_valid && redo_sync;
  assign take = !request && !csr_ack && csr_req && !done_sync && !redo_due;

  always_ff @(posedge reg_clk) begin
    if (!reg_open) begin
      request <= 1'b0;
      redoing <= 1'b0;
    end else if (!request && !done_sync && redo_due) begin
      request <= 1'b1;
      redoing <= 1'b1;
    end else if (take) begin
      request <= 1'b1;
    end else if (request && done_sync) begin
      request <= 1'b0;
      redoing <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_open) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we <= csr_we;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  // acknowledge towards the host
  always_ff @(posedge reg_clk) begin
    if (!reg_open) begin
      csr_ack <= 1'b0;
    end else if (request && done_sync && !redoing) begin
      csr_ack <= 1'b1;
    end else if (!csr_req) begin
      csr_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_rdata <= '0;
    end else if (request && done_sync && !redoing) begin
      csr_rdata <= done_rdata;
    end
  end

  ultx_sync u_done_sync (
    .clk(reg_clk),
    .d(done),
    .q(done_sync)
  );

  ultx_sync u_redo_sync (
    .clk(reg_clk),
    .d(redo),
    .q(redo_sync)
  );

  ultx_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  // access on the core side
  assign start = core_open && !acc_req && !done && request_sync;

  always_ff @(posedge core_clk) begin
    request_previous <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_open) begin
      acc_req <= 1'b0;
    end else if (start) begin
      acc_req <= 1'b1;
    end else if (acc_done) begin
      acc_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // A request that falls during an access was withdrawn by a register
  // reset. The access is finished without an acknowledge, and the next one
  // starts only after it, because a request raised again in the meantime
  // belongs to a new access.
  always_ff @(posedge core_clk) begin
    if (!core_open || !acc_req) begin
      withdrawn <= 1'b0;
    end else if (!request_sync) begin
      withdrawn <= 1'b1;
    end
  end

  // An access performed before a core reset is undone by it. If its request
  // was still up at the edge before the one that first took the reset pin
  // low, done is kept until the request falls and redo asks the register
  // side to request the access again. redo rises at least one cycle before done can fall, so the
  // register side sees it no later than done low and takes no other request
  // in between. redo itself is not reset, as it must outlast the core reset.
  always_ff @(posedge core_clk) begin
    if (!core_open) begin
      done <= done && request_previous;
    end else if (acc_req && acc_done && request_sync && !withdrawn) begin
      done <= 1'b1;
    end else if (!request_sync) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_open && done && request_previous) begin
      redo <= 1'b1;
    end else if (start) begin
      redo <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_req && acc_done) begin
      done_rdata <= acc_rdata;
    end
  end

endmodule
