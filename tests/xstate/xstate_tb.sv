`timescale 1ns/1ps

module xstate_tb;

  localparam int NUM_PORTS = 6;
  localparam int RESET_NS = 400;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 1500;
  localparam int FRAME_BYTES = 64;

  logic         core_clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;
  logic [5:0]   rx_clk = 6'd0;
  logic [5:0]   rx_rst_n = 6'd0;
  logic [23:0]  rxd = 24'd0;
  logic [5:0]   rx_dv = 6'd0;
  logic [5:0]   rx_er = 6'd0;
  logic [5:0]   tx_clk = 6'd0;
  logic [5:0]   tx_rst_n = 6'd0;
  logic [23:0]  txd;
  logic [5:0]   tx_en;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         core_stop_req = 1'b0;
  logic         core_stop_ack;
  logic [127:0] pt_wr_in = {4{32'h5a0f_c3e1}};
  logic [127:0] pt_wr_out;
  logic [127:0] pt_rd_in = {4{32'h96e1_3c0f}};
  logic [127:0] pt_rd_out;

  galeras_tsw dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mii0_rx_clk   (rx_clk[0]),
    .mii0_rx_rst_n (rx_rst_n[0]),
    .mii0_rxd      (rxd[3:0]),
    .mii0_rx_dv    (rx_dv[0]),
    .mii0_rx_er    (rx_er[0]),
    .mii0_tx_clk   (tx_clk[0]),
    .mii0_tx_rst_n (tx_rst_n[0]),
    .mii0_txd      (txd[3:0]),
    .mii0_tx_en    (tx_en[0]),
    .mii1_rx_clk   (rx_clk[1]),
    .mii1_rx_rst_n (rx_rst_n[1]),
    .mii1_rxd      (rxd[7:4]),
    .mii1_rx_dv    (rx_dv[1]),
    .mii1_rx_er    (rx_er[1]),
    .mii1_tx_clk   (tx_clk[1]),
    .mii1_tx_rst_n (tx_rst_n[1]),
    .mii1_txd      (txd[7:4]),
    .mii1_tx_en    (tx_en[1]),
    .mii2_rx_clk   (rx_clk[2]),
    .mii2_rx_rst_n (rx_rst_n[2]),
    .mii2_rxd      (rxd[11:8]),
    .mii2_rx_dv    (rx_dv[2]),
    .mii2_rx_er    (rx_er[2]),
    .mii2_tx_clk   (tx_clk[2]),
    .mii2_tx_rst_n (tx_rst_n[2]),
    .mii2_txd      (txd[11:8]),
    .mii2_tx_en    (tx_en[2]),
    .mii3_rx_clk   (rx_clk[3]),
    .mii3_rx_rst_n (rx_rst_n[3]),
    .mii3_rxd      (rxd[15:12]),
    .mii3_rx_dv    (rx_dv[3]),
    .mii3_rx_er    (rx_er[3]),
    .mii3_tx_clk   (tx_clk[3]),
    .mii3_tx_rst_n (tx_rst_n[3]),
    .mii3_txd      (txd[15:12]),
    .mii3_tx_en    (tx_en[3]),
    .mii4_rx_clk   (rx_clk[4]),
    .mii4_rx_rst_n (rx_rst_n[4]),
    .mii4_rxd      (rxd[19:16]),
    .mii4_rx_dv    (rx_dv[4]),
    .mii4_rx_er    (rx_er[4]),
    .mii4_tx_clk   (tx_clk[4]),
    .mii4_tx_rst_n (tx_rst_n[4]),
    .mii4_txd      (txd[19:16]),
    .mii4_tx_en    (tx_en[4]),
    .mii5_rx_clk   (rx_clk[5]),
    .mii5_rx_rst_n (rx_rst_n[5]),
    .mii5_rxd      (rxd[23:20]),
    .mii5_rx_dv    (rx_dv[5]),
    .mii5_rx_er    (rx_er[5]),
    .mii5_tx_clk   (tx_clk[5]),
    .mii5_tx_rst_n (tx_rst_n[5]),
    .mii5_txd      (txd[23:20]),
    .mii5_tx_en    (tx_en[5]),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .core_stop_req (core_stop_req),
    .core_stop_ack (core_stop_ack),
    .pt_wr_in      (pt_wr_in),
    .pt_wr_out     (pt_wr_out),
    .pt_rd_in      (pt_rd_in),
    .pt_rd_out     (pt_rd_out)
  );

  // clocks
  always #6 core_clk = ~core_clk;
  always #10 host_clk = ~host_clk;
  always #20 test_clk = ~test_clk;

  // each port clock at a phase of its own
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_phy
    initial begin
      #(3.1 * port + 1.0);
      forever #20 rx_clk[port] = ~rx_clk[port];
    end

    initial begin
      #(5.3 * port + 2.0);
      forever #20 tx_clk[port] = ~tx_clk[port];
    end
  end

  // control outputs are acted on by the partner in every cycle, so they must be known from the end of reset;
  // data outputs are read only while reg_ack or miiN_tx_en is high, and only then are they judged
  bit checking = 1'b0;
  int cycles = 0;
  int control_unknown = 0;
  int qualified_unknown = 0;
  int data_unknown = 0;
  int transmitted [NUM_PORTS];
  int acks = 0;
  bit stop_acknowledged = 1'b0;

  function automatic void note_unknown(string name, bit is_control);
    if (is_control) begin
      control_unknown++;
      if (control_unknown <= 20) begin
        $display("unknown control output %s at %0.1f ns", name, $realtime);
      end
    end else begin
      qualified_unknown++;
      if (qualified_unknown <= 20) begin
        $display("unknown data output %s while it is valid at %0.1f ns", name, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(reg_ack)) note_unknown("reg_ack", 1'b1);
      if ($isunknown(reg_err)) note_unknown("reg_err", 1'b1);
      if ($isunknown(core_stop_ack)) note_unknown("core_stop_ack", 1'b1);
      if ($isunknown(pt_wr_out)) note_unknown("pt_wr_out", 1'b1);
      if ($isunknown(pt_rd_out)) note_unknown("pt_rd_out", 1'b1);
      if ($isunknown(scan_out)) note_unknown("scan_out", 1'b1);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if ($isunknown(tx_en[port])) note_unknown($sformatf("mii%0d_tx_en", port), 1'b1);
        if (tx_en[port] === 1'b1 && $isunknown(txd[4 * port +: 4])) note_unknown($sformatf("mii%0d_txd", port), 1'b0);
        if ($isunknown(txd[4 * port +: 4])) data_unknown++;
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) note_unknown("reg_rdata", 1'b0);
      if ($isunknown(reg_rdata)) data_unknown++;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_monitor
    always @(negedge tx_en[port]) begin
      if (checking) begin
        transmitted[port]++;
      end
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    int waited;
    @(posedge host_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge host_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack === 1'b1) begin
      acks++;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // one flooded frame from port 0, driven at the falling edge of its receive clock
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return crc;
  endfunction

  task automatic send_frame();
    logic [7:0] frame [FRAME_BYTES];
    logic [31:0] crc;
    for (int index = 0; index < FRAME_BYTES - 4; index++) begin
      frame[index] = index < 6 ? 8'hff : index == 6 ? 8'h02 : index == 12 ? 8'h88 : index == 13 ? 8'hb5 : 8'(index);
    end
    crc = 32'hffffffff;
    for (int index = 0; index < FRAME_BYTES - 4; index++) begin
      crc = crc_byte(crc, frame[index]);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) begin
      frame[FRAME_BYTES - 4 + index] = crc[8 * index +: 8];
    end
    for (int nibble = 0; nibble < 16 + 2 * FRAME_BYTES; nibble++) begin
      @(negedge rx_clk[0]);
      rx_dv[0] = 1'b1;
      if (nibble < 15) begin
        rxd[3:0] = 4'h5;
      end else if (nibble == 15) begin
        rxd[3:0] = 4'hd;
      end else begin
        rxd[3:0] = nibble[0] ? frame[(nibble - 16) / 2][7:4] : frame[(nibble - 16) / 2][3:0];
      end
    end
    @(negedge rx_clk[0]);
    rx_dv[0] = 1'b0;
    rxd[3:0] = 4'h0;
  endtask

  // sequence
  initial begin
    bit failed;

    // resets asserted from time zero, released one domain at a time
    #(RESET_NS);
    for (int port = 0; port < NUM_PORTS; port++) begin
      rx_rst_n[port] = 1'b1;
      #7;
      tx_rst_n[port] = 1'b1;
      #5;
    end
    host_rst_n = 1'b1;
    #30;
    core_rst_n = 1'b1;

    // the synchronizers and registered reset stages let go within a few cycles of each domain
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    reg_access(1'b0, 16'h0000, 32'd0);
    reg_access(1'b0, 16'h0004, 32'd0);
    reg_access(1'b1, 16'h0008, 32'h3c3c_a5a5);
    reg_access(1'b0, 16'h0008, 32'd0);
    reg_access(1'b0, 16'h0100, 32'd0);
    reg_access(1'b0, 16'h1000, 32'd0);

    // a core stop handshake with the clock running, then a frame
    @(posedge host_clk);
    #1;
    core_stop_req = 1'b1;
    repeat (40) @(posedge host_clk);
    #1;
    stop_acknowledged = core_stop_ack === 1'b1;
    core_stop_req = 1'b0;
    repeat (40) @(posedge host_clk);
    send_frame();
    while (cycles < CHECK_CYCLES) begin
      @(posedge core_clk);
    end
    checking = 1'b0;

    $display("control outputs (reg_ack, reg_err, core_stop_ack, miiN_tx_en, pt_wr_out, pt_rd_out, scan_out):");
    $display("  %0d unknown samples in %0d core cycles", control_unknown, cycles);
    $display("data outputs while valid (reg_rdata with reg_ack, miiN_txd with miiN_tx_en): %0d unknown samples",
             qualified_unknown);
    $display("data outputs at any time (reg_rdata, miiN_txd): %0d unknown samples, not judged", data_unknown);
    $display("register accesses answered: %0d of 6, core stop acknowledged: %0d", acks, stop_acknowledged);
    $display("frames sent on ports 1 to 5: %0d %0d %0d %0d %0d", transmitted[1], transmitted[2], transmitted[3],
             transmitted[4], transmitted[5]);
    failed = control_unknown != 0 || qualified_unknown != 0 || acks != 6 || !stop_acknowledged
             || cycles < CHECK_CYCLES;
    for (int port = 1; port < NUM_PORTS; port++) begin
      if (transmitted[port] == 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("XSTATE FAIL");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("XSTATE FAIL: time-out");
    $finish;
  end

endmodule
