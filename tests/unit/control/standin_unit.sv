`timescale 1ns / 1ps

module standin_unit #(
  parameter logic [3:0] FIRST_WINDOW = 4'h1,
  parameter logic [3:0] LAST_WINDOW = 4'h1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output int          misrouted,
  output int          writes_done
);

  // offset 0xffc never answers, 0xff8 answers with an error, and bits
  // [10:8] of the offset set the latency in steps of 8 cycles
  logic [31:0] memory [64];
  logic        busy;
  int          remaining;

  initial begin
    misrouted = 0;
    writes_done = 0;
    for (int index = 0; index < 64; index++) begin
      memory[index] = 32'(index) * 32'h0101_0101 ^ {FIRST_WINDOW, 28'h0};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      remaining <= 0;
    end else begin
      cfg_ack <= 1'b0;
      if (cfg_req && !busy && !cfg_ack && cfg_addr[11:0] != 12'hffc) begin
        if (cfg_addr[15:12] < FIRST_WINDOW || cfg_addr[15:12] > LAST_WINDOW) begin
          misrouted = misrouted + 1;
        end
        busy <= 1'b1;
        remaining <= int'(cfg_addr[10:8]) * 8;
      end else if (busy && remaining > 0) begin
        remaining <= remaining - 1;
      end else if (busy) begin
        busy <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_err <= cfg_addr[11:0] == 12'hff8;
        cfg_rdata <= cfg_write ? 32'd0 : memory[cfg_addr[7:2]];
        if (cfg_write && cfg_addr[11:0] != 12'hff8) begin
          memory[cfg_addr[7:2]] <= cfg_wdata;
          writes_done = writes_done + 1;
        end
      end
    end
  end

endmodule
