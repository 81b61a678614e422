`timescale 1ns/1ps

module crossings_tb;

  localparam int PORTS = 6;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_BYTES = 1600;
  localparam int LOG_SIZE = 64;
  localparam realtime CORE_PERIOD = 12.0;
  localparam realtime PORT_PERIOD = 40.0;
  localparam logic [47:0] BROADCAST = 48'hffffffffffff;

  // a capture flop that sees its data change less than this before its
  // clock edge is taken to be split from the flops beside it
  localparam realtime SKEW_WINDOW = 1.0;

  // pins
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         host_clk = 1'b0;
  logic         host_rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic         rx_clk [PORTS];
  logic         rx_rst_n [PORTS];
  logic [3:0]   rxd [PORTS];
  logic         rx_dv [PORTS];
  logic         tx_clk [PORTS];
  logic         tx_rst_n [PORTS];
  logic [3:0]   txd [PORTS];
  logic         tx_en [PORTS];
  logic         core_stop_req = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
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
    .mii0_rx_rst_n (rx_rst_n[0]),
    .mii0_rxd      (rxd[0]),
    .mii0_rx_dv    (rx_dv[0]),
    .mii0_rx_er    (1'b0),
    .mii0_tx_clk   (tx_clk[0]),
    .mii0_tx_rst_n (tx_rst_n[0]),
    .mii0_txd      (txd[0]),
    .mii0_tx_en    (tx_en[0]),
    .mii1_rx_clk   (rx_clk[1]),
    .mii1_rx_rst_n (rx_rst_n[1]),
    .mii1_rxd      (rxd[1]),
    .mii1_rx_dv    (rx_dv[1]),
    .mii1_rx_er    (1'b0),
    .mii1_tx_clk   (tx_clk[1]),
    .mii1_tx_rst_n (tx_rst_n[1]),
    .mii1_txd      (txd[1]),
    .mii1_tx_en    (tx_en[1]),
    .mii2_rx_clk   (rx_clk[2]),
    .mii2_rx_rst_n (rx_rst_n[2]),
    .mii2_rxd      (rxd[2]),
    .mii2_rx_dv    (rx_dv[2]),
    .mii2_rx_er    (1'b0),
    .mii2_tx_clk   (tx_clk[2]),
    .mii2_tx_rst_n (tx_rst_n[2]),
    .mii2_txd      (txd[2]),
    .mii2_tx_en    (tx_en[2]),
    .mii3_rx_clk   (rx_clk[3]),
    .mii3_rx_rst_n (rx_rst_n[3]),
    .mii3_rxd      (rxd[3]),
    .mii3_rx_dv    (rx_dv[3]),
    .mii3_rx_er    (1'b0),
    .mii3_tx_clk   (tx_clk[3]),
    .mii3_tx_rst_n (tx_rst_n[3]),
    .mii3_txd      (txd[3]),
    .mii3_tx_en    (tx_en[3]),
    .mii4_rx_clk   (rx_clk[4]),
    .mii4_rx_rst_n (rx_rst_n[4]),
    .mii4_rxd      (rxd[4]),
    .mii4_rx_dv    (rx_dv[4]),
    .mii4_rx_er    (1'b0),
    .mii4_tx_clk   (tx_clk[4]),
    .mii4_tx_rst_n (tx_rst_n[4]),
    .mii4_txd      (txd[4]),
    .mii4_tx_en    (tx_en[4]),
    .mii5_rx_clk   (rx_clk[5]),
    .mii5_rx_rst_n (rx_rst_n[5]),
    .mii5_rxd      (rxd[5]),
    .mii5_rx_dv    (rx_dv[5]),
    .mii5_rx_er    (1'b0),
    .mii5_tx_clk   (tx_clk[5]),
    .mii5_tx_rst_n (tx_rst_n[5]),
    .mii5_txd      (txd[5]),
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
    .pt_wr_in      (128'd0),
    .pt_wr_out     (pt_wr_out),
    .pt_rd_in      (128'd0),
    .pt_rd_out     (pt_rd_out)
  );

  // clocks
  // each port clock has a phase of its own, so that no port edge meets a
  // core edge or another port edge
  realtime core_edge = 0.0;
  realtime rx_edge [PORTS];
  realtime tx_edge [PORTS];
  bit      core_run = 1'b1;
  bit      rx_run [PORTS];
  bit      tx_run [PORTS];

  // a stop lets the high phase finish and holds the clock low, and a restart
  // keeps the old phase
  always #6.0 begin
    if (core_run || core_clk) begin
      core_clk = ~core_clk;
    end
  end
  always #10.0 host_clk = ~host_clk;

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    initial begin
      rx_clk[p] = 1'b0;
      rx_run[p] = 1'b1;
      #(1.3 + 6.1 * p);
      forever begin
        #20.0;
        if (rx_run[p] || rx_clk[p]) begin
          rx_clk[p] = ~rx_clk[p];
        end
      end
    end

    initial begin
      tx_clk[p] = 1'b0;
      tx_run[p] = 1'b1;
      #(4.4 + 6.1 * p);
      forever begin
        #20.0;
        if (tx_run[p] || tx_clk[p]) begin
          tx_clk[p] = ~tx_clk[p];
        end
      end
    end

    always @(posedge rx_clk[p]) begin
      rx_edge[p] = $realtime;
    end

    always @(posedge tx_clk[p]) begin
      tx_edge[p] = $realtime;
    end
  end

  // time to the next rising edge, zero or a whole period at an edge
  function automatic realtime lead(input realtime last_edge, input realtime period);
    return last_edge + period - $realtime;
  endfunction

  // bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int case_errors;
  int splits;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // queue manager capture split
  // a request that changes less than SKEW_WINDOW before a core edge, and not
  // at an edge, has reached some capture flops of the queue manager and not
  // others. The grants to the ports (rxq_alloc_grant, bank_write,
  // rxq_write_grant) then take the new request, while the allocation record
  // (allocated, allocated_port, allocated_first, their rows and
  // candidate_valid) and the buffer address (bank_address, txq_read_grant)
  // take the old one. The old values are those of the cycle, taken 1 ns
  // after its edge.
  bit          qm_split_pending = 1'b0;
  realtime     qm_split_lead;
  logic        old_allocated;
  logic [2:0]  old_allocated_port;
  logic        old_allocated_first;
  logic [7:0]  old_allocated_row;
  logic [7:0]  old_allocated_first_row;
  logic        old_candidate_valid;
  logic [8:0]  old_bank_address [4];
  logic [5:0]  old_read_grant;
  logic [5:0]  cycle_alloc_req;
  logic [5:0]  cycle_read_req;
  logic        cycle_allocated;
  logic [2:0]  cycle_allocated_port;
  logic        cycle_allocated_first;
  logic [7:0]  cycle_allocated_row;
  logic [7:0]  cycle_allocated_first_row;
  logic        cycle_candidate_valid;
  logic [8:0]  cycle_bank_address [4];
  logic [5:0]  cycle_read_grant;

  always @(posedge core_clk) begin
    #1.0;
    cycle_alloc_req = dut.rxq_alloc_req;
    cycle_read_req = dut.txq_read_req;
    cycle_allocated = dut.u_queue_manager.alloc_grant;
    cycle_allocated_port = dut.u_queue_manager.alloc_port;
    cycle_allocated_first = dut.u_queue_manager.alloc_first;
    cycle_allocated_row = dut.u_queue_manager.alloc_grant ? (8'd1 << dut.u_queue_manager.candidate[6:4]) : 8'd0;
    cycle_allocated_first_row = (dut.u_queue_manager.alloc_grant && dut.u_queue_manager.alloc_first)
                                ? (8'd1 << dut.u_queue_manager.candidate[6:4]) : 8'd0;
    cycle_candidate_valid = (|dut.u_queue_manager.cell_free) && !dut.u_queue_manager.alloc_grant
                            && !dut.u_queue_manager.allocated;
    for (int s = 0; s < 4; s++) begin
      cycle_bank_address[s] = dut.u_queue_manager.win_valid[s] ? dut.u_queue_manager.win_address[s]
                                                                : dut.u_queue_manager.bank_address[s];
    end
    cycle_read_grant = dut.u_queue_manager.read_grant;
  end

  always @(dut.rxq_alloc_req or dut.txq_read_req) begin
    realtime left;
    left = lead(core_edge, CORE_PERIOD);
    if (!qm_split_pending && left > 0.0 && left < SKEW_WINDOW && dut.queue_manager_rst_n
        && (dut.rxq_alloc_req != cycle_alloc_req || dut.txq_read_req != cycle_read_req)) begin
      qm_split_pending = 1'b1;
      qm_split_lead = left;
      old_allocated = cycle_allocated;
      old_allocated_port = cycle_allocated_port;
      old_allocated_first = cycle_allocated_first;
      old_allocated_row = cycle_allocated_row;
      old_allocated_first_row = cycle_allocated_first_row;
      old_candidate_valid = cycle_candidate_valid;
      old_bank_address = cycle_bank_address;
      old_read_grant = cycle_read_grant;
    end
  end

  always @(posedge core_clk) begin
    if (qm_split_pending) begin
      #0.01;
      // a unit that is itself in reset has nothing to split
      if (dut.queue_manager_rst_n) begin
        dut.u_queue_manager.allocated <= old_allocated;
        dut.u_queue_manager.allocated_port <= old_allocated_port;
        dut.u_queue_manager.allocated_first <= old_allocated_first;
        dut.u_queue_manager.allocated_row <= old_allocated_row;
        dut.u_queue_manager.allocated_first_row <= old_allocated_first_row;
        dut.u_queue_manager.candidate_valid <= old_candidate_valid;
        for (int s = 0; s < 4; s++) begin
          dut.u_queue_manager.bank_address[s] <= old_bank_address[s];
        end
        dut.u_queue_manager.txq_read_grant <= old_read_grant;
        splits++;
        $display("NOTE at %0.1f ns: request changed %.2f ns before the core edge, queue manager capture split",
                 $realtime, qm_split_lead);
      end
      qm_split_pending = 1'b0;
    end
  end

  // port unit capture splits
  // the core reset clears the write side of each receive FIFO and the read
  // side of each transmit FIFO at any phase of the port clock, while mii_rx
  // and mii_tx run on. On a change less than SKEW_WINDOW before a port edge,
  // mii_rx's frame_started takes the new free count and dropping the old
  // one, and mii_tx's state, step and abort_ack take the old head entry while
  // its word register takes the new one.
  for (genvar p = 0; p < PORTS; p++) begin : g_port_split
    bit         rx_pending = 1'b0;
    realtime    rx_lead;
    logic [3:0] cycle_free;
    logic       cycle_dropping;
    logic       old_dropping;

    always @(posedge rx_clk[p]) begin
      #1.0;
      cycle_free = dut.g_port[p].u_rx_fifo.wr_free;
      if (dut.g_port[p].u_mii_rx.state != 2'd2) begin
        cycle_dropping = 1'b0;
      end else begin
        cycle_dropping = dut.g_port[p].u_mii_rx.dropping
                         || (dut.g_port[p].u_mii_rx.word_write && !dut.g_port[p].u_mii_rx.fifo_write);
      end
    end

    always @(dut.g_port[p].u_rx_fifo.wr_free) begin
      realtime left;
      left = lead(rx_edge[p], PORT_PERIOD);
      if (!rx_pending && left > 0.0 && left < SKEW_WINDOW && dut.rx_rst_n[p]
          && dut.g_port[p].u_rx_fifo.wr_free != cycle_free) begin
        rx_pending = 1'b1;
        rx_lead = left;
        old_dropping = cycle_dropping;
      end
    end

    always @(posedge rx_clk[p]) begin
      if (rx_pending) begin
        #0.01;
        // mii_rx in reset with the FIFO side has nothing to split
        if (dut.rx_rst_n[p]) begin
          dut.g_port[p].u_mii_rx.dropping <= old_dropping;
          splits++;
          $display("NOTE at %0.1f ns: receive FIFO %0d free count changed %.2f ns before the port edge, mii_rx capture split",
                   $realtime, p, rx_lead);
        end
        rx_pending = 1'b0;
      end
    end

    bit          tx_pending = 1'b0;
    realtime     tx_lead;
    logic        cycle_valid;
    logic [36:0] cycle_rdata;
    logic [2:0]  cycle_state;
    logic [4:0]  cycle_step;
    logic        cycle_abort_ack;
    logic [2:0]  old_state;
    logic [4:0]  old_step;
    logic        old_abort_ack;

    always @(posedge tx_clk[p]) begin
      #1.0;
      cycle_valid = dut.g_port[p].u_tx_fifo.rd_valid;
      cycle_rdata = dut.g_port[p].u_tx_fifo.rdata;
      cycle_state = dut.g_port[p].u_mii_tx.state_next;
      if (dut.g_port[p].u_mii_tx.state_next != dut.g_port[p].u_mii_tx.state || dut.g_port[p].u_mii_tx.load_word) begin
        cycle_step = 5'd0;
      end else begin
        cycle_step = dut.g_port[p].u_mii_tx.step + 5'd1;
      end
      cycle_abort_ack = dut.g_port[p].u_mii_tx.abort_sync && !dut.g_port[p].u_tx_fifo.rd_valid
                        && (dut.g_port[p].u_mii_tx.state == 3'd0 || dut.g_port[p].u_mii_tx.state == 3'd5);
    end

    // rdata also moves when the core writes the entry under an empty head,
    // which mii_tx does not read, so only a change under a valid head counts
    always @(dut.g_port[p].u_tx_fifo.rd_valid or dut.g_port[p].u_tx_fifo.rdata) begin
      realtime left;
      left = lead(tx_edge[p], PORT_PERIOD);
      if (!tx_pending && left > 0.0 && left < SKEW_WINDOW && dut.tx_rst_n[p]
          && (dut.g_port[p].u_tx_fifo.rd_valid != cycle_valid
              || (cycle_valid && dut.g_port[p].u_tx_fifo.rdata != cycle_rdata))) begin
        tx_pending = 1'b1;
        tx_lead = left;
        old_state = cycle_state;
        old_step = cycle_step;
        old_abort_ack = cycle_abort_ack;
      end
    end

    always @(posedge tx_clk[p]) begin
      if (tx_pending) begin
        #0.01;
        if (dut.tx_rst_n[p]) begin
          dut.g_port[p].u_mii_tx.state <= old_state;
          dut.g_port[p].u_mii_tx.step <= old_step;
          dut.g_port[p].u_mii_tx.abort_ack <= old_abort_ack;
          splits++;
          $display("NOTE at %0.1f ns: transmit FIFO %0d head changed %.2f ns before the port edge, mii_tx capture split",
                   $realtime, p, tx_lead);
        end
        tx_pending = 1'b0;
      end
    end
  end

  // fifo pointers of each port
  logic [3:0] rx_write_pointer [PORTS];
  logic [3:0] rx_read_pointer [PORTS];
  logic [3:0] tx_write_pointer [PORTS];
  logic [3:0] tx_read_pointer [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_pointer
    assign rx_write_pointer[p] = dut.g_port[p].u_rx_fifo.wr_pointer;
    assign rx_read_pointer[p] = dut.g_port[p].u_rx_fifo.rd_pointer;
    assign tx_write_pointer[p] = dut.g_port[p].u_tx_fifo.wr_pointer;
    assign tx_read_pointer[p] = dut.g_port[p].u_tx_fifo.rd_pointer;
  end

  // port sides held in reset
  // after a port reset in a core stop, the port side of the FIFO must show
  // no free slot to mii_rx and no entry to mii_tx until the core clock returns
  bit hold_rx [PORTS];
  bit hold_tx [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_hold
    initial begin
      hold_rx[p] = 1'b0;
      hold_tx[p] = 1'b0;
    end

    always @(negedge rx_clk[p]) begin
      if (hold_rx[p] && dut.g_port[p].u_rx_fifo.wr_free != 4'd0) begin
        fail($sformatf("receive FIFO %0d shows %0d free slots to mii_rx before the core clock returns", p,
                       dut.g_port[p].u_rx_fifo.wr_free));
        hold_rx[p] = 1'b0;
      end
    end

    always @(negedge tx_clk[p]) begin
      if (hold_tx[p] && dut.g_port[p].u_tx_fifo.rd_valid) begin
        fail($sformatf("transmit FIFO %0d shows an entry to mii_tx before the core clock returns", p));
        hold_tx[p] = 1'b0;
      end
    end
  end

  // frames
  int          frame_count = 1;
  int          frame_length [MAX_FRAMES];
  int          frame_source [MAX_FRAMES];
  logic [7:0]  frame_data [MAX_FRAMES][MAX_BYTES];

  function automatic logic [47:0] station(input int port);
    return 48'h020000000000 | 48'(port);
  endfunction

  function automatic logic [31:0] crc32(input logic [7:0] data [], input int count);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int index = 0; index < count; index++) begin
      crc = crc ^ {24'd0, data[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // untagged, so class 0 and stored; the frame number follows the EtherType
  // 0x88b5 and the letters GT, as in the top-level testbench
  function automatic int make_frame(input int source, input logic [47:0] destination, input int length);
    int id;
    logic [7:0] bytes [];
    logic [31:0] fcs;
    id = frame_count++;
    frame_length[id] = length;
    frame_source[id] = source;
    bytes = new[length];
    for (int index = 0; index < 6; index++) begin
      bytes[index] = destination[47 - 8 * index -: 8];
      bytes[6 + index] = station(source)[47 - 8 * index -: 8];
    end
    bytes[12] = 8'h88;
    bytes[13] = 8'hb5;
    bytes[14] = 8'h47;
    bytes[15] = 8'h54;
    bytes[16] = 8'(id >> 8);
    bytes[17] = 8'(id);
    for (int index = 18; index < length - 4; index++) begin
      bytes[index] = 8'(id * 29 + index * 7 + (index >> 4));
    end
    fcs = crc32(bytes, length - 4);
    for (int index = 0; index < 4; index++) begin
      bytes[length - 4 + index] = fcs[8 * index +: 8];
    end
    for (int index = 0; index < length; index++) begin
      frame_data[id][index] = bytes[index];
    end
    return id;
  endfunction

  // receive drivers
  // each port sends its queue in order, with data moving at the falling edge;
  // abandon ends the frame on the wire at once, as a PHY does when its port
  // is reset
  int rx_queue [PORTS][LOG_SIZE];
  int rx_head [PORTS];
  int rx_tail [PORTS];
  bit rx_abandon [PORTS];
  bit frame_sent [MAX_FRAMES];

  for (genvar p = 0; p < PORTS; p++) begin : g_driver
    initial begin
      int id;
      rx_dv[p] = 1'b0;
      rxd[p] = 4'd0;
      rx_head[p] = 0;
      rx_tail[p] = 0;
      forever begin
        @(negedge rx_clk[p]);
        if (rx_head[p] != rx_tail[p]) begin
          id = rx_queue[p][rx_head[p]];
          for (int nibble = 0; nibble < 16 + 2 * frame_length[id] && !rx_abandon[p]; nibble++) begin
            rx_dv[p] = 1'b1;
            if (nibble < 15) begin
              rxd[p] = 4'h5;
            end else if (nibble == 15) begin
              rxd[p] = 4'hd;
            end else begin
              rxd[p] = nibble[0] ? frame_data[id][(nibble - 16) / 2][7:4] : frame_data[id][(nibble - 16) / 2][3:0];
            end
            @(negedge rx_clk[p]);
          end
          rx_dv[p] = 1'b0;
          rxd[p] = 4'd0;
          repeat (24) @(negedge rx_clk[p]);
          frame_sent[id] = 1'b1;
          rx_head[p] = (rx_head[p] + 1) % LOG_SIZE;
        end
      end
    end
  end

  function automatic bit rx_busy(input int port);
    return rx_head[port] != rx_tail[port];
  endfunction

  task automatic send_later(input int port, input int id);
    rx_queue[port][rx_tail[port]] = id;
    rx_tail[port] = (rx_tail[port] + 1) % LOG_SIZE;
  endtask

  task automatic send(input int port, input int id);
    send_later(port, id);
    while (!frame_sent[id]) begin
      @(negedge rx_clk[port]);
    end
  endtask

  // transmit monitors
  // the PHY samples at the rising edge; sampling at the falling edge sees the
  // same values without racing the design
  int          log_count [PORTS];
  int          log_id [PORTS][LOG_SIZE];
  bit          log_intact [PORTS][LOG_SIZE];
  bit          log_good [PORTS][LOG_SIZE];
  int          log_bytes [PORTS][LOG_SIZE];
  realtime     log_start [PORTS][LOG_SIZE];
  string       log_head [PORTS][LOG_SIZE];
  realtime     last_transmit = 0.0;

  for (genvar p = 0; p < PORTS; p++) begin : g_monitor
    bit         in_frame = 1'b0;
    int         nibbles;
    realtime    start;
    logic [3:0] nibble [2 * MAX_BYTES + 16];

    always @(negedge tx_clk[p]) begin
      if (tx_en[p] === 1'b1) begin
        if (!in_frame) begin
          in_frame = 1'b1;
          nibbles = 0;
          start = $realtime;
        end
        if (nibbles < 2 * MAX_BYTES + 16) begin
          nibble[nibbles] = txd[p];
        end
        nibbles++;
        last_transmit = $realtime;
      end else if (in_frame) begin
        in_frame = 1'b0;
        record(p, nibble, nibbles, start);
      end
    end
  end

  function automatic void record(input int port, input logic [3:0] nibble [2 * MAX_BYTES + 16], input int nibbles,
                                input realtime start);
    logic [7:0] bytes [];
    int count;
    int id;
    int entry;
    bit preamble;
    logic [31:0] fcs;
    string head;

    count = nibbles > 16 ? (nibbles - 16) / 2 : 0;
    bytes = new[count > 0 ? count : 1];
    preamble = nibbles >= 16 && nibble[15] == 4'hd;
    for (int index = 0; index < 15 && index < nibbles; index++) begin
      preamble &= (nibble[index] == 4'h5);
    end
    for (int index = 0; index < count; index++) begin
      bytes[index] = {nibble[16 + 2 * index + 1], nibble[16 + 2 * index]};
    end
    head = "";
    for (int index = 0; index < count && index < 20; index++) begin
      head = {head, $sformatf("%02h", bytes[index])};
    end

    entry = log_count[port];
    if (entry >= LOG_SIZE) begin
      fail($sformatf("port %0d sent more than %0d frames", port, LOG_SIZE));
      return;
    end
    log_count[port]++;

    fcs = count >= 8 ? crc32(bytes, count - 4) : 32'd0;
    log_good[port][entry] = preamble && count >= 8 && fcs == {bytes[count - 1], bytes[count - 2], bytes[count - 3], bytes[count - 4]};
    id = -1;
    if (preamble && count >= 18 && bytes[12] == 8'h88 && bytes[13] == 8'hb5 && bytes[14] == 8'h47 && bytes[15] == 8'h54) begin
      id = {bytes[16], bytes[17]};
      if (id <= 0 || id >= frame_count) begin
        id = -1;
      end
    end
    log_intact[port][entry] = 1'b0;
    if (id > 0 && log_good[port][entry] && count == frame_length[id]) begin
      log_intact[port][entry] = 1'b1;
      for (int index = 0; index < count; index++) begin
        log_intact[port][entry] &= (bytes[index] == frame_data[id][index]);
      end
    end
    log_id[port][entry] = id;
    log_bytes[port][entry] = nibbles % 2 == 0 && nibbles >= 16 ? count : -nibbles;
    log_start[port][entry] = start;
    log_head[port][entry] = head;
  endfunction

  function automatic string describe(input int port, input int entry);
    if (log_bytes[port][entry] < 0) begin
      return $sformatf("a burst of %0d nibbles at %0.1f ns", -log_bytes[port][entry], log_start[port][entry]);
    end
    if (log_good[port][entry]) begin
      return $sformatf("%0d bytes with a good FCS at %0.1f ns (%s)", log_bytes[port][entry], log_start[port][entry],
                       log_head[port][entry]);
    end
    return $sformatf("%0d bytes with a bad FCS at %0.1f ns (%s)", log_bytes[port][entry], log_start[port][entry],
                     log_head[port][entry]);
  endfunction

  // checks
  // each expected frame must leave the port intact exactly once, in any
  // order, and nothing else may leave it. A copy that started on the wire
  // before cut_until may instead end early with a bad FCS, and a good FCS
  // on anything but an intact copy is always an error.
  task automatic expect_frames(input int port, input int ids [$], input realtime cut_until = 0.0);
    bit seen [$];
    int index;
    seen = {};
    foreach (ids[k]) begin
      seen.push_back(1'b0);
    end
    for (int entry = 0; entry < log_count[port]; entry++) begin
      index = -1;
      foreach (ids[k]) begin
        if (index < 0 && log_id[port][entry] == ids[k] && !seen[k]) begin
          index = k;
        end
      end
      if (log_good[port][entry] && !log_intact[port][entry]) begin
        fail($sformatf("port %0d sent a corrupted frame with a good FCS: %s", port, describe(port, entry)));
      end else if (log_intact[port][entry] && index >= 0) begin
        seen[index] = 1'b1;
      end else if (log_start[port][entry] >= cut_until) begin
        if (log_intact[port][entry]) begin
          fail($sformatf("port %0d sent frame %0d from port %0d, which it must not send here", port,
                         log_id[port][entry], frame_source[log_id[port][entry]]));
        end else begin
          fail($sformatf("port %0d sent %s", port, describe(port, entry)));
        end
      end
    end
    foreach (ids[k]) begin
      if (!seen[k]) begin
        fail($sformatf("port %0d did not send frame %0d from port %0d", port, ids[k], frame_source[ids[k]]));
      end
    end
  endtask

  task automatic clear_logs();
    for (int p = 0; p < PORTS; p++) begin
      log_count[p] = 0;
    end
  endtask

  // planned frames, each to a learned station
  int planned_id [$];
  int planned_port [$];

  task automatic plan(input int source, input int destination, input int length);
    int id;
    id = make_frame(source, station(destination), length);
    send_later(source, id);
    planned_id.push_back(id);
    planned_port.push_back(destination);
  endtask

  task automatic check_planned();
    wait_quiet(3000.0, 200000.0);
    for (int p = 0; p < PORTS; p++) begin
      int expected [$];
      foreach (planned_id[k]) begin
        if (planned_port[k] == p) begin
          expected.push_back(planned_id[k]);
        end
      end
      expect_frames(p, expected);
    end
    planned_id = {};
    planned_port = {};
    clear_logs();
  endtask

  // register port
  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(posedge host_clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    for (int count = 0; count < 400 && reg_ack !== 1'b1; count++) begin
      @(posedge host_clk);
      #1.0;
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
      fail($sformatf("read of 0x%04h was not answered without reg_err", address));
      value = 32'hffffffff;
    end
    reg_req = 1'b0;
    @(posedge host_clk);
    #1.0;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic check_buffer();
    expect_register(16'h4020, 32'd128, "FREE_CELLS");
    expect_register(16'h4024, 32'd64, "FREE_DESCRIPTORS");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(16'h4040 + 16'(4 * p), 32'd0, $sformatf("QUEUED_CELLS_%0d", p));
    end
    expect_register(16'h0100, 32'h3f3f, "PORT_STATUS");
  endtask

  // sequencing
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // until no port receives or sends for the given time
  task automatic wait_quiet(input realtime quiet, input realtime limit);
    realtime begin_time;
    bit busy;
    begin_time = $realtime;
    do begin
      #(1000.0);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        busy |= rx_busy(p);
      end
    end while ((busy || $realtime - last_transmit < quiet) && $realtime - begin_time < limit);
    if (busy || $realtime - last_transmit < quiet) begin
      fail("the ports did not go quiet");
    end
  endtask

  // core stop handshake
  task automatic stop_core_clock();
    @(posedge host_clk);
    #1.0;
    core_stop_req = 1'b1;
    for (int count = 0; count < 6250 && core_stop_ack !== 1'b1; count++) begin
      @(posedge host_clk);
    end
    if (core_stop_ack !== 1'b1) begin
      fail("core_stop_ack did not rise within 125 us of core_stop_req");
      return;
    end
    core_run = 1'b0;
    #(CORE_PERIOD);
  endtask

  task automatic restart_core_clock();
    core_run = 1'b1;
    @(posedge host_clk);
    #1.0;
    core_stop_req = 1'b0;
    for (int count = 0; count < 100 && core_stop_ack !== 1'b0; count++) begin
      @(posedge host_clk);
    end
    if (core_stop_ack !== 1'b0) begin
      fail("core_stop_ack did not fall after the core clock returned");
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    core_stop_req = 1'b0;
    core_run = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_run[p] = 1'b1;
      tx_run[p] = 1'b1;
      rx_rst_n[p] = 1'b0;
      tx_rst_n[p] = 1'b0;
      rx_abandon[p] = 1'b0;
    end
    #200.0;
    host_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b1;
      tx_rst_n[p] = 1'b1;
    end
    #50.0;
    core_rst_n = 1'b1;
    #2000.0;
  endtask

  // every station is learned from a broadcast frame of its own
  task automatic learn_stations();
    int hello [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      hello[p] = make_frame(p, BROADCAST, 64);
      send_later(p, hello[p]);
    end
    wait_quiet(2000.0, 100000.0);
    for (int p = 0; p < PORTS; p++) begin
      int expected [$];
      for (int source = 0; source < PORTS; source++) begin
        if (source != p) begin
          expected.push_back(hello[source]);
        end
      end
      expect_frames(p, expected);
    end
    clear_logs();
  endtask

  task automatic begin_case(input string name);
    $display("---- %s", name);
    case_errors = errors;
    splits = 0;
    clear_logs();
    power_on();
    learn_stations();
  endtask

  task automatic end_case(input string name);
    if (errors == case_errors) begin
      $display("PASS %s (%0d capture splits)", name, splits);
      passed++;
    end else begin
      $display("FAIL %s (%0d capture splits)", name, splits);
      failed++;
    end
  endtask

  // cases
  // the reset of receive port 2 falls shortly before the core edge at which
  // the queue manager grants the first cell of its frame
  task automatic test_receive_reset_at_grant(input realtime offset);
    string name;
    int first;
    int other [$];
    int later [$];
    bit found;
    name = $sformatf("receive_reset_at_grant_%0dps", int'(offset * 1000.0));
    begin_case(name);

    for (int k = 0; k < 3; k++) begin
      other.push_back(make_frame(0, station(1), 300));
    end
    for (int k = 0; k < 3; k++) begin
      send_later(0, other[k]);
    end

    first = make_frame(2, station(4), 100);
    send_later(2, first);
    found = 1'b0;
    for (int count = 0; count < 4000 && !found; count++) begin
      @(posedge core_clk);
      #1.0;
      found = dut.u_queue_manager.alloc_grant && dut.u_queue_manager.alloc_pick[2] && dut.rxq_alloc_first[2];
    end
    if (!found) begin
      fail("receive port 2 never asked for its first cell");
    end

    // two receive clocks of reset, from the pin
    #(CORE_PERIOD - 1.0 - offset);
    rx_rst_n[2] = 1'b0;
    rx_abandon[2] = 1'b1;
    #(2.0 * PORT_PERIOD);
    rx_rst_n[2] = 1'b1;
    while (rx_busy(2)) begin
      @(negedge rx_clk[2]);
    end
    rx_abandon[2] = 1'b0;
    wait_cycles(300);

    for (int k = 0; k < 3; k++) begin
      later.push_back(make_frame(2, station(4), 100));
      send(2, later[k]);
    end
    wait_quiet(3000.0, 200000.0);
    expect_frames(4, later);
    expect_frames(1, other);
    check_buffer();
    end_case(name);
  endtask

  // the reset of transmit port 3 falls shortly before the core edge at which
  // its read of a stored frame meets a write of receive port 1 in one SRAM
  task automatic test_transmit_reset_at_read(input realtime offset);
    string name;
    int stored;
    int streamed;
    int later;
    int bank;
    bit found;
    realtime reset_time;
    name = $sformatf("transmit_reset_at_read_%0dps", int'(offset * 1000.0));
    begin_case(name);

    // port 3 reads the stored frame while port 1's frame for port 5 is written
    stored = make_frame(0, station(3), 800);
    streamed = make_frame(1, station(5), 800);
    send(0, stored);
    send_later(1, streamed);

    found = 1'b0;
    for (int count = 0; count < 20000 && !found; count++) begin
      @(posedge core_clk);
      #1.0;
      bank = int'(dut.txq_read_index[12 +: 2]);
      found = dut.txq_read_req[3] && !dut.txq_read_grant[3] && dut.rxq_write_req[1] && !dut.rxq_write_grant[1]
              && (int'(dut.rxq_write_index[4 +: 2]) == bank);
      for (int p = 0; p < PORTS; p++) begin
        if (p != 3 && dut.txq_read_req[p] && !dut.txq_read_grant[p] && (int'(dut.txq_read_index[p * 4 +: 2]) == bank)) begin
          found = 1'b0;
        end
        if (p != 1 && dut.rxq_write_req[p] && !dut.rxq_write_grant[p] && (int'(dut.rxq_write_index[p * 4 +: 2]) == bank)) begin
          found = 1'b0;
        end
      end
    end
    if (!found) begin
      fail("no read of port 3 met a write of port 1 in one SRAM");
    end

    #(CORE_PERIOD - 1.0 - offset);
    reset_time = $realtime;
    tx_rst_n[3] = 1'b0;
    #(2.0 * PORT_PERIOD);
    tx_rst_n[3] = 1'b1;
    wait_quiet(3000.0, 200000.0);
    wait_cycles(300);

    later = make_frame(0, station(3), 100);
    send(0, later);
    wait_quiet(3000.0, 200000.0);
    expect_frames(5, '{streamed});
    expect_frames(3, '{later}, reset_time);
    for (int p = 0; p < 3; p++) begin
      expect_frames(p, '{});
    end
    expect_frames(4, '{});
    check_buffer();
    end_case(name);
  endtask

  // let a frame that starts on a transmit wire up to the fourth transmit edge
  // after core_rst_n falls end cut short. The core reset clears the port side
  // of the FIFO only at the second or third edge, so mii_tx can still take a
  // first word before that and starts its preamble two clocks later.
  function automatic void core_reset_window(output realtime cut_until [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      cut_until[p] = $realtime + lead(tx_edge[p], PORT_PERIOD) + 4.0 * PORT_PERIOD;
    end
  endfunction

  // core_rst_n falls shortly before the receive edge at which mii_rx of port
  // 2 writes the first word of a frame into its FIFO
  task automatic test_core_reset_at_receive_write(input realtime offset);
    string name;
    int cut;
    int other;
    bit found;
    realtime reset_time;
    realtime release_time;
    realtime cut_until [PORTS];
    name = $sformatf("core_reset_at_receive_write_%0dps", int'(offset * 1000.0));
    begin_case(name);

    other = make_frame(0, station(1), 200);
    send_later(0, other);
    cut = make_frame(2, station(4), 200);
    send_later(2, cut);
    found = 1'b0;
    for (int count = 0; count < 400 && !found; count++) begin
      @(posedge rx_clk[2]);
      #1.0;
      found = dut.g_port[2].u_mii_rx.word_write && dut.g_port[2].u_mii_rx.fifo_write
              && !dut.g_port[2].u_mii_rx.frame_started;
    end
    if (!found) begin
      fail("mii_rx of port 2 never wrote a first word");
    end

    // four host cycles, the shortest core reset
    #(PORT_PERIOD - 1.0 - offset);
    reset_time = $realtime;
    core_rst_n = 1'b0;
    core_reset_window(cut_until);
    #80.0;
    core_rst_n = 1'b1;
    release_time = $realtime;
    check_core_reset(name, reset_time, release_time, cut_until);
    end_case(name);
  endtask

  // core_rst_n falls shortly before the transmit edge at which mii_tx of
  // port 3 takes the first word of a frame from its FIFO
  task automatic test_core_reset_at_transmit_load(input realtime offset);
    string name;
    int frame;
    bit found;
    realtime reset_time;
    realtime release_time;
    realtime cut_until [PORTS];
    name = $sformatf("core_reset_at_transmit_load_%0dps", int'(offset * 1000.0));
    begin_case(name);

    frame = make_frame(0, station(3), 200);
    send_later(0, frame);
    found = 1'b0;
    for (int count = 0; count < 2000 && !found; count++) begin
      @(posedge tx_clk[3]);
      #1.0;
      found = dut.g_port[3].u_mii_tx.state == 3'd0 && dut.g_port[3].u_mii_tx.load_word;
    end
    if (!found) begin
      fail("mii_tx of port 3 never took a first word");
    end

    #(PORT_PERIOD - 1.0 - offset);
    reset_time = $realtime;
    core_rst_n = 1'b0;
    core_reset_window(cut_until);
    #80.0;
    core_rst_n = 1'b1;
    release_time = $realtime;
    check_core_reset(name, reset_time, release_time, cut_until);
    end_case(name);
  endtask

  // a receive or transmit port reset pulses while the core clock is stopped,
  // with both FIFOs of the port away from pointer zero. Frames that arrive
  // during the stop are dropped at the MII.
  task automatic test_port_reset_in_core_stop(input bit transmit, input int clocks);
    string name;
    string side;
    int port;
    int into;
    int from;
    int dropped;
    side = "receive";
    port = 2;
    if (transmit) begin
      side = "transmit";
      port = 3;
    end
    into = (port + 2) % PORTS;
    from = (port + 4) % PORTS;
    name = $sformatf("%s_reset_in_core_stop_%0dns", side, int'(clocks * PORT_PERIOD));
    begin_case(name);

    // odd word counts
    plan(port, into, 65);
    plan(port, into, 129);
    plan(port, into, 65);
    plan(from, port, 97);
    plan(from, port, 129);
    plan(from, port, 65);
    plan(from, port, 97);
    plan(from, port, 65);
    check_planned();
    if (rx_write_pointer[port] == 4'd0 || rx_read_pointer[port] == 4'd0
        || tx_write_pointer[port] == 4'd0 || tx_read_pointer[port] == 4'd0) begin
      fail($sformatf("the FIFOs of port %0d are at pointer zero before the stop", port));
    end

    stop_core_clock();
    #500.0;
    // the hold check starts after the falling edge, which the watchers
    // would otherwise sample in the same time step
    if (transmit) begin
      @(negedge tx_clk[port]);
      tx_rst_n[port] = 1'b0;
      #1.0;
      hold_tx[port] = 1'b1;
      #(clocks * PORT_PERIOD - 1.0);
      tx_rst_n[port] = 1'b1;
    end else begin
      @(negedge rx_clk[port]);
      rx_rst_n[port] = 1'b0;
      #1.0;
      hold_rx[port] = 1'b1;
      #(clocks * PORT_PERIOD - 1.0);
      rx_rst_n[port] = 1'b1;
    end
    #1000.0;
    dropped = make_frame(port, station(into), 100);
    send(port, dropped);
    #2000.0;
    hold_rx[port] = 1'b0;
    hold_tx[port] = 1'b0;

    restart_core_clock();
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      plan(p, (p + 1) % PORTS, 100);
    end
    plan(port, into, 65);
    plan(from, port, 65);
    check_planned();
    check_buffer();
    end_case(name);
  endtask

  // as above, but the port's clocks are stopped too while the reset pulses,
  // and they return some microseconds before the core clock. The flops of
  // the port side then see the end of the reset with no edge during it.
  task automatic test_port_reset_in_port_and_core_stop(input bit transmit);
    string name;
    string side;
    int port;
    int into;
    int from;
    int dropped;
    side = "receive";
    port = 2;
    if (transmit) begin
      side = "transmit";
      port = 3;
    end
    into = (port + 2) % PORTS;
    from = (port + 4) % PORTS;
    name = $sformatf("%s_reset_in_port_and_core_stop", side);
    begin_case(name);

    // odd word counts
    plan(port, into, 65);
    plan(port, into, 129);
    plan(port, into, 65);
    plan(from, port, 97);
    plan(from, port, 129);
    plan(from, port, 65);
    plan(from, port, 97);
    plan(from, port, 65);
    check_planned();
    if (rx_write_pointer[port] == 4'd0 || rx_read_pointer[port] == 4'd0
        || tx_write_pointer[port] == 4'd0 || tx_read_pointer[port] == 4'd0) begin
      fail($sformatf("the FIFOs of port %0d are at pointer zero before the stop", port));
    end

    stop_core_clock();
    #500.0;
    rx_run[port] = 1'b0;
    tx_run[port] = 1'b0;
    #500.0;

    // reset pulse with every clock of the crossing stopped
    if (transmit) begin
      tx_rst_n[port] = 1'b0;
      hold_tx[port] = 1'b1;
      #(8.0 * PORT_PERIOD);
      tx_rst_n[port] = 1'b1;
    end else begin
      rx_rst_n[port] = 1'b0;
      hold_rx[port] = 1'b1;
      #(8.0 * PORT_PERIOD);
      rx_rst_n[port] = 1'b1;
    end
    #500.0;

    // port clocks back, core clock still stopped
    rx_run[port] = 1'b1;
    tx_run[port] = 1'b1;
    #1000.0;
    dropped = make_frame(port, station(into), 100);
    send(port, dropped);
    #2000.0;
    hold_rx[port] = 1'b0;
    hold_tx[port] = 1'b0;

    restart_core_clock();
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      plan(p, (p + 1) % PORTS, 100);
    end
    plan(port, into, 65);
    plan(from, port, 65);
    check_planned();
    check_buffer();
    end_case(name);
  endtask

  // ports after a core reset
  task automatic check_core_reset(input string name, input realtime reset_time, input realtime release_time,
                                  input realtime cut_until [PORTS]);
    int after [PORTS];
    wait_quiet(3000.0, 200000.0);
    for (int p = 0; p < PORTS; p++) begin
      for (int entry = 0; entry < log_count[p]; entry++) begin
        if (log_start[p][entry] >= reset_time && log_start[p][entry] < release_time) begin
          fail($sformatf("port %0d started a frame while the core was in reset: %s", p, describe(p, entry)));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_frames(p, '{}, cut_until[p]);
    end
    clear_logs();

    // the FDB was lost with the reset, so each frame is flooded
    for (int p = 0; p < PORTS; p++) begin
      after[p] = make_frame(p, station((p + 1) % PORTS), 100);
      send_later(p, after[p]);
    end
    wait_quiet(3000.0, 200000.0);
    for (int p = 0; p < PORTS; p++) begin
      int expected [$];
      for (int source = 0; source < PORTS; source++) begin
        if (source != p) begin
          expected.push_back(after[source]);
        end
      end
      expect_frames(p, expected);
    end
    check_buffer();
  endtask

  // stop a clock of port 1 just after the edge that set its alive flop, and
  // wait until PORT_STATUS shows that direction down
  task automatic stop_port_1_with_alive_flop_high(input bit transmit);
    string side;
    int status_bit;
    bit flop;
    logic [31:0] value;
    side = transmit ? "transmit" : "receive";
    status_bit = transmit ? 9 : 1;

    flop = 1'b0;
    for (int count = 0; count < 4 && !flop; count++) begin
      if (transmit) begin
        @(posedge tx_clk[1]);
        #1.0;
        flop = dut.g_port[1].u_mii_tx.alive_toggle;
      end else begin
        @(posedge rx_clk[1]);
        #1.0;
        flop = dut.g_port[1].u_mii_rx.alive_toggle;
      end
    end
    if (transmit) begin
      tx_run[1] = 1'b0;
    end else begin
      rx_run[1] = 1'b0;
    end
    #(2.0 * PORT_PERIOD);
    flop = transmit ? dut.g_port[1].u_mii_tx.alive_toggle : dut.g_port[1].u_mii_rx.alive_toggle;
    if (!flop) begin
      fail($sformatf("the alive flop of %s port 1 is 0 with its clock stopped", side));
    end

    value = 32'hffffffff;
    for (int count = 0; count < 20 && value[status_bit]; count++) begin
      register_read(16'h0100, value);
    end
    if (value[status_bit]) begin
      fail($sformatf("%s port 1 still reads as up with its clock stopped (PORT_STATUS 0x%04h)", side, value[15:0]));
    end
  endtask

  // a core reset while a port clock is stopped with its alive flop at 1. The
  // port must stay down from the release on, in the first PORT_STATUS read
  // allowed after the reset too.
  task automatic test_stopped_port_stays_down_after_core_reset(input bit transmit);
    string name;
    string side;
    int status_bit;
    bit up;
    bit alive;
    int first_up;
    int up_cycles;
    int alive_cycles;
    logic [31:0] value;
    realtime release_time;
    realtime answer_time;
    side = transmit ? "transmit" : "receive";
    status_bit = transmit ? 9 : 1;
    name = $sformatf("stopped_%s_port_stays_down_after_core_reset", side);
    begin_case(name);

    stop_port_1_with_alive_flop_high(transmit);

    core_rst_n = 1'b0;
    #80.0;
    core_rst_n = 1'b1;
    release_time = $realtime;

    first_up = 0;
    up_cycles = 0;
    alive_cycles = 0;
    fork
      begin
        for (int cycle = 1; cycle <= 40; cycle++) begin
          @(posedge core_clk);
          #1.0;
          up = transmit ? dut.tx_up[1] : dut.rx_up[1];
          alive = transmit ? dut.g_tx_port[1].u_tx_port.alive : dut.g_rx_port[1].u_rx_port.alive;
          if (up && first_up == 0) begin
            first_up = cycle;
          end
          up_cycles += int'(up);
          alive_cycles += int'(alive);
        end
      end

      // STATUS is read back to back until bit 2 clears, and PORT_STATUS is
      // presented in the cycle after that answer, because a core access
      // taken while the host still sees the core in reset gets reg_err
      begin
        @(posedge host_clk);
        #1.0;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 16'h0004;
        for (int count = 0; count < 100 && !(reg_ack === 1'b1 && reg_rdata[2] === 1'b0); count++) begin
          @(posedge host_clk);
          #1.0;
        end
        if (reg_ack !== 1'b1 || reg_rdata[2] !== 1'b0) begin
          fail("STATUS bit 2 did not clear within 100 host cycles of the core reset");
        end
        reg_addr = 16'h0100;
        for (int count = 0; count < 400 && reg_ack !== 1'b0; count++) begin
          @(posedge host_clk);
          #1.0;
        end
        for (int count = 0; count < 400 && reg_ack !== 1'b1; count++) begin
          @(posedge host_clk);
          #1.0;
        end
        value = reg_rdata;
        answer_time = $realtime;
        if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
          fail("the first PORT_STATUS read after the core reset was not answered without reg_err");
          value = 32'd0;
        end
        reg_req = 1'b0;
        @(posedge host_clk);
        #1.0;
      end
    join

    if (up_cycles > 0) begin
      fail($sformatf("%s port 1 was up in %0d of the 40 core cycles after the core reset, from cycle %0d", side,
                     up_cycles, first_up));
    end
    if (alive_cycles > 0 && up_cycles == 0) begin
      $display("NOTE at %0.1f ns: the clock detector of %s port 1 was up for %0d core cycles after the core reset",
               $realtime, side, alive_cycles);
    end
    if (value[status_bit]) begin
      fail($sformatf("PORT_STATUS read 0x%04h, answered %0.1f ns after the core reset, shows %s port 1 up", value[15:0],
                     answer_time - release_time, side));
    end
    end_case(name);
  endtask

  // a reset pulse on mii1_rx_rst_n or mii1_tx_rst_n while that clock of
  // port 1 is stopped with its alive flop at 1. The reset clears the flop
  // without a clock edge, and that change is no clock seen: the port and its
  // clock detector must stay down through the pulse and for 40 core cycles
  // after it, and the port must come up once its clock returns.
  task automatic test_stopped_port_stays_down_after_port_reset(input bit transmit, input realtime width);
    string name;
    string side;
    int status_bit;
    bit window_open;
    bit up;
    bit alive;
    int cycles;
    int up_cycles;
    int alive_cycles;
    int reads;
    int up_reads;
    int back_cycles;
    logic [31:0] value;
    realtime pulse_end;
    realtime first_up;
    realtime first_up_read;
    side = transmit ? "transmit" : "receive";
    status_bit = transmit ? 9 : 1;
    name = $sformatf("stopped_%s_port_stays_down_after_port_reset_%0dns", side, int'(width));
    begin_case(name);

    stop_port_1_with_alive_flop_high(transmit);
    if (transmit ? dut.tx_up[1] : dut.rx_up[1]) begin
      fail($sformatf("%s port 1 is up before the reset pulse", side));
    end

    @(posedge host_clk);
    #1.0;
    window_open = 1'b1;
    pulse_end = 0.0;
    cycles = 0;
    up_cycles = 0;
    alive_cycles = 0;
    reads = 0;
    up_reads = 0;
    fork
      begin
        if (transmit) begin
          tx_rst_n[1] = 1'b0;
          #(width);
          tx_rst_n[1] = 1'b1;
        end else begin
          rx_rst_n[1] = 1'b0;
          #(width);
          rx_rst_n[1] = 1'b1;
        end
        pulse_end = $realtime;
        repeat (40) @(posedge core_clk);
        window_open = 1'b0;
      end

      begin
        while (window_open) begin
          @(posedge core_clk);
          #1.0;
          cycles++;
          up = transmit ? dut.tx_up[1] : dut.rx_up[1];
          alive = transmit ? dut.g_tx_port[1].u_tx_port.alive : dut.g_rx_port[1].u_rx_port.alive;
          if (up && up_cycles == 0) begin
            first_up = $realtime;
          end
          up_cycles += int'(up);
          alive_cycles += int'(alive);
        end
      end

      begin
        while (window_open) begin
          register_read(16'h0100, value);
          reads++;
          if (value[status_bit] && up_reads == 0) begin
            first_up_read = $realtime;
          end
          up_reads += int'(value[status_bit]);
        end
      end
    join

    if (transmit ? dut.g_port[1].u_mii_tx.alive_toggle : dut.g_port[1].u_mii_rx.alive_toggle) begin
      fail($sformatf("the alive flop of %s port 1 is still 1 after the reset pulse", side));
    end
    if (up_cycles > 0) begin
      fail($sformatf("%s port 1 was up in %0d of %0d core cycles, first %0.1f ns after the reset pulse ended",
                     side, up_cycles, cycles, first_up - pulse_end));
    end
    if (alive_cycles > 0) begin
      fail($sformatf("the clock detector of %s port 1 was up in %0d of %0d core cycles after the reset pulse",
                     side, alive_cycles, cycles));
    end
    if (up_reads > 0) begin
      fail($sformatf("%0d of %0d PORT_STATUS reads show %s port 1 up, the first answered %0.1f ns after the pulse ended",
                     up_reads, reads, side, first_up_read - pulse_end));
    end

    // the clock returns: the port comes up and relays again
    if (transmit) begin
      tx_run[1] = 1'b1;
    end else begin
      rx_run[1] = 1'b1;
    end
    back_cycles = 0;
    up = 1'b0;
    while (!up && back_cycles < 300) begin
      @(posedge core_clk);
      #1.0;
      back_cycles++;
      up = transmit ? dut.tx_up[1] : dut.rx_up[1];
    end
    if (!up) begin
      fail($sformatf("%s port 1 is not up 300 core cycles after its clock returned", side));
    end
    wait_cycles(300);
    plan(1, 3, 65);
    plan(4, 1, 65);
    check_planned();
    check_buffer();
    end_case(name);
  endtask

  initial begin
    test_receive_reset_at_grant(0.3);
    test_receive_reset_at_grant(0.8);
    test_transmit_reset_at_read(0.3);
    test_transmit_reset_at_read(0.8);
    test_core_reset_at_receive_write(0.3);
    test_core_reset_at_transmit_load(0.3);
    test_port_reset_in_core_stop(1'b0, 1);
    test_port_reset_in_core_stop(1'b0, 8);
    test_port_reset_in_core_stop(1'b1, 1);
    test_port_reset_in_core_stop(1'b1, 8);
    test_port_reset_in_port_and_core_stop(1'b0);
    test_port_reset_in_port_and_core_stop(1'b1);
    test_stopped_port_stays_down_after_core_reset(1'b0);
    test_stopped_port_stays_down_after_core_reset(1'b1);
    test_stopped_port_stays_down_after_port_reset(1'b0, 40.0);
    test_stopped_port_stays_down_after_port_reset(1'b0, 200.0);
    test_stopped_port_stays_down_after_port_reset(1'b1, 40.0);
    test_stopped_port_stays_down_after_port_reset(1'b1, 200.0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(5000000.0);
    $display("ERROR: simulation time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
