`timescale 1ns / 1ps

module tb_control;

  // clocks: host 20 ns, core about 12 ns with a drifting phase
  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_clock_run = 1'b1;
  real  core_half_period = 6.0065;

  always #10 host_clk = ~host_clk;

  initial begin
    #3.3;
    forever begin
      if (core_clock_run) begin
        core_clk = ~core_clk;
      end
      #(core_half_period);
    end
  end

  // resets
  logic host_rst_pin = 1'b1;
  logic core_rst_pin = 1'b1;
  logic host_rst_n;
  logic core_rst_n;

  reset_sync u_host_reset (
    .clk       (host_clk),
    .arst_n    (host_rst_pin),
    .test_mode (1'b0),
    .rst_n     (host_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        core_stop_req = 1'b0;
  logic        core_stop_ack;
  logic        stop_req_pass;
  logic        stop_core;
  logic        core_idle = 1'b1;
  logic        hc_req;
  logic        hc_write;
  logic [15:0] hc_addr;
  logic [31:0] hc_wdata;
  logic        ch_ack;
  logic        ch_err;
  logic [31:0] ch_rdata;
  logic        hc_write_seen;
  logic [15:0] hc_addr_seen;
  logic [31:0] hc_wdata_seen;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_req_hs;
  logic        cfg_req_qm;
  logic        cfg_req_ts;
  logic        cfg_ack_hs;
  logic        cfg_ack_qm;
  logic        cfg_ack_ts;
  logic        cfg_err_hs;
  logic        cfg_err_qm;
  logic        cfg_err_ts;
  logic [31:0] cfg_rdata_hs;
  logic [31:0] cfg_rdata_qm;
  logic [31:0] cfg_rdata_ts;
  logic [5:0]  ev_rx_good = '0;
  logic [5:0]  ev_rx_bad = '0;
  logic [5:0]  ev_tx_frame = '0;
  logic [5:0]  ev_tx_abort = '0;
  logic [5:0]  ev_drop_filter = '0;
  logic [5:0]  ev_drop_buffer = '0;
  logic [5:0]  rx_up = 6'b101010;
  logic [5:0]  tx_up = 6'b010111;
  int          misrouted_hs;
  int          misrouted_qm;
  int          misrouted_ts;
  int          writes_hs;
  int          writes_qm;
  int          writes_ts;

  reg_port u_reg_port (
    .clk           (host_clk),
    .rst_n         (host_rst_n),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .core_stop_req (core_stop_req),
    .core_stop_ack (core_stop_ack),
    .stop_req_pass (stop_req_pass),
    .core_rst_n    (core_rst_pin),
    .hc_req        (hc_req),
    .hc_write      (hc_write),
    .hc_addr       (hc_addr),
    .hc_wdata      (hc_wdata),
    .ch_ack        (ch_ack),
    .ch_err        (ch_err),
    .ch_rdata      (ch_rdata)
  );

  clock_stop u_clock_stop (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .stop_req      (stop_req_pass),
    .core_stop_ack (core_stop_ack),
    .stop_core     (stop_core),
    .core_idle     (core_idle)
  );

  // crossing wires with skew
  // every one of the 49 bits reaches csr with its own delay of 0.02 to 2.42 ns,
  // so that a change at any time other than a launch can be sampled as a
  // mix of old and new bits, as it would be on the die
  logic [48:0] crossing_bits;
  logic [48:0] crossing_seen;

  assign crossing_bits = {hc_write, hc_addr, hc_wdata};
  assign {hc_write_seen, hc_addr_seen, hc_wdata_seen} = crossing_seen;

  for (genvar b = 0; b < 49; b++) begin : g_crossing_skew
    localparam realtime DELAY = 0.02 + ((b * 19) % 49) * 0.05;

    initial begin
      crossing_seen[b] = 1'b0;
    end

    always @(crossing_bits[b]) begin
      crossing_seen[b] <= #(DELAY) crossing_bits[b];
    end
  end

  csr u_csr (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .hc_req         (hc_req),
    .hc_write       (hc_write_seen),
    .hc_addr        (hc_addr_seen),
    .hc_wdata       (hc_wdata_seen),
    .ch_ack         (ch_ack),
    .ch_err         (ch_err),
    .ch_rdata       (ch_rdata),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_req_hs     (cfg_req_hs),
    .cfg_req_qm     (cfg_req_qm),
    .cfg_req_ts     (cfg_req_ts),
    .cfg_ack_hs     (cfg_ack_hs),
    .cfg_ack_qm     (cfg_ack_qm),
    .cfg_ack_ts     (cfg_ack_ts),
    .cfg_err_hs     (cfg_err_hs),
    .cfg_err_qm     (cfg_err_qm),
    .cfg_err_ts     (cfg_err_ts),
    .cfg_rdata_hs   (cfg_rdata_hs),
    .cfg_rdata_qm   (cfg_rdata_qm),
    .cfg_rdata_ts   (cfg_rdata_ts),
    .ev_rx_good     (ev_rx_good),
    .ev_rx_bad      (ev_rx_bad),
    .ev_tx_frame    (ev_tx_frame),
    .ev_tx_abort    (ev_tx_abort),
    .ev_drop_filter (ev_drop_filter),
    .ev_drop_buffer (ev_drop_buffer),
    .rx_up          (rx_up),
    .tx_up          (tx_up)
  );

  standin_unit #(.FIRST_WINDOW(4'h1), .LAST_WINDOW(4'h3)) u_header_stage (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_req     (cfg_req_hs),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_ack     (cfg_ack_hs),
    .cfg_err     (cfg_err_hs),
    .cfg_rdata   (cfg_rdata_hs),
    .misrouted   (misrouted_hs),
    .writes_done (writes_hs)
  );

  standin_unit #(.FIRST_WINDOW(4'h4), .LAST_WINDOW(4'h4)) u_queue_manager (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_req     (cfg_req_qm),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_ack     (cfg_ack_qm),
    .cfg_err     (cfg_err_qm),
    .cfg_rdata   (cfg_rdata_qm),
    .misrouted   (misrouted_qm),
    .writes_done (writes_qm)
  );

  standin_unit #(.FIRST_WINDOW(4'h5), .LAST_WINDOW(4'h5)) u_tx_select (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_req     (cfg_req_ts),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_ack     (cfg_ack_ts),
    .cfg_err     (cfg_err_ts),
    .cfg_rdata   (cfg_rdata_ts),
    .misrouted   (misrouted_ts),
    .writes_done (writes_ts)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) begin
      $display("FAIL %0t %s", $time, text);
    end
  endtask

  // expected contents of the stand-in units
  logic [31:0] expected [3][64];

  function automatic int unit_of(input logic [15:0] addr);
    if (addr[15:12] == 4'h4) begin
      return 1;
    end
    if (addr[15:12] == 4'h5) begin
      return 2;
    end
    return 0;
  endfunction

  // host accesses, held until reg_ack
  int ack_cycles;

  task automatic host_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic err);
    int guard;
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    guard = 0;
    do begin
      @(posedge host_clk);
      guard++;
    end while (!reg_ack && guard < 2000);
    ack_cycles = guard;
    if (guard >= 2000) begin
      fail($sformatf("no reg_ack for %h", addr));
    end
    rdata = reg_rdata;
    err = reg_err;
    #1;
    reg_req = 1'b0;
    @(posedge host_clk);
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expect_data, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    host_access(1'b0, addr, 32'd0, rdata, err);
    checks++;
    if (err !== expect_err || (!expect_err && rdata !== expect_data)) begin
      fail($sformatf("read %h: %h err %b, expected %h err %b", addr, rdata, err, expect_data, expect_err));
    end
  endtask

  task automatic check_write(input logic [15:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    host_access(1'b1, addr, wdata, rdata, err);
    checks++;
    if (err !== expect_err) begin
      fail($sformatf("write %h: err %b, expected %b", addr, err, expect_err));
    end
    if (!expect_err && addr >= 16'h1000 && addr < 16'h6000) begin
      expected[unit_of(addr)][addr[7:2]] = wdata;
    end
  endtask

  task automatic unit_read(input logic [15:0] addr);
    check_read(addr, expected[unit_of(addr)][addr[7:2]], 1'b0);
  endtask

  // event counters modelled in the core domain; a read returns the count
  // before the increment of its read cycle, which is the gather state (6)
  // that follows the decode
  int          event_count [36];
  logic [31:0] decode_count [36];
  logic [35:0] event_vector;

  assign event_vector = {ev_drop_buffer, ev_drop_filter, ev_tx_abort, ev_tx_frame, ev_rx_bad, ev_rx_good};

  always @(posedge core_clk) begin
    if (u_csr.state == 3'd6) begin
      for (int index = 0; index < 36; index++) begin
        decode_count[index] = 32'(event_count[index]);
      end
    end
    if (core_rst_n) begin
      for (int index = 0; index < 36; index++) begin
        if (event_vector[index]) begin
          event_count[index]++;
        end
      end
    end else begin
      for (int index = 0; index < 36; index++) begin
        event_count[index] = 0;
      end
    end
  end

  // protocol monitors
  logic reg_ack_before = 1'b0;
  int   core_requests_launched = 0;
  logic hc_req_before = 1'b0;

  always @(posedge host_clk) begin
    reg_ack_before <= reg_ack;
    hc_req_before <= hc_req;
    if (hc_req && !hc_req_before) begin
      core_requests_launched++;
    end
    if (reg_ack && !reg_req) begin
      fail("reg_ack without a request");
    end
    if (reg_ack && reg_ack_before) begin
      fail("reg_ack for two cycles");
    end
    if (stop_req_pass && (hc_req || u_reg_port.ch_ack_sync)) begin
      fail("stop passed with a core access outstanding");
    end
    if (!host_rst_n && (reg_ack || hc_req)) begin
      fail("host half active in reset");
    end
  end

  always @(posedge core_clk) begin
    if (!core_clock_run) begin
      fail("core clock edge while stopped");
    end
  end

  // unit accesses during the host reset sweep must be the write as sent
  logic        sweep_active = 1'b0;
  logic [15:0] sweep_addr;
  logic [31:0] sweep_wdata;
  logic [2:0]  unit_requests_before = '0;

  always @(posedge core_clk) begin
    unit_requests_before <= {cfg_req_ts, cfg_req_qm, cfg_req_hs};
    if (sweep_active && ({cfg_req_ts, cfg_req_qm, cfg_req_hs} & ~unit_requests_before) != 3'd0) begin
      if (!cfg_write || cfg_addr !== sweep_addr || cfg_wdata !== sweep_wdata) begin
        fail($sformatf("unit access write %b at %h data %h, host sent a write at %h data %h", cfg_write, cfg_addr, cfg_wdata, sweep_addr, sweep_wdata));
      end
    end
  end

  function automatic logic [31:0] unit_word(input int unit, input int index);
    if (unit == 0) begin
      return u_header_stage.memory[index];
    end
    if (unit == 1) begin
      return u_queue_manager.memory[index];
    end
    return u_tx_select.memory[index];
  endfunction

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] rdata;
    logic err;
    int guard;
    guard = 0;
    do begin
      host_access(1'b0, 16'h0004, 32'd0, rdata, err);
      guard++;
    end while (rdata[bit_index] !== value && guard < 500);
    if (guard >= 500) begin
      fail($sformatf("status bit %0d never became %b", bit_index, value));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    logic err;
    int launched;
    int writes_before;
    int carried;
    int cut_writes;
    realtime lead;

    for (int unit = 0; unit < 3; unit++) begin
      for (int index = 0; index < 64; index++) begin
        expected[unit][index] = 32'(index) * 32'h0101_0101 ^ {unit == 0 ? 4'h1 : unit == 1 ? 4'h4 : 4'h5, 28'h0};
      end
    end
    for (int index = 0; index < 36; index++) begin
      event_count[index] = 0;
    end

    #2;
    host_rst_pin = 1'b0;
    core_rst_pin = 1'b0;
    #100;
    host_rst_pin = 1'b1;
    #37;
    core_rst_pin = 1'b1;
    @(posedge host_clk);
    while (!host_rst_n) begin
      @(posedge host_clk);
    end

    // host registers, usable in the first cycle after the host reset
    check_read(16'h0000, 32'h4754_5357, 1'b0);
    check_read(16'h0008, 32'd0, 1'b0);
    check_write(16'h0008, 32'hcafe_f00d, 1'b0);
    check_read(16'h0008, 32'hcafe_f00d, 1'b0);
    check_write(16'h0000, 32'd1, 1'b1);
    check_write(16'h0004, 32'd1, 1'b1);
    check_read(16'h000c, 32'd0, 1'b1);
    check_read(16'h00fc, 32'd0, 1'b1);
    check_read(16'h0002, 32'd0, 1'b1);
    check_read(16'h4001, 32'd0, 1'b1);
    check_write(16'h5006, 32'd1, 1'b1);
    wait_status(2, 1'b0);
    check_read(16'h0004, 32'd0, 1'b0);

    // status and counters in the core window
    check_read(16'h0100, {18'd0, tx_up, 2'd0, rx_up}, 1'b0);
    check_write(16'h0100, 32'd0, 1'b1);
    check_read(16'h0104, 32'd0, 1'b1);
    check_read(16'h0218, 32'd0, 1'b1);
    check_read(16'h02c0, 32'd0, 1'b1);
    check_read(16'h0f00, 32'd0, 1'b1);
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(posedge core_clk);
      #1;
      {ev_drop_buffer, ev_drop_filter, ev_tx_abort, ev_tx_frame, ev_rx_bad, ev_rx_good} = {$urandom, $urandom} & {$urandom, $urandom};
    end
    @(posedge core_clk);
    #1;
    {ev_drop_buffer, ev_drop_filter, ev_tx_abort, ev_tx_frame, ev_rx_bad, ev_rx_good} = '0;
    @(posedge host_clk);
    for (int event_index = 0; event_index < 6; event_index++) begin
      for (int port = 0; port < 6; port++) begin
        check_read(16'h0200 + 16'(event_index * 32 + port * 4), 32'(event_count[event_index * 6 + port]), 1'b0);
      end
    end
    check_write(16'h0200, 32'd0, 1'b1);

    // counter read against an increment in every cycle
    fork
      begin
        for (int cycle = 0; cycle < 3000; cycle++) begin
          @(posedge core_clk);
          #1;
          ev_rx_good[0] = 1'b1;
          ev_tx_abort[5] = cycle[0];
        end
        @(posedge core_clk);
        #1;
        ev_rx_good[0] = 1'b0;
        ev_tx_abort[5] = 1'b0;
      end
      begin
        for (int read = 0; read < 20; read++) begin
          host_access(1'b0, 16'h0200, 32'd0, rdata, err);
          checks++;
          if (err || rdata !== decode_count[0]) begin
            fail($sformatf("counter read %0d during increments, expected %0d", rdata, decode_count[0]));
          end
          host_access(1'b0, 16'h0274, 32'd0, rdata, err);
          checks++;
          if (err || rdata !== decode_count[3 * 6 + 5]) begin
            fail($sformatf("counter read %0d during increments, expected %0d", rdata, decode_count[23]));
          end
        end
      end
    join

    // every window through the stand-in units, latencies 1 to 57 cycles
    for (int window = 1; window <= 5; window++) begin
      for (int latency = 0; latency < 8; latency++) begin
        value = $urandom;
        check_write(16'(window * 4096) + 16'(latency * 256) + 16'(((window + latency) % 64) * 4), value, 1'b0);
      end
      for (int latency = 0; latency < 8; latency++) begin
        unit_read(16'(window * 4096) + 16'(latency * 256) + 16'(((window + latency) % 64) * 4));
      end
      check_read(16'(window * 4096) + 16'hff8, 32'd0, 1'b1);
      check_write(16'(window * 4096) + 16'hff8, 32'd1, 1'b1);
    end
    check_read(16'h6000, 32'd0, 1'b1);
    check_write(16'h8004, 32'd0, 1'b1);
    check_read(16'hfffc, 32'd0, 1'b1);

    // watchdog on a unit that never answers, then the unit is usable again
    check_read(16'h4ffc, 32'd0, 1'b1);
    checks++;
    if (ack_cycles < 30) begin
      fail($sformatf("watchdog answered after %0d host cycles", ack_cycles));
    end
    unit_read(16'h4010);
    check_read(16'h5ffc, 32'd0, 1'b1);
    unit_read(16'h5020);

    // a core access still waiting for the previous handshake to close when
    // core_stop_req rises is answered with reg_err
    fork
      check_write(16'h4000 + 16'h0028, 32'h7777_7777, 1'b1);
      begin
        @(posedge host_clk);
        #1;
        core_stop_req = 1'b1;
      end
    join
    #1;
    core_stop_req = 1'b0;
    wait_status(3, 1'b0);
    repeat (10) @(posedge host_clk);

    // access racing core_stop_req: a slow write accepted one cycle before
    // the request completes normally, and the stop waits for it
    core_idle = 1'b0;
    fork
      check_write(16'h4700 + 16'h0024, 32'h1234_5678, 1'b0);
      begin
        @(posedge host_clk);
        #1;
        core_stop_req = 1'b1;
      end
    join
    checks++;
    if (stop_core) begin
      fail("stop reached the core before the outstanding access ended");
    end
    wait_status(3, 1'b1);
    check_read(16'h0004, 32'h0000_0009, 1'b0);

    // core accesses answer reg_err from now on without crossing
    launched = core_requests_launched;
    check_read(16'h2004, 32'd0, 1'b1);
    check_write(16'h5004, 32'd0, 1'b1);
    check_read(16'h0100, 32'd0, 1'b1);
    checks++;
    if (core_requests_launched != launched) begin
      fail("core access crossed during the stop request");
    end

    // acknowledge only once the core is idle
    repeat (20) @(posedge host_clk);
    checks++;
    if (core_stop_ack) begin
      fail("stop acknowledged while the core was busy");
    end
    core_idle = 1'b1;
    wait_status(1, 1'b1);

    // core clock stopped after the acknowledge, then restarted
    @(posedge core_clk);
    #2.7;
    core_clock_run = 1'b0;
    repeat (100) @(posedge host_clk);
    check_read(16'h0000, 32'h4754_5357, 1'b0);
    check_read(16'h3008, 32'd0, 1'b1);
    check_read(16'h0004, 32'h0000_000b, 1'b0);
    #1;
    core_stop_req = 1'b0;
    repeat (7) @(posedge host_clk);
    #4.1;
    core_clock_run = 1'b1;
    check_read(16'h3008, 32'd0, 1'b1);
    wait_status(1, 1'b0);
    unit_read(16'h3008);
    unit_read(16'h4024);

    // a request and core_stop_req in the same cycle: the stop wins
    #1;
    core_stop_req = 1'b1;
    check_read(16'h1010, 32'd0, 1'b1);
    wait_status(1, 1'b1);
    #1;
    core_stop_req = 1'b0;
    wait_status(1, 1'b0);
    unit_read(16'h1010);

    // core reset in the middle of a slow write: reg_err, and the write is
    // never carried out
    writes_before = writes_qm;
    fork
      check_write(16'h4700 + 16'h0030, 32'hdead_beef, 1'b1);
      begin
        repeat (6) @(posedge host_clk);
        #3;
        core_rst_pin = 1'b0;
      end
    join
    checks++;
    if (hc_req) begin
      fail("host half not cleared by the core reset");
    end

    // accesses while the core is in reset
    check_read(16'h4030, 32'd0, 1'b1);
    check_read(16'h0100, 32'd0, 1'b1);
    check_read(16'h0004, 32'h0000_0004, 1'b0);
    repeat (10) @(posedge host_clk);
    #5;
    core_rst_pin = 1'b1;

    // first cycle after the core reset ends, then first cycle after the
    // host has seen it end
    @(posedge host_clk);
    check_read(16'h4030, 32'd0, 1'b1);
    wait_status(2, 1'b0);
    unit_read(16'h4030);
    checks++;
    if (writes_qm != writes_before) begin
      fail("write carried out across a core reset");
    end

    // a core reset pulse shorter than a host cycle is still seen
    #3;
    core_rst_pin = 1'b0;
    #4;
    core_rst_pin = 1'b1;
    wait_status(2, 1'b1);
    wait_status(2, 1'b0);
    unit_read(16'h5000);
    check_read(16'h0200, 32'd0, 1'b0);

    // host reset while a slow read is outstanding: no answer in reset, and
    // the read in the first cycle after it returns its own data
    fork
      begin
        #1;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 16'h2700 + 16'h0008;
        repeat (8) @(posedge host_clk);
        #2;
        host_rst_pin = 1'b0;
        repeat (3) @(posedge host_clk);
        #1;
        reg_req = 1'b0;
        #2;
        host_rst_pin = 1'b1;
      end
    join
    while (!host_rst_n) begin
      @(posedge host_clk);
    end
    unit_read(16'h3014);
    check_read(16'h0000, 32'h4754_5357, 1'b0);
    unit_read(16'h2700 + 16'h0008);

    // host reset with a write outstanding: the core finishes it, and the
    // following access is not confused by the late acknowledge
    fork
      begin
        #1;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = 16'h5700 + 16'h0040;
        reg_wdata = 32'h0bad_cafe;
        repeat (6) @(posedge host_clk);
        #2;
        host_rst_pin = 1'b0;
        #1;
        reg_req = 1'b0;
        @(posedge host_clk);
        #2;
        host_rst_pin = 1'b1;
      end
    join
    expected[2][16] = 32'h0bad_cafe;
    while (!host_rst_n) begin
      @(posedge host_clk);
    end
    unit_read(16'h5040);
    unit_read(16'h1700 + 16'h0004);

    // host reset falling 0.4 ns after to 2.8 ns before the core edge at
    // which csr samples a write, in steps of 0.1 ns
    carried = 0;
    cut_writes = 0;
    sweep_addr = 16'h5300 + 16'h007c;
    sweep_active = 1'b1;
    for (int step = 0; step < 33; step++) begin
      lead = (step - 4) * 0.1;
      sweep_wdata = 32'hffff_ffff ^ 32'(step << 20);
      writes_before = writes_hs + writes_qm + writes_ts;
      #1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = sweep_addr;
      reg_wdata = sweep_wdata;
      @(posedge u_csr.request_sync);
      #(2.0 * core_half_period - lead);
      host_rst_pin = 1'b0;
      #1;
      reg_req = 1'b0;
      repeat (2) @(posedge host_clk);
      #3;
      host_rst_pin = 1'b1;
      while (!host_rst_n) begin
        @(posedge host_clk);
      end
      repeat (60) @(posedge host_clk);

      cut_writes++;
      checks++;
      if (u_csr.state != 3'd0) begin
        fail($sformatf("csr busy after a host reset %.1f ns before its sampling edge", lead));
      end
      if (unit_word(2, 31) === sweep_wdata) begin
        expected[2][31] = sweep_wdata;
        carried++;
      end
      for (int unit = 0; unit < 3; unit++) begin
        for (int index = 0; index < 64; index++) begin
          if (unit_word(unit, index) !== expected[unit][index]) begin
            fail($sformatf("host reset %.1f ns before the sampling edge: unit %0d word %0d is %h, expected %h", lead, unit, index, unit_word(unit, index), expected[unit][index]));
            expected[unit][index] = unit_word(unit, index);
          end
        end
      end
      if (writes_hs + writes_qm + writes_ts > writes_before + 1) begin
        fail($sformatf("host reset %.1f ns before the sampling edge: %0d unit writes", lead, writes_hs + writes_qm + writes_ts - writes_before));
      end
    end
    sweep_active = 1'b0;
    unit_read(16'h537c);
    unit_read(16'h1700 + 16'h0004);

    repeat (20) @(posedge host_clk);
    checks++;
    if (misrouted_hs + misrouted_qm + misrouted_ts != 0) begin
      fail("access sent to the wrong unit");
    end

    $display("control: %0d checks, %0d core accesses crossed, %0d of %0d writes cut by a host reset carried out", checks, core_requests_launched, carried, cut_writes);
    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
