`timescale 1ns/1ps

module latency_tb;

  localparam int NUM_PORTS = 6;
  localparam logic [47:0] BROADCAST = 48'hffffffffffff;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic         rx_clk [NUM_PORTS];
  logic [3:0]   rxd [NUM_PORTS];
  logic         rx_dv [NUM_PORTS];
  logic         tx_clk [NUM_PORTS];
  logic [3:0]   txd [NUM_PORTS];
  logic         tx_en [NUM_PORTS];
  logic         port_rst_n = 1'b0;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         core_stop_ack;
  logic [127:0] pt_wr_out;
  logic [127:0] pt_rd_out;

  galeras_tsw dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .mii0_rx_clk   (rx_clk[0]),
    .mii0_rx_rst_n (port_rst_n),
    .mii0_rxd      (rxd[0]),
    .mii0_rx_dv    (rx_dv[0]),
    .mii0_rx_er    (1'b0),
    .mii0_tx_clk   (tx_clk[0]),
    .mii0_tx_rst_n (port_rst_n),
    .mii0_txd      (txd[0]),
    .mii0_tx_en    (tx_en[0]),
    .mii1_rx_clk   (rx_clk[1]),
    .mii1_rx_rst_n (port_rst_n),
    .mii1_rxd      (rxd[1]),
    .mii1_rx_dv    (rx_dv[1]),
    .mii1_rx_er    (1'b0),
    .mii1_tx_clk   (tx_clk[1]),
    .mii1_tx_rst_n (port_rst_n),
    .mii1_txd      (txd[1]),
    .mii1_tx_en    (tx_en[1]),
    .mii2_rx_clk   (rx_clk[2]),
    .mii2_rx_rst_n (port_rst_n),
    .mii2_rxd      (rxd[2]),
    .mii2_rx_dv    (rx_dv[2]),
    .mii2_rx_er    (1'b0),
    .mii2_tx_clk   (tx_clk[2]),
    .mii2_tx_rst_n (port_rst_n),
    .mii2_txd      (txd[2]),
    .mii2_tx_en    (tx_en[2]),
    .mii3_rx_clk   (rx_clk[3]),
    .mii3_rx_rst_n (port_rst_n),
    .mii3_rxd      (rxd[3]),
    .mii3_rx_dv    (rx_dv[3]),
    .mii3_rx_er    (1'b0),
    .mii3_tx_clk   (tx_clk[3]),
    .mii3_tx_rst_n (port_rst_n),
    .mii3_txd      (txd[3]),
    .mii3_tx_en    (tx_en[3]),
    .mii4_rx_clk   (rx_clk[4]),
    .mii4_rx_rst_n (port_rst_n),
    .mii4_rxd      (rxd[4]),
    .mii4_rx_dv    (rx_dv[4]),
    .mii4_rx_er    (1'b0),
    .mii4_tx_clk   (tx_clk[4]),
    .mii4_tx_rst_n (port_rst_n),
    .mii4_txd      (txd[4]),
    .mii4_tx_en    (tx_en[4]),
    .mii5_rx_clk   (rx_clk[5]),
    .mii5_rx_rst_n (port_rst_n),
    .mii5_rxd      (rxd[5]),
    .mii5_rx_dv    (rx_dv[5]),
    .mii5_rx_er    (1'b0),
    .mii5_tx_clk   (tx_clk[5]),
    .mii5_tx_rst_n (port_rst_n),
    .mii5_txd      (txd[5]),
    .mii5_tx_en    (tx_en[5]),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .core_stop_req (1'b0),
    .core_stop_ack (core_stop_ack),
    .pt_wr_in      (128'd0),
    .pt_wr_out     (pt_wr_out),
    .pt_rd_in      (128'd0),
    .pt_rd_out     (pt_rd_out)
  );

  int limit;
  int failures;
  int measured;
  longint unsigned cycle = 0;
  longint unsigned pop_cycle = 0;
  int pop_port = 0;
  int latency [NUM_PORTS];
  int tx_frames [NUM_PORTS];

  // frame to send, one port at a time
  logic [7:0] frame [2048];
  int frame_length;

  always #6.0 core_clk = ~core_clk;
  always #10.0 host_clk = ~host_clk;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : phy
    initial begin
      rx_clk[port] = 1'b0;
      tx_clk[port] = 1'b0;
      rxd[port] = 4'd0;
      rx_dv[port] = 1'b0;
      tx_frames[port] = 0;
      #(3.7 * port);
      forever begin
        #20.0;
        rx_clk[port] = ~rx_clk[port];
        tx_clk[port] = ~tx_clk[port];
      end
    end

    always @(negedge tx_en[port]) begin
      tx_frames[port]++;
    end
  end

  // the two events: C-TAG pop (cycle 0) and the first word of a frame entering transmit FIFO p
  always @(posedge core_clk) begin
    cycle++;
    if (dut.hdr_pop[pop_port]) begin
      pop_cycle = cycle;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (dut.txf_write[port] && dut.txf_wdata[port * 37 + 34] && latency[port] < 0 && pop_cycle != 0) begin
        latency[port] = int'(cycle - pop_cycle) + 1;
      end
    end
  end

  function automatic logic [31:0] crc32(int count);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int index = 0; index < count; index++) begin
      crc = crc ^ {24'd0, frame[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic void build(logic [47:0] destination, logic [47:0] source, int pcp, int length);
    logic [31:0] fcs;
    for (int index = 0; index < 6; index++) begin
      frame[index] = destination[47 - 8 * index -: 8];
      frame[6 + index] = source[47 - 8 * index -: 8];
    end
    frame[12] = 8'h81;
    frame[13] = 8'h00;
    frame[14] = {pcp[2:0], 5'd0};
    frame[15] = 8'd1;
    frame[16] = 8'h88;
    frame[17] = 8'hb5;
    for (int index = 18; index < length - 4; index++) begin
      frame[index] = 8'(index * 7);
    end
    fcs = crc32(length - 4);
    frame[length - 4] = fcs[7:0];
    frame[length - 3] = fcs[15:8];
    frame[length - 2] = fcs[23:16];
    frame[length - 1] = fcs[31:24];
    frame_length = length;
  endfunction

  // receive data moves 10 ns after the clock edge
  task automatic send(int port);
    for (int nibble = 0; nibble < 16 + 2 * frame_length; nibble++) begin
      @(posedge rx_clk[port]);
      #10.0;
      rx_dv[port] = 1'b1;
      if (nibble < 15) begin
        rxd[port] = 4'h5;
      end else if (nibble == 15) begin
        rxd[port] = 4'hd;
      end else begin
        rxd[port] = (nibble % 2 == 0) ? frame[(nibble - 16) / 2][3:0] : frame[(nibble - 16) / 2][7:4];
      end
    end
    @(posedge rx_clk[port]);
    #10.0;
    rx_dv[port] = 1'b0;
    rxd[port] = 4'd0;
  endtask

  task automatic measure(string name, int port, logic [47:0] destination, int pcp, int egress_mask);
    int sent [NUM_PORTS];
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      latency[egress] = -1;
      sent[egress] = tx_frames[egress];
    end
    pop_port = port;
    pop_cycle = 0;
    build(destination, 48'h020000000000 | 48'(port), pcp, 128);
    send(port);
    #20000;
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      if (egress_mask[egress]) begin
        measured++;
        if (latency[egress] < 0 || tx_frames[egress] == sent[egress]) begin
          $display("FAIL %s: no frame reached transmit port %0d", name, egress);
          failures++;
        end else begin
          $display("%s: port %0d to port %0d, %0d core cycles", name, port, egress, latency[egress]);
          if (latency[egress] > limit) begin
            $display("FAIL %s: %0d cycles to port %0d is over the limit of %0d", name, latency[egress], egress, limit);
            failures++;
          end
        end
      end
    end
  endtask

  initial begin
    int worst;
    limit = 12;
    failures = 0;
    measured = 0;
    cycle = 0;
    pop_cycle = 0;
    pop_port = 0;
    void'($value$plusargs("limit=%d", limit));
    #100;
    port_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #50;
    core_rst_n = 1'b1;
    #2000;

    // every station is learned first, through a flooded class 0 frame
    for (int port = 0; port < NUM_PORTS; port++) begin
      build(BROADCAST, 48'h020000000000 | 48'(port), 0, 64);
      send(port);
      #10000;
    end

    measure("unicast class 7", 0, 48'h020000000001, 7, 6'b000010);
    measure("unicast class 6", 3, 48'h020000000005, 6, 6'b100000);
    measure("flooded class 7", 2, BROADCAST, 7, 6'b111011);

    worst = 0;
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      if (latency[egress] > worst) begin
        worst = latency[egress];
      end
    end
    $display("cut-through latency: worst of the flooded copies %0d core cycles, limit %0d", worst, limit);
    if (failures == 0 && measured == 7) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
