`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int CYCLES = 3 * SEGMENT;

  // clocks, resets and test
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b1;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // mii ports
  logic         mii0_rx_clk = 1'b0;
  logic         mii0_rx_rst_n = 1'b1;
  logic [3:0]   mii0_rxd = '0;
  logic         mii0_rx_dv = 1'b0;
  logic         mii0_rx_er = 1'b0;
  logic         mii0_tx_clk = 1'b0;
  logic         mii0_tx_rst_n = 1'b1;
  logic [3:0]   mii0_txd;
  logic         mii0_tx_en;
  logic         mii1_rx_clk = 1'b0;
  logic         mii1_rx_rst_n = 1'b1;
  logic [3:0]   mii1_rxd = '0;
  logic         mii1_rx_dv = 1'b0;
  logic         mii1_rx_er = 1'b0;
  logic         mii1_tx_clk = 1'b0;
  logic         mii1_tx_rst_n = 1'b1;
  logic [3:0]   mii1_txd;
  logic         mii1_tx_en;
  logic         mii2_rx_clk = 1'b0;
  logic         mii2_rx_rst_n = 1'b1;
  logic [3:0]   mii2_rxd = '0;
  logic         mii2_rx_dv = 1'b0;
  logic         mii2_rx_er = 1'b0;
  logic         mii2_tx_clk = 1'b0;
  logic         mii2_tx_rst_n = 1'b1;
  logic [3:0]   mii2_txd;
  logic         mii2_tx_en;
  logic         mii3_rx_clk = 1'b0;
  logic         mii3_rx_rst_n = 1'b1;
  logic [3:0]   mii3_rxd = '0;
  logic         mii3_rx_dv = 1'b0;
  logic         mii3_rx_er = 1'b0;
  logic         mii3_tx_clk = 1'b0;
  logic         mii3_tx_rst_n = 1'b1;
  logic [3:0]   mii3_txd;
  logic         mii3_tx_en;
  logic         mii4_rx_clk = 1'b0;
  logic         mii4_rx_rst_n = 1'b1;
  logic [3:0]   mii4_rxd = '0;
  logic         mii4_rx_dv = 1'b0;
  logic         mii4_rx_er = 1'b0;
  logic         mii4_tx_clk = 1'b0;
  logic         mii4_tx_rst_n = 1'b1;
  logic [3:0]   mii4_txd;
  logic         mii4_tx_en;
  logic         mii5_rx_clk = 1'b0;
  logic         mii5_rx_rst_n = 1'b1;
  logic [3:0]   mii5_rxd = '0;
  logic         mii5_rx_dv = 1'b0;
  logic         mii5_rx_er = 1'b0;
  logic         mii5_tx_clk = 1'b0;
  logic         mii5_tx_rst_n = 1'b1;
  logic [3:0]   mii5_txd;
  logic         mii5_tx_en;

  // register port, clock stop and pass-through bus
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         core_stop_req = 1'b0;
  logic         core_stop_ack;
  logic [127:0] pt_wr_in = '0;
  logic [127:0] pt_wr_out;
  logic [127:0] pt_rd_in = '0;
  logic [127:0] pt_rd_out;

  galeras_tsw dut (.*);

  always #20 test_clk = ~test_clk;

  // A random segment, then all zeros, then all ones. Each chain gets its
  // own bit of every word.
  logic [15:0] pattern [CYCLES];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];

  initial begin
    automatic logic [31:0] state = 32'h1f2e_3d4c;
    automatic int passed = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (cycle < SEGMENT) begin
        pattern[cycle] = state[31:16] ^ state[15:0];
      end else if (cycle < 2 * SEGMENT) begin
        pattern[cycle] = '0;
      end else begin
        pattern[cycle] = '1;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Inputs change 5 ns after a rising edge of test_clk and scan_out is
    // sampled 5 ns before the next one, so a falling-edge flop at either end
    // of a chain is seen in the same cycle as its rising-edge neighbours.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge test_clk);
      #5;
      scan_in = pattern[cycle];
      #30;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_DELAY[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[cycle - CHAIN_DELAY[chain]][chain]) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= 2 * SEGMENT) begin
        passed++;
        $display("chain %2d  flops %6d  shift %6d  checked %6d  PASS", chain, CHAIN_FLOPS[chain],
                 CHAIN_DELAY[chain], checked[chain]);
      end else begin
        $display("chain %2d  flops %6d  shift %6d  checked %6d  FAIL %0d errors, first at cycle %0d", chain,
                 CHAIN_FLOPS[chain], CHAIN_DELAY[chain], checked[chain], errors[chain], first_error[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
