`timescale 1ns / 1ps

module loop_tb;

  localparam real RX_HALF = 20.0;
  localparam real CORE_HALF = 6.0;
  localparam real TX_HALF = 20.15;
  localparam int MAX_FRAMES = 512;
  localparam int MAX_BYTES = 1600;

  // expectations of a frame on the wire
  localparam int GOOD = 0;
  localparam int BAD = 1;
  localparam int EITHER = 2;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  bit   rx_run = 1'b1;
  bit   core_run = 1'b1;
  bit   tx_run = 1'b1;

  logic rx_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic tx_rst_pin_n = 1'b0;

  logic [3:0] rxd = 4'd0;
  logic       rx_dv = 1'b0;
  logic       rx_er = 1'b0;
  logic       abort = 1'b0;
  bit         mover_run = 1'b1;
  bit         rx_abandon = 1'b0;

  logic        rx_rst_n;
  logic        rx_fifo_wr_rst_n;
  logic        rx_fifo_rd_rst_n;
  logic        core_rst_n;
  logic        tx_fifo_wr_rst_n;
  logic        tx_fifo_rd_rst_n;
  logic        tx_rst_n;
  logic        rx_write;
  logic [36:0] rx_wdata;
  logic [3:0]  rx_free;
  logic        rx_alive;
  logic        core_read;
  logic        core_valid;
  logic [36:0] core_rdata;
  logic [3:0]  core_free;
  logic        tx_read;
  logic        tx_valid;
  logic [36:0] tx_rdata;
  logic [3:0]  txd;
  logic        tx_en;
  logic        abort_ack;
  logic        tx_alive;

  // clocks, restarted at a random phase
  initial begin
    forever begin
      if (rx_run) begin
        #(RX_HALF) rx_clk = !rx_clk;
      end else begin
        wait (rx_run);
        #($urandom_range(1, 3900) / 100.0);
      end
    end
  end

  initial begin
    forever begin
      if (core_run) begin
        #(CORE_HALF) core_clk = !core_clk;
      end else begin
        wait (core_run);
        #($urandom_range(1, 1100) / 100.0);
      end
    end
  end

  initial begin
    forever begin
      if (tx_run) begin
        #(TX_HALF) tx_clk = !tx_clk;
      end else begin
        wait (tx_run);
        #($urandom_range(1, 3900) / 100.0);
      end
    end
  end

  // resets as the top combines them
  reset_sync u_rx_reset (.clk(rx_clk), .arst_n(rx_rst_pin_n), .test_mode(1'b0), .rst_n(rx_rst_n));
  reset_sync u_rx_fifo_wr_reset (.clk(rx_clk), .arst_n(rx_rst_pin_n && core_rst_pin_n), .test_mode(1'b0), .rst_n(rx_fifo_wr_rst_n));
  reset_sync u_rx_fifo_rd_reset (.clk(core_clk), .arst_n(rx_rst_pin_n && core_rst_pin_n), .test_mode(1'b0), .rst_n(rx_fifo_rd_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_rst_pin_n), .test_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_tx_fifo_wr_reset (.clk(core_clk), .arst_n(tx_rst_pin_n && core_rst_pin_n), .test_mode(1'b0), .rst_n(tx_fifo_wr_rst_n));
  reset_sync u_tx_fifo_rd_reset (.clk(tx_clk), .arst_n(tx_rst_pin_n && core_rst_pin_n), .test_mode(1'b0), .rst_n(tx_fifo_rd_rst_n));
  reset_sync u_tx_reset (.clk(tx_clk), .arst_n(tx_rst_pin_n), .test_mode(1'b0), .rst_n(tx_rst_n));

  mii_rx u_mii_rx (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .scan_en      (1'b0),
    .rxd          (rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .fifo_write   (rx_write),
    .fifo_wdata   (rx_wdata),
    .fifo_free    (rx_free),
    .alive_toggle (rx_alive)
  );

  async_fifo u_rx_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_fifo_wr_rst_n),
    .scan_en  (1'b0),
    .write    (rx_write),
    .wdata    (rx_wdata),
    .wr_free  (rx_free),
    .rd_clk   (core_clk),
    .rd_rst_n (rx_fifo_rd_rst_n),
    .read     (core_read),
    .rd_valid (core_valid),
    .rdata    (core_rdata)
  );

  // core side moves every entry straight across
  assign core_read = core_valid && (core_free != 4'd0) && mover_run && core_rst_n;

  async_fifo u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (tx_fifo_wr_rst_n),
    .scan_en  (1'b0),
    .write    (core_read),
    .wdata    (core_rdata),
    .wr_free  (core_free),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_fifo_rd_rst_n),
    .read     (tx_read),
    .rd_valid (tx_valid),
    .rdata    (tx_rdata)
  );

  mii_tx u_mii_tx (
    .clk          (tx_clk),
    .rst_n        (tx_rst_n),
    .scan_en      (1'b0),
    .txd          (txd),
    .tx_en        (tx_en),
    .fifo_read    (tx_read),
    .fifo_valid   (tx_valid),
    .fifo_rdata   (tx_rdata),
    .abort        (abort),
    .abort_ack    (abort_ack),
    .alive_toggle (tx_alive)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0d ns: %s", $time, message);
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (result[0] ^ value[bit_index]) begin
        result = (result >> 1) ^ 32'hedb88320;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  // frames sent, in order
  logic [7:0] frame_data [MAX_FRAMES][MAX_BYTES];
  int frame_length [MAX_FRAMES];
  int frame_expect [MAX_FRAMES];
  int frame_head = 0;
  int frame_tail = 0;

  function automatic int make_frame(input int length, input bit bad_fcs, input int expect_kind);
    int index;
    logic [31:0] crc;
    index = frame_tail;
    crc = 32'hffffffff;
    for (int k = 0; k < length - 4; k++) begin
      frame_data[index][k] = 8'($urandom);
      crc = crc_byte(crc, frame_data[index][k]);
    end
    crc = ~crc;
    if (bad_fcs) begin
      crc[9] = !crc[9];
    end
    for (int k = 0; k < 4; k++) begin
      frame_data[index][length - 4 + k] = crc[8*k +: 8];
    end
    frame_length[index] = length;
    frame_expect[index] = expect_kind;
    frame_tail++;
    return index;
  endfunction

  // receive side phy
  task automatic drive(input logic [3:0] nibble, input logic valid, input logic error);
    @(posedge rx_clk);
    #4;
    rxd = nibble;
    rx_dv = valid;
    rx_er = error;
  endtask

  task automatic idle_nibbles(input int count);
    for (int k = 0; k < count; k++) begin
      drive(4'd0, 1'b0, 1'b0);
    end
  endtask

  task automatic send(input int index, input int gap, input int preamble_fives = 15,
                      input int error_at = -1, input bit odd_nibble = 1'b0);
    rx_abandon = 1'b0;
    for (int k = 0; k < preamble_fives; k++) begin
      drive(4'h5, 1'b1, 1'b0);
    end
    drive(4'hd, 1'b1, 1'b0);
    for (int k = 0; k < frame_length[index]; k++) begin
      if (rx_abandon) begin
        break;
      end
      drive(frame_data[index][k][3:0], 1'b1, k == error_at);
      drive(frame_data[index][k][7:4], 1'b1, 1'b0);
    end
    if (odd_nibble && !rx_abandon) begin
      drive(4'h3, 1'b1, 1'b0);
    end
    rx_abandon = 1'b0;
    idle_nibbles(gap);
  endtask

  task automatic send_frame(input int length, input int expect_kind = GOOD, input bit bad_fcs = 1'b0);
    int index;
    index = make_frame(length, bad_fcs, expect_kind);
    send(index, 24 + length / 50 + int'($urandom_range(0, 16)));
  endtask

  // receive fifo monitor
  int rx_entries = 0;
  int rx_last_good = 0;
  int rx_last_error = 0;

  always @(posedge rx_clk) begin
    if (rx_write && rx_fifo_wr_rst_n) begin
      rx_entries++;
      if (!rx_wdata[35] && rx_free < 4'd2) begin
        fail("word written with fewer than two free slots");
      end
      if (rx_free == 4'd0) begin
        fail("write into a full fifo");
      end
      if (rx_wdata[35] && rx_wdata[36]) begin
        rx_last_error++;
      end else if (rx_wdata[35]) begin
        rx_last_good++;
      end
    end
  end

  // transmit side monitor and scoreboard
  logic [3:0] wire_nibbles [8192];
  int wire_count = 0;
  int good_frames = 0;
  int bad_frames = 0;
  int gap_count = 1000;

  function automatic bit frame_matches(input int index, input int offset, input int length);
    if (frame_length[index] != length) begin
      return 1'b0;
    end
    for (int k = 0; k < length; k++) begin
      if (frame_data[index][k] != {wire_nibbles[offset + 2*k + 1], wire_nibbles[offset + 2*k]}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_wire_frame();
    int sfd;
    int length;
    logic [31:0] crc;
    bit good;
    bit matched;

    sfd = -1;
    for (int k = 0; k < wire_count; k++) begin
      if (wire_nibbles[k] == 4'hd) begin
        sfd = k;
        break;
      end else if (wire_nibbles[k] != 4'h5) begin
        break;
      end
    end
    length = (sfd < 0) ? 0 : (wire_count - sfd - 1) / 2;
    crc = 32'hffffffff;
    for (int k = 0; k < length; k++) begin
      crc = crc_byte(crc, {wire_nibbles[sfd + 2 + 2*k], wire_nibbles[sfd + 1 + 2*k]});
    end
    good = (sfd == 15) && (length >= 4) && ((wire_count - sfd - 1) % 2 == 0) && (crc == 32'hdebb20e3);

    if (!good) begin
      bad_frames++;
      if (frame_head < frame_tail) begin
        if (frame_expect[frame_head] == GOOD) begin
          fail($sformatf("frame %0d of %0d bytes left damaged (%0d bytes on the wire)", frame_head, frame_length[frame_head], length));
        end
        frame_head++;
      end else begin
        fail("bad frame on the wire with no frame sent");
      end
      return;
    end

    good_frames++;
    matched = 1'b0;
    while (frame_head < frame_tail && !matched) begin
      if (frame_matches(frame_head, sfd + 1, length)) begin
        matched = 1'b1;
        if (frame_expect[frame_head] == BAD) begin
          fail($sformatf("frame %0d should have been flagged but left good", frame_head));
        end
      end else if (frame_expect[frame_head] == GOOD) begin
        fail($sformatf("frame %0d of %0d bytes lost or out of order", frame_head, frame_length[frame_head]));
      end
      frame_head++;
    end
    if (!matched) begin
      fail($sformatf("frame of %0d bytes with a good fcs matches no frame sent", length));
    end
  endtask

  always @(negedge tx_clk) begin
    if (tx_en) begin
      if (wire_count == 0 && gap_count < 24) begin
        fail($sformatf("interframe gap of %0d nibbles", gap_count));
      end
      wire_nibbles[wire_count] = txd;
      wire_count++;
      gap_count = 0;
    end else begin
      if (wire_count != 0) begin
        check_wire_frame();
        wire_count = 0;
      end
      gap_count++;
    end
  end

  // waits and count checks
  task automatic wait_drain();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      if (core_valid || tx_valid || tx_en || rx_dv || wire_count != 0 || u_mii_tx.state != 3'd0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic wait_tx_nibbles(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(negedge tx_clk);
      if (tx_en) begin
        seen++;
      end
    end
  endtask

  task automatic expect_counts(input string name, input int good_before, input int bad_before,
                               input int good_delta, input int bad_delta);
    if (good_frames - good_before != good_delta || bad_frames - bad_before != bad_delta) begin
      fail($sformatf("%s: %0d good and %0d bad frames on the wire, expected %0d and %0d", name,
                     good_frames - good_before, bad_frames - bad_before, good_delta, bad_delta));
    end else begin
      $display("ok   %s: %0d good, %0d bad", name, good_delta, bad_delta);
    end
  endtask

  task automatic good_traffic(input int count);
    for (int k = 0; k < count; k++) begin
      send_frame(int'($urandom_range(64, 300)));
    end
  endtask

  int good_before;
  int bad_before;
  int error_before;
  int entries_before;
  int index;
  int seed;


  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset
    idle_nibbles(4);
    rx_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    tx_rst_pin_n = 1'b1;
    idle_nibbles(8);

    // lengths across the range and every last-word size
    good_before = good_frames;
    bad_before = bad_frames;
    begin
      int lengths [16] = '{64, 65, 66, 67, 68, 127, 128, 255, 256, 1000, 1517, 1518, 1519, 1520, 1521, 1522};
      foreach (lengths[k]) begin
        send_frame(lengths[k]);
      end
    end
    for (int k = 0; k < 16; k++) begin
      send_frame(int'($urandom_range(64, 1522)));
    end
    wait_drain();
    expect_counts("lengths 64 to 1522 identical", good_before, bad_before, 32, 0);

    // back to back at the minimum gap
    good_before = good_frames;
    bad_before = bad_frames;
    for (int k = 0; k < 12; k++) begin
      index = make_frame(64, 1'b0, GOOD);
      send(index, 24);
    end
    wait_drain();
    expect_counts("minimum gap 64-byte burst", good_before, bad_before, 12, 0);

    // receive errors
    good_before = good_frames;
    bad_before = bad_frames;
    error_before = rx_last_error;
    send_frame(200, BAD, 1'b1);
    send(make_frame(60, 1'b0, BAD), 30);
    send(make_frame(300, 1'b0, BAD), 30, 15, 150);
    send(make_frame(300, 1'b0, BAD), 30, 15, -1, 1'b1);
    send_frame(100);
    wait_drain();
    expect_counts("bad fcs, runt, rx_er, odd nibble", good_before, bad_before, 1, 4);
    if (rx_last_error - error_before != 4) begin
      fail($sformatf("%0d receive entries flagged, expected 4", rx_last_error - error_before));
    end

    // preamble variants
    good_before = good_frames;
    bad_before = bad_frames;
    entries_before = rx_entries;
    for (int k = 0; k < 20; k++) begin
      drive(4'h5, 1'b1, 1'b0);
    end
    drive(4'h7, 1'b1, 1'b0);
    for (int k = 0; k < 40; k++) begin
      drive(4'h3, 1'b1, 1'b0);
    end
    idle_nibbles(30);
    for (int k = 0; k < 30; k++) begin
      drive(4'h5, 1'b1, 1'b0);
    end
    idle_nibbles(30);
    wait_drain();
    if (rx_entries != entries_before) begin
      fail("frame without sfd was written");
    end
    send(make_frame(80, 1'b0, GOOD), 30, 1);
    send(make_frame(80, 1'b0, GOOD), 30, 40);
    wait_drain();
    expect_counts("no sfd ignored, short and long preamble", good_before, bad_before, 2, 0);

    // abort level in mid-frame
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(300);
        abort = 1'b1;
        wait (abort_ack);
        if (tx_valid) begin
          fail("abort acknowledged with entries left");
        end
        abort = 1'b0;
        wait (!abort_ack);
      end
      send_frame(600, BAD);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("abort ends with a wrong fcs", good_before, bad_before, 3, 1);

    // reader stopped in mid-frame
    good_before = good_frames;
    bad_before = bad_frames;
    error_before = rx_last_error;
    fork
      begin
        wait_tx_nibbles(200);
        mover_run = 1'b0;
        repeat (400) @(posedge core_clk);
        mover_run = 1'b1;
      end
      send_frame(800, BAD);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("underrun in mid-frame", good_before, bad_before, 3, 1);
    if (rx_last_error - error_before != 1) begin
      fail("overflow not flagged on the last receive entry");
    end

    // reader stopped for a whole frame
    good_before = good_frames;
    bad_before = bad_frames;
    error_before = rx_last_error;
    mover_run = 1'b0;
    send_frame(300, BAD);
    mover_run = 1'b1;
    good_traffic(3);
    wait_drain();
    expect_counts("overflow with the reader stopped", good_before, bad_before, 3, 1);
    if (rx_last_error - error_before != 1) begin
      fail("overflow not flagged on the last receive entry");
    end

    // each reset alone in mid-frame, next frame in the first cycle after it
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(400);
        rx_rst_pin_n = 1'b0;
        rx_abandon = 1'b1;
      end
      send(make_frame(700, 1'b0, EITHER), 0);
    join
    idle_nibbles(6);
    fork
      begin
        @(posedge rx_clk);
        #1;
        rx_rst_pin_n = 1'b1;
      end
    join_none
    send(make_frame(200, 1'b0, GOOD), 40);
    good_traffic(2);
    wait_drain();
    expect_counts("receive reset", good_before, bad_before, 3, 1);

    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(400);
        core_rst_pin_n = 1'b0;
        #100;
        core_rst_pin_n = 1'b1;
      end
      send_frame(700, EITHER);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("core reset", good_before, bad_before, 3, 1);

    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(400);
        tx_rst_pin_n = 1'b0;
        #200;
        tx_rst_pin_n = 1'b1;
      end
      send_frame(700, EITHER);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("transmit reset", good_before, bad_before, 3, 1);

    // receive clock stopped in mid-frame, the phy gives the frame up
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(300);
        rx_run = 1'b0;
        #3000;
        rx_abandon = 1'b1;
        rx_run = 1'b1;
      end
      send_frame(700, EITHER);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("receive clock stop", good_before, bad_before, 3, 1);

    // transmit clock stopped long enough to overflow
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(300);
        tx_run = 1'b0;
        #10000;
        tx_run = 1'b1;
      end
      send_frame(700, EITHER);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("transmit clock stop", good_before, bad_before, 3, 1);

    // transmit clock stopped briefly, frame only stretched
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(300);
        tx_run = 1'b0;
        #150;
        tx_run = 1'b1;
      end
      send_frame(700);
    join
    good_traffic(2);
    wait_drain();
    expect_counts("short transmit clock stop", good_before, bad_before, 3, 0);

    // core clock stopped in mid-frame
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      begin
        wait_tx_nibbles(300);
        core_run = 1'b0;
        #5000;
        core_run = 1'b1;
      end
      send_frame(700, EITHER);
    join
    good_traffic(3);
    wait_drain();
    expect_counts("core clock stop", good_before, bad_before, 3, 1);

    // final traffic
    good_before = good_frames;
    bad_before = bad_frames;
    for (int k = 0; k < 8; k++) begin
      send_frame(int'($urandom_range(64, 1522)));
    end
    wait_drain();
    expect_counts("final traffic", good_before, bad_before, 8, 0);

    for (int k = frame_head; k < frame_tail; k++) begin
      if (frame_expect[k] == GOOD) begin
        fail($sformatf("frame %0d never left", k));
      end
    end

    $display("loop: %0d frames sent, %0d good and %0d bad on the wire, %0d errors",
             frame_tail, good_frames, bad_frames, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL loop_tb");
    end
    $display("PASS loop_tb");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL loop_tb: timeout");
  end

endmodule
