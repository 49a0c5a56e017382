`timescale 1ns/1ps
module fakeram_model (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 128;
  output [BITS-1:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  // every word starts unknown, so a read before the first write returns X
  reg [BITS-1:0] memory [0:255];
  reg [BITS-1:0] data;
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      data <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      data <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b0) begin
      data <= {BITS{1'bx}};
    end else begin
      // an unknown enable, write enable or address may have written anywhere
      data <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {BITS{1'bx}};
        end
      end
    end
  end

  assign rd_out = data;
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  fakeram_model #(.BITS(128)) model (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  fakeram_model #(.BITS(64)) model (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
endmodule
