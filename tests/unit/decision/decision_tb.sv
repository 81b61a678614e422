`timescale 1ns / 1ps

module decision_tb;

  parameter int NUM_STREAMS = 24;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ_KEY = 3'd2;
  localparam logic [2:0] OP_READ_INDEX = 3'd3;
  localparam logic [2:0] OP_DELETE = 3'd4;
  localparam int STATUS_OK = 0;
  localparam int STATUS_NOT_FOUND = 1;
  localparam int STATUS_FULL = 2;

  localparam logic [15:0] FDB_COMMAND = 16'h2000;
  localparam logic [15:0] FDB_MAC_HIGH = 16'h2004;
  localparam logic [15:0] FDB_MAC_LOW = 16'h2008;
  localparam logic [15:0] FDB_ENTRY = 16'h200c;
  localparam logic [15:0] FDB_INDEX = 16'h2010;
  localparam logic [15:0] FDB_CONTROL = 16'h2014;
  localparam logic [15:0] FDB_AGE_PERIOD = 16'h2018;
  localparam logic [15:0] FDB_LEARN_FULL = 16'h201c;

  localparam int AGE_UNIT = 65536;
  localparam logic [47:0] BROADCAST = 48'hffff_ffff_ffff;

  typedef struct {
    int          port;
    logic [5:0]  egress;
    logic [2:0]  class_value;
    logic        cut;
    logic [10:0] max_sdu;
    int          latency;
  } decision_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [5:0]   hdr_valid = '0;
  logic [287:0] hdr_da = '0;
  logic [287:0] hdr_sa = '0;
  logic [191:0] hdr_tag = '0;
  logic [5:0]   hdr_pop;
  logic [5:0]   end_valid = '0;
  logic [5:0]   end_good = '0;
  logic [65:0]  end_bytes = '0;
  logic         dec_valid;
  logic [2:0]   dec_port;
  logic [5:0]   dec_egress;
  logic [2:0]   dec_class;
  logic         dec_cut;
  logic [10:0]  dec_max_sdu;
  logic [5:0]   ev_drop_filter;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_write = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;

  int        cycle = 0;
  int        errors = 0;
  int        checks = 0;
  int        pop_cycles [$];
  int        pop_ports [$];
  decision_t decisions [$];

  int        read_waits = 0;
  int        write_waits = 0;
  int        ack_time = 0;
  int        ack_latency = 0;
  int        ack_slot = 0;

  always #6 clk = ~clk;

  // cycles in which a read or write of the sequencer waits for a lookup
  always @(posedge clk) begin
    if (dut.u_fdb.lookup_pop && dut.u_fdb.state == 4'd2) begin
      read_waits++;
    end
    if (dut.u_fdb.lookup_pop && dut.u_fdb.state == 4'd6) begin
      write_waits++;
    end
  end

  header_stage #(
    .NUM_STREAMS (NUM_STREAMS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .hdr_valid      (hdr_valid),
    .hdr_da         (hdr_da),
    .hdr_sa         (hdr_sa),
    .hdr_tag        (hdr_tag),
    .hdr_pop        (hdr_pop),
    .end_valid      (end_valid),
    .end_good       (end_good),
    .end_bytes      (end_bytes),
    .dec_valid      (dec_valid),
    .dec_port       (dec_port),
    .dec_egress     (dec_egress),
    .dec_class      (dec_class),
    .dec_cut        (dec_cut),
    .dec_max_sdu    (dec_max_sdu),
    .ev_drop_filter (ev_drop_filter),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // reference hashes, written from the specification
  function automatic logic [7:0] reference_hash0(input logic [47:0] mac, input logic [3:0] vlan);
    logic [7:0] value;
    value = {4'd0, vlan};
    for (int i = 0; i < 6; i++) begin
      value = value ^ mac[8*i +: 8];
    end
    return value;
  endfunction

  function automatic logic [7:0] reference_hash1(input logic [47:0] mac, input logic [3:0] vlan);
    logic [51:0] key;
    logic [7:0] crc;
    logic feedback;
    key = {vlan, mac};
    crc = '0;
    for (int i = 51; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = crc << 1;
      if (feedback) begin
        crc = crc ^ 8'h1d;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] tag_word(input logic [2:0] pcp, input logic [11:0] vid);
    return {vid[7:0], pcp, 1'b0, vid[11:8], 8'h00, 8'h81};
  endfunction

  localparam logic [31:0] UNTAGGED = 32'h0045_0008;

  // sampled one nanosecond before every rising edge, inputs change at the falling edge
  always begin
    @(negedge clk);
    #5;
    if (rst_n) begin
      cycle++;
      if (hdr_pop != '0) begin
        check($countones(hdr_pop) == 1, $sformatf("hdr_pop %b has more than one bit", hdr_pop));
        check((hdr_pop & hdr_valid) == hdr_pop, "hdr_pop without hdr_valid");
        for (int p = 0; p < 6; p++) begin
          if (hdr_pop[p]) begin
            pop_cycles.push_back(cycle);
            pop_ports.push_back(p);
          end
        end
      end
      if (dec_valid) begin
        decision_t record;
        check(pop_cycles.size() > 0, "decision without a pop");
        if (pop_cycles.size() > 0) begin
          record.latency = cycle - pop_cycles.pop_front();
          check(int'(dec_port) == pop_ports.pop_front(), "decision port differs from pop order");
        end
        record.port = dec_port;
        record.egress = dec_egress;
        record.class_value = dec_class;
        record.cut = dec_cut;
        record.max_sdu = dec_max_sdu;
        check(ev_drop_filter == ((dec_egress == '0) ? (6'd1 << dec_port) : 6'd0), "ev_drop_filter does not match the decision");
        decisions.push_back(record);
      end else if (ev_drop_filter != '0) begin
        check(1'b0, "ev_drop_filter without a decision");
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // register access
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge clk);
    cfg_addr = address;
    cfg_wdata = data;
    cfg_write = write;
    cfg_req = 1'b1;
    waited = 0;
    forever begin
      #5;
      if (cfg_ack) begin
        read_data = cfg_rdata;
        error = cfg_err;
        ack_time = int'($time / 12);
        ack_latency = waited;
        ack_slot = int'(dut.u_psfp.slot);
        break;
      end
      waited++;
      if (waited > 64) begin
        check(0, $sformatf("no cfg_ack for address %h", address));
        read_data = '0;
        error = 1'b1;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    cfg_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of %h answered cfg_err", address));
    if (address[15:12] == 4'h3) begin
      check(ack_latency <= 6, $sformatf("psfp write acknowledged after %0d cycles", ack_latency));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic error;
    cfg_access(1'b0, address, '0, data, error);
    check(!error, $sformatf("read of %h answered cfg_err", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address);
    logic [31:0] unused;
    logic error;
    cfg_access(write, address, 32'h0, unused, error);
    check(error, $sformatf("%s of %h did not answer cfg_err", write ? "write" : "read", address));
  endtask

  // fdb commands
  task automatic fdb_command(input logic [2:0] operation, input logic [47:0] mac, input logic [3:0] vlan,
                             input logic [5:0] port_map, input logic [5:0] stream, input bit is_static,
                             output int status);
    logic [31:0] data;
    int polls;
    write_register(FDB_MAC_HIGH, {16'd0, mac[47:32]});
    write_register(FDB_MAC_LOW, mac[31:0]);
    write_register(FDB_ENTRY, {7'd0, is_static, 2'd0, stream, 2'd0, port_map, 4'd0, vlan});
    write_register(FDB_COMMAND, {29'd0, operation});
    polls = 0;
    do begin
      read_register(FDB_COMMAND, data);
      polls++;
    end while (data[31] && polls < 50);
    check(!data[31], "fdb command did not finish");
    status = data[17:16];
  endtask

  task automatic fdb_write(input logic [47:0] mac, input logic [3:0] vlan, input logic [5:0] port_map,
                           input logic [5:0] stream, input bit is_static, input int expected_status);
    int status;
    fdb_command(OP_WRITE, mac, vlan, port_map, stream, is_static, status);
    check(status == expected_status, $sformatf("fdb write of %h: status %0d, expected %0d", mac, status, expected_status));
  endtask

  task automatic fdb_read_key(input logic [47:0] mac, input logic [3:0] vlan, output int status, output logic [31:0] entry, output logic [31:0] index);
    fdb_command(OP_READ_KEY, mac, vlan, 6'd0, 6'd0, 1'b0, status);
    read_register(FDB_ENTRY, entry);
    read_register(FDB_INDEX, index);
  endtask

  task automatic expect_station(input logic [47:0] mac, input logic [3:0] vlan, input bit present, input logic [5:0] port_map, input string what);
    int status;
    logic [31:0] entry;
    logic [31:0] index;
    fdb_read_key(mac, vlan, status, entry, index);
    if (present) begin
      check(status == STATUS_OK && entry[31], $sformatf("%s: %h not found", what, mac));
      check(entry[13:8] == port_map, $sformatf("%s: %h has port map %b, expected %b", what, mac, entry[13:8], port_map));
    end else begin
      check(status == STATUS_NOT_FOUND && !entry[31], $sformatf("%s: %h still present (status %0d)", what, mac, status));
    end
  endtask

  // header and frame end
  task automatic present(input int port, input logic [47:0] da, input logic [47:0] sa, input logic [31:0] tag);
    int waited;
    @(negedge clk);
    hdr_da[port*48 +: 48] = da;
    hdr_sa[port*48 +: 48] = sa;
    hdr_tag[port*32 +: 32] = tag;
    hdr_valid[port] = 1'b1;
    waited = 0;
    forever begin
      #5;
      if (hdr_pop[port]) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        check(0, $sformatf("port %0d header never popped", port));
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    hdr_valid[port] = 1'b0;
  endtask

  task automatic finish_frame(input int port, input bit good, input int bytes);
    @(negedge clk);
    end_valid[port] = 1'b1;
    end_good[port] = good;
    end_bytes[port*11 +: 11] = 11'(bytes);
    @(negedge clk);
    end_valid[port] = 1'b0;
  endtask

  task automatic next_decision(output decision_t record);
    int waited;
    waited = 0;
    while (decisions.size() == 0 && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    check(decisions.size() > 0, "no decision");
    if (decisions.size() > 0) begin
      record = decisions.pop_front();
      check(record.latency == 5, $sformatf("pop to decision took %0d cycles", record.latency));
    end
  endtask

  // one frame: header, decision, end; returns the decision
  task automatic frame(input int port, input logic [47:0] da, input logic [47:0] sa, input logic [31:0] tag,
                       input bit good, input int bytes, output decision_t record);
    present(port, da, sa, tag);
    next_decision(record);
    check(record.port == port, "decision for the wrong port");
    wait_cycles(3);
    finish_frame(port, good, bytes);
    wait_cycles(12);
  endtask

  task automatic expect_frame(input int port, input logic [47:0] da, input logic [47:0] sa, input logic [31:0] tag,
                              input logic [5:0] egress, input string what);
    decision_t record;
    frame(port, da, sa, tag, 1'b1, 64, record);
    check(record.egress == egress, $sformatf("%s: egress %b, expected %b", what, record.egress, egress));
  endtask

  // stream registers
  function automatic logic [15:0] stream_register(input int stream, input int offset);
    return 16'h3000 + 16'(stream * 32 + offset);
  endfunction

  function automatic logic [31:0] stream_config(input int max_sdu, input bit gate_open, input bit ipv_enable, input int ipv, input bit meter_enable);
    return {meter_enable, 4'd0, 3'(ipv), 3'd0, ipv_enable, 3'd0, gate_open, 5'd0, 11'(max_sdu)};
  endfunction

  // tests
  task automatic test_reset_values;
    logic [31:0] data;
    $display("-- reset values and unmapped addresses");
    for (int p = 0; p < 6; p++) begin
      expect_register(16'h1000 + 16'(4 * p), 32'h0001_0003, "port configuration after reset");
    end
    expect_register(16'h1100, 32'h803f_0001, "vlan entry 0 after reset");
    for (int i = 1; i < 16; i++) begin
      expect_register(16'h1100 + 16'(4 * i), 32'h0, "vlan entry after reset");
    end
    expect_register(FDB_CONTROL, 32'h1, "learning on after reset");
    expect_register(FDB_AGE_PERIOD, 32'd190735, "aging period after reset");
    expect_register(FDB_LEARN_FULL, 32'h0, "learn-full count after reset");
    expect_register(16'h3800, NUM_STREAMS, "stream count");
    check(ack_latency == 3, $sformatf("psfp read acknowledged after %0d cycles", ack_latency));
    expect_register(FDB_CONTROL, 32'h1, "learning on after reset");
    check(ack_latency == 2, $sformatf("fdb read acknowledged after %0d cycles", ack_latency));
    expect_register(stream_register(0, 0), 32'h0001_05f2, "stream 0 configuration after reset");
    expect_register(stream_register(NUM_STREAMS - 1, 0), 32'h0001_05f2, "last stream configuration after reset");
    expect_error(1'b0, 16'h1018);
    expect_error(1'b1, 16'h1018);
    expect_error(1'b0, 16'h1140);
    expect_error(1'b0, 16'h1200);
    expect_error(1'b0, 16'h2020);
    expect_error(1'b0, stream_register(0, 24));
    expect_error(1'b0, stream_register(NUM_STREAMS, 0));
    expect_error(1'b1, stream_register(NUM_STREAMS, 0));
    expect_error(1'b1, 16'h3800);
    expect_error(1'b0, 16'h4000);
    expect_error(1'b1, FDB_COMMAND);
    read_register(16'h1014, data);
    write_register(16'h1014, 32'h0005_0042);
    expect_register(16'h1014, 32'h0005_0042, "port 5 configuration write");
    write_register(16'h1014, data);
  endtask

  task automatic test_timing;
    decision_t record;
    int first;
    $display("-- pop to decision timing");
    present(0, 48'h02aa_0000_0001, 48'h0200_0000_0f00, UNTAGGED);
    next_decision(record);
    finish_frame(0, 1'b0, 64);
    wait_cycles(10);

    // six ports at once: the first pop two cycles after hdr_valid, then one
    // pop per cycle in round-robin order, every decision four edges after its pop
    @(negedge clk);
    for (int p = 0; p < 6; p++) begin
      hdr_da[p*48 +: 48] = 48'h02aa_0000_0002;
      hdr_sa[p*48 +: 48] = 48'h0200_0000_0f10 + 48'(p);
      hdr_tag[p*32 +: 32] = UNTAGGED;
    end
    hdr_valid = 6'h3f;
    first = cycle + 1;
    for (int k = 0; k < 2; k++) begin
      #5;
      check(hdr_pop == '0, $sformatf("pop %0d cycles after hdr_valid", k));
      @(negedge clk);
    end
    for (int k = 0; k < 6; k++) begin
      logic [5:0] popped;
      #5;
      popped = hdr_pop;
      check(popped != '0, $sformatf("no pop in burst cycle %0d", k));
      @(negedge clk);
      hdr_valid = hdr_valid & ~popped;
    end
    check(hdr_valid == '0, "burst left a port waiting");
    wait_cycles(8);
    check(decisions.size() == 6, $sformatf("burst gave %0d decisions", decisions.size()));
    for (int k = 0; k < 6; k++) begin
      next_decision(record);
      check(record.port == (k + 1) % 6, $sformatf("burst pop %0d served port %0d", k, record.port));
    end
    for (int p = 0; p < 6; p++) begin
      finish_frame(p, 1'b0, 64);
    end
    wait_cycles(10);
  endtask

  task automatic test_flood_and_learn;
    decision_t record;
    $display("-- flood, learn, unicast");
    expect_frame(0, 48'h0200_0000_0a01, 48'h0200_0000_0b01, UNTAGGED, 6'h3e, "unknown unicast floods");
    expect_frame(3, BROADCAST, 48'h0200_0000_0b03, UNTAGGED, 6'h37, "broadcast floods");
    expect_frame(2, 48'h0200_0000_0b01, 48'h0200_0000_0b02, UNTAGGED, 6'h01, "learned station on port 0");
    expect_frame(0, 48'h0200_0000_0b02, 48'h0200_0000_0b01, UNTAGGED, 6'h04, "learned station on port 2");
    expect_frame(0, 48'h0200_0000_0b01, 48'h0200_0000_0b05, UNTAGGED, 6'h00, "frame back to its source port");
    expect_station(48'h0200_0000_0b01, 4'd0, 1'b1, 6'h01, "learned entry");

    // bad frames and group sources are not learned
    frame(4, 48'h0200_0000_0a01, 48'h0200_0000_0b04, UNTAGGED, 1'b0, 64, record);
    expect_frame(1, 48'h0200_0000_0b04, 48'h0200_0000_0b06, UNTAGGED, 6'h3d, "source of a bad frame was not learned");
    expect_frame(1, 48'h0200_0000_0a01, 48'h0300_0000_0b07, UNTAGGED, 6'h3d, "group source");
    expect_station(48'h0300_0000_0b07, 4'd0, 1'b0, 6'h00, "group source not learned");

    // station move
    expect_frame(5, 48'h0200_0000_0a01, 48'h0200_0000_0b01, UNTAGGED, 6'h1f, "station moves to port 5");
    expect_frame(2, 48'h0200_0000_0b01, 48'h0200_0000_0b02, UNTAGGED, 6'h20, "moved station on port 5");
  endtask

  logic [47:0] station [6];

  task automatic find_stations;
    logic [7:0] target0;
    logic [7:0] target1;
    int found;
    // three stations share their way 0 set, and the fourth also shares the
    // way 1 set of the second one
    station[0] = 48'h0200_0000_1001;
    target0 = reference_hash0(station[0], 4'd0);
    found = 1;
    for (int candidate = 1; candidate < 65536 && found < 3; candidate++) begin
      logic [47:0] mac;
      mac = {8'h02, 8'h00, 8'h01, 16'(candidate), 8'h00};
      mac[7:0] = target0 ^ reference_hash0(mac, 4'd0);
      if (reference_hash1(mac, 4'd0) != reference_hash1(station[0], 4'd0)
          && (found == 1 || reference_hash1(mac, 4'd0) != reference_hash1(station[1], 4'd0))) begin
        station[found] = mac;
        found++;
      end
    end
    target1 = reference_hash1(station[1], 4'd0);
    for (int candidate = 1; candidate < 65536 && found < 6; candidate++) begin
      logic [47:0] mac;
      mac = {8'h02, 8'h00, 8'h02, 16'(candidate), 8'h00};
      mac[7:0] = target0 ^ reference_hash0(mac, 4'd0);
      if (reference_hash1(mac, 4'd0) == target1) begin
        station[found] = mac;
        found++;
      end
    end
    check(found == 6, "station search failed");
    for (int i = 0; i < 6; i++) begin
      $display("   station %0d %h hash0 %0d hash1 %0d", i, station[i], reference_hash0(station[i], 4'd0), reference_hash1(station[i], 4'd0));
    end
  endtask

  task automatic test_shared_index;
    decision_t record;
    logic [31:0] data;
    int status;
    logic [31:0] entry;
    logic [31:0] index;
    $display("-- three stations on one way 0 set, full set, static replacement");

    // the example of the specification
    frame(1, BROADCAST, 48'h0200_0000_0001, UNTAGGED, 1'b1, 64, record);
    frame(2, BROADCAST, 48'h0200_0000_0100, UNTAGGED, 1'b1, 64, record);
    frame(3, BROADCAST, 48'h0200_0001_0000, UNTAGGED, 1'b1, 64, record);
    fdb_read_key(48'h0200_0000_0001, 4'd0, status, entry, index);
    check(status == STATUS_OK && index[8:0] == 9'h003, $sformatf("example station 1 at index %h", index));
    fdb_read_key(48'h0200_0000_0100, 4'd0, status, entry, index);
    check(status == STATUS_OK && index[8:0] == 9'h1c0, $sformatf("example station 2 at index %h", index));
    fdb_read_key(48'h0200_0001_0000, 4'd0, status, entry, index);
    check(status == STATUS_OK && index[8:0] == 9'h103, $sformatf("example station 3 at index %h", index));
    fdb_command(OP_DELETE, 48'h0200_0000_0001, 4'd0, 6'd0, 6'd0, 1'b0, status);
    fdb_command(OP_DELETE, 48'h0200_0000_0100, 4'd0, 6'd0, 6'd0, 1'b0, status);
    fdb_command(OP_DELETE, 48'h0200_0001_0000, 4'd0, 6'd0, 6'd0, 1'b0, status);

    find_stations();

    // learn three stations that share a way 0 set
    for (int i = 0; i < 3; i++) begin
      frame(i + 1, BROADCAST, station[i], UNTAGGED, 1'b1, 64, record);
    end
    for (int i = 0; i < 3; i++) begin
      expect_frame(0, station[i], 48'h0200_0000_2000, UNTAGGED, 6'd1 << (i + 1), "station sharing a way 0 set");
      expect_station(station[i], 4'd0, 1'b1, 6'd1 << (i + 1), "station sharing a way 0 set");
    end
    fdb_read_key(station[0], 4'd0, status, entry, index);
    check(index[8] == 1'b0 && index[7:0] == reference_hash0(station[0], 4'd0), $sformatf("first station at index %h", index));
    fdb_read_key(station[1], 4'd0, status, entry, index);
    check(index[8] == 1'b1 && index[7:0] == reference_hash1(station[1], 4'd0), $sformatf("second station at index %h", index));

    // a fourth station whose two sets are full is not stored and is counted
    frame(4, BROADCAST, station[3], UNTAGGED, 1'b1, 64, record);
    expect_station(station[3], 4'd0, 1'b0, 6'h00, "learn into a full set");
    expect_register(FDB_LEARN_FULL, 32'd1, "learn-full count");
    expect_frame(0, station[3], 48'h0200_0000_2000, UNTAGGED, 6'h3e, "station of a full set floods");

    // a static write replaces the dynamic entry of way 0
    fdb_write(station[3], 4'd0, 6'h10, 6'd63, 1'b1, STATUS_OK);
    expect_station(station[3], 4'd0, 1'b1, 6'h10, "static entry in a full set");
    expect_station(station[0], 4'd0, 1'b0, 6'h00, "dynamic entry replaced by a static one");
    expect_station(station[1], 4'd0, 1'b1, 6'h04, "other way kept");
    expect_frame(0, station[3], 48'h0200_0000_2000, UNTAGGED, 6'h10, "static entry forwards");

    // a dynamic write into a full set is refused, a static one takes way 1
    fdb_write(station[4], 4'd0, 6'h08, 6'd63, 1'b0, STATUS_FULL);
    fdb_write(station[4], 4'd0, 6'h08, 6'd63, 1'b1, STATUS_OK);
    expect_station(station[1], 4'd0, 1'b0, 6'h00, "second dynamic entry replaced");
    fdb_write(station[5], 4'd0, 6'h08, 6'd63, 1'b1, STATUS_FULL);

    // learning leaves a static entry alone
    frame(5, BROADCAST, station[3], UNTAGGED, 1'b1, 64, record);
    expect_station(station[3], 4'd0, 1'b1, 6'h10, "static entry after a learn");
    read_register(FDB_ENTRY, data);
    check(data[24], "static flag reads back");

    // read by index and delete
    write_register(FDB_INDEX, {23'd0, 1'b1, reference_hash1(station[4], 4'd0)});
    write_register(FDB_COMMAND, {29'd0, OP_READ_INDEX});
    wait_cycles(20);
    expect_register(FDB_MAC_LOW, station[4][31:0], "read by index, low address");
    expect_register(FDB_MAC_HIGH, {16'd0, station[4][47:32]}, "read by index, high address");
    fdb_command(OP_DELETE, station[4], 4'd0, 6'd0, 6'd0, 1'b0, status);
    check(status == STATUS_OK, "delete of a present entry");
    expect_station(station[4], 4'd0, 1'b0, 6'h00, "deleted entry");
    fdb_command(OP_DELETE, station[4], 4'd0, 6'd0, 6'd0, 1'b0, status);
    check(status == STATUS_NOT_FOUND, "delete of an absent entry");
    fdb_command(OP_DELETE, station[3], 4'd0, 6'd0, 6'd0, 1'b0, status);
    fdb_command(OP_DELETE, station[2], 4'd0, 6'd0, 6'd0, 1'b0, status);
  endtask

  task automatic test_aging;
    decision_t record;
    logic [47:0] quiet;
    logic [47:0] busy;
    logic [47:0] fixed;
    $display("-- aging");
    quiet = 48'h0200_0000_3001;
    busy = 48'h0200_0000_3002;
    fixed = 48'h0200_0000_3003;
    fdb_write(fixed, 4'd0, 6'h02, 6'd63, 1'b1, STATUS_OK);
    write_register(FDB_AGE_PERIOD, 32'd1);
    frame(1, BROADCAST, quiet, UNTAGGED, 1'b1, 64, record);
    frame(2, BROADCAST, busy, UNTAGGED, 1'b1, 64, record);
    expect_station(quiet, 4'd0, 1'b1, 6'h02, "station before aging");

    // the busy station sends twice a period and stays
    for (int k = 0; k < 6; k++) begin
      wait_cycles(AGE_UNIT / 2);
      frame(2, BROADCAST, busy, UNTAGGED, 1'b1, 64, record);
    end
    expect_station(quiet, 4'd0, 1'b0, 6'h00, "quiet station aged out");
    expect_station(busy, 4'd0, 1'b1, 6'h04, "busy station kept");
    expect_station(fixed, 4'd0, 1'b1, 6'h02, "static entry kept");
    expect_frame(0, quiet, 48'h0200_0000_3010, UNTAGGED, 6'h3e, "aged station floods");

    // period 0 stops aging
    write_register(FDB_AGE_PERIOD, 32'd0);
    frame(1, BROADCAST, quiet, UNTAGGED, 1'b1, 64, record);
    wait_cycles(3 * AGE_UNIT);
    expect_station(quiet, 4'd0, 1'b1, 6'h02, "no aging with period 0");
    write_register(FDB_AGE_PERIOD, 32'd190735);
  endtask

  task automatic test_vlan;
    decision_t record;
    $display("-- vlan classification, ingress and egress filtering");
    write_register(16'h1104, 32'h8007_000a);
    write_register(16'h1108, 32'h8018_0014);
    write_register(16'h100c, 32'h0014_0023);

    expect_frame(0, 48'h0200_0000_4001, 48'h0200_0000_4100, tag_word(3'd0, 12'd10), 6'h06, "vlan 10 floods to its members");
    expect_frame(3, 48'h0200_0000_4001, 48'h0200_0000_4103, tag_word(3'd0, 12'd10), 6'h00, "ingress filtering of a non-member");
    expect_frame(0, 48'h0200_0000_4001, 48'h0200_0000_4100, tag_word(3'd0, 12'd30), 6'h00, "unknown vid dropped");

    // priority-tagged takes the pvid, untagged the pvid and default priority
    frame(0, 48'h0200_0000_4001, 48'h0200_0000_4100, tag_word(3'd5, 12'd0), 1'b1, 64, record);
    check(record.egress == 6'h3e && record.class_value == 3'd5, $sformatf("priority-tagged: egress %b class %0d", record.egress, record.class_value));
    frame(3, 48'h0200_0000_4001, 48'h0200_0000_4103, UNTAGGED, 1'b1, 64, record);
    check(record.egress == 6'h10 && record.class_value == 3'd2, $sformatf("untagged on pvid 20: egress %b class %0d", record.egress, record.class_value));
    frame(4, 48'h0200_0000_4001, 48'h0200_0000_4104, tag_word(3'd7, 12'd20), 1'b1, 64, record);
    check(record.egress == 6'h08 && record.class_value == 3'd7 && record.cut, "pcp 7 gives class 7 and cut-through");

    // the same address is learned per vlan
    expect_frame(1, 48'h0200_0000_4100, 48'h0200_0000_4101, tag_word(3'd0, 12'd10), 6'h01, "station learned in vlan 10");
    expect_frame(2, 48'h0200_0000_4101, 48'h0200_0000_4102, UNTAGGED, 6'h3b, "station unknown in vlan 1");
    expect_frame(2, 48'h0200_0000_4101, 48'h0200_0000_4102, tag_word(3'd0, 12'd10), 6'h02, "station known in vlan 10");

    // egress filtering of a static entry outside the vlan
    fdb_write(48'h0200_0000_4200, 4'd1, 6'h38, 6'd63, 1'b1, STATUS_OK);
    expect_frame(0, 48'h0200_0000_4200, 48'h0200_0000_4100, tag_word(3'd0, 12'd10), 6'h00, "egress filtering of non-members");
    fdb_write(48'h0200_0000_4200, 4'd1, 6'h3a, 6'd63, 1'b1, STATUS_OK);
    expect_frame(0, 48'h0200_0000_4200, 48'h0200_0000_4100, tag_word(3'd0, 12'd10), 6'h02, "egress filtering keeps members");

    // a group address uses only a static entry
    fdb_write(48'h0100_5e00_0001, 4'd0, 6'h0c, 6'd63, 1'b0, STATUS_OK);
    expect_frame(0, 48'h0100_5e00_0001, 48'h0200_0000_4300, UNTAGGED, 6'h3e, "group address with a dynamic entry floods");
    fdb_write(48'h0100_5e00_0001, 4'd0, 6'h0c, 6'd63, 1'b1, STATUS_OK);
    expect_frame(0, 48'h0100_5e00_0001, 48'h0200_0000_4300, UNTAGGED, 6'h0c, "group address with a static entry");

    write_register(16'h1104, 32'h0);
    write_register(16'h1108, 32'h0);
    write_register(16'h100c, 32'h0001_0003);
  endtask

  task automatic test_port_states;
    $display("-- port states");
    // blocking: no forwarding, no learning
    write_register(16'h1008, 32'h0001_0001);
    expect_frame(2, 48'h0200_0000_5001, 48'h0200_0000_5102, UNTAGGED, 6'h00, "blocking port receives nothing");
    expect_station(48'h0200_0000_5102, 4'd0, 1'b0, 6'h00, "no learning in blocking");
    expect_frame(0, 48'h0200_0000_5001, 48'h0200_0000_5100, UNTAGGED, 6'h3a, "blocking port excluded from the flood");

    // learning: no forwarding, learning
    write_register(16'h1008, 32'h0001_0002);
    expect_frame(2, 48'h0200_0000_5001, 48'h0200_0000_5102, UNTAGGED, 6'h00, "learning port forwards nothing");
    expect_station(48'h0200_0000_5102, 4'd0, 1'b1, 6'h04, "learning state learns");
    expect_frame(0, 48'h0200_0000_5102, 48'h0200_0000_5100, UNTAGGED, 6'h00, "learning port not an egress");

    // disabled
    write_register(16'h1008, 32'h0001_0000);
    expect_frame(2, 48'h0200_0000_5001, 48'h0200_0000_5202, UNTAGGED, 6'h00, "disabled port receives nothing");
    expect_station(48'h0200_0000_5202, 4'd0, 1'b0, 6'h00, "no learning when disabled");
    expect_frame(1, 48'h0200_0000_5001, 48'h0200_0000_5101, UNTAGGED, 6'h39, "disabled port excluded");

    write_register(16'h1008, 32'h0001_0003);
    expect_frame(0, 48'h0200_0000_5102, 48'h0200_0000_5100, UNTAGGED, 6'h04, "forwarding again");
  endtask

  task automatic test_psfp;
    decision_t record;
    logic [31:0] data;
    logic [47:0] talker;
    $display("-- stream gate, meter and maximum SDU");
    talker = 48'h0200_0000_6000;

    // gate
    fdb_write(48'h0200_0000_6005, 4'd0, 6'h08, 6'd5, 1'b1, STATUS_OK);
    write_register(stream_register(5, 0), stream_config(1000, 1'b0, 1'b0, 0, 1'b0));
    frame(0, 48'h0200_0000_6005, talker, UNTAGGED, 1'b1, 64, record);
    check(record.egress == 6'h00, "closed gate drops");
    check(record.max_sdu == 11'd1000, $sformatf("stream maximum SDU %0d", record.max_sdu));
    write_register(stream_register(5, 0), stream_config(1000, 1'b1, 1'b1, 6, 1'b0));
    frame(0, 48'h0200_0000_6005, talker, tag_word(3'd1, 12'd1), 1'b1, 64, record);
    check(record.egress == 6'h08, "open gate passes");
    check(record.class_value == 3'd6 && record.cut, "internal priority value overrides the pcp");
    wait_cycles(64);
    expect_register(stream_register(5, 16), 32'd1, "stream 5 frames passed");
    expect_register(stream_register(5, 20), 32'd1, "stream 5 frames dropped");

    // maximum SDU
    frame(0, 48'h0200_0000_6005, talker, UNTAGGED, 1'b1, 1001, record);
    wait_cycles(64);
    expect_register(stream_register(5, 16), 32'd1, "oversize frame not passed");
    expect_register(stream_register(5, 20), 32'd2, "oversize frame dropped");
    frame(0, 48'h0200_0000_6006, talker, UNTAGGED, 1'b1, 64, record);
    check(record.max_sdu == 11'd1522, "no stream gives 1522");

    // meter: one frame on a zero bucket goes through, then it is negative
    fdb_write(48'h0200_0000_6006, 4'd0, 6'h10, 6'(NUM_STREAMS - 1), 1'b1, STATUS_OK);
    write_register(stream_register(NUM_STREAMS - 1, 8), 32'd200);
    write_register(stream_register(NUM_STREAMS - 1, 0), stream_config(1522, 1'b1, 1'b0, 0, 1'b1));
    frame(0, 48'h0200_0000_6006, talker, UNTAGGED, 1'b1, 100, record);
    check(record.egress == 6'h10, "meter with zero tokens passes");
    wait_cycles(64);
    expect_register(stream_register(NUM_STREAMS - 1, 12), -(100 * 256), "tokens after the charge");
    frame(0, 48'h0200_0000_6006, talker, UNTAGGED, 1'b1, 100, record);
    check(record.egress == 6'h00, "meter with negative tokens drops");
    wait_cycles(64);
    expect_register(stream_register(NUM_STREAMS - 1, 12), -(100 * 256), "a dropped frame is not charged");
    expect_register(stream_register(NUM_STREAMS - 1, 16), 32'd1, "metered frames passed");
    expect_register(stream_register(NUM_STREAMS - 1, 20), 32'd1, "metered frames dropped");

    // refill of 4 bytes a round brings the bucket back and saturates at the burst
    write_register(stream_register(NUM_STREAMS - 1, 4), 32'd1024);
    wait_cycles(64 * 26);
    frame(0, 48'h0200_0000_6006, talker, UNTAGGED, 1'b1, 64, record);
    check(record.egress == 6'h10, "refilled meter passes");
    write_register(stream_register(NUM_STREAMS - 1, 4), 32'd40000);
    wait_cycles(64 * 3);
    expect_register(stream_register(NUM_STREAMS - 1, 12), 200 * 256, "tokens saturate at the burst");
    write_register(stream_register(NUM_STREAMS - 1, 4), 32'd0);
    write_register(stream_register(NUM_STREAMS - 1, 12), 32'd1000);
    wait_cycles(64 * 2);
    expect_register(stream_register(NUM_STREAMS - 1, 12), 32'd1000, "written tokens with rate 0");
    write_register(stream_register(NUM_STREAMS - 1, 12), -32'd5);
    frame(0, 48'h0200_0000_6006, talker, UNTAGGED, 1'b1, 64, record);
    check(record.egress == 6'h00, "written negative tokens drop");
    expect_error(1'b1, stream_register(NUM_STREAMS - 1, 16));
    expect_error(1'b1, stream_register(NUM_STREAMS - 1, 20));
    wait_cycles(64);
    expect_register(stream_register(NUM_STREAMS - 1, 20), 32'd2, "counters are read only");
    read_register(stream_register(NUM_STREAMS - 1, 0), data);
    check(data == stream_config(1522, 1'b1, 1'b0, 0, 1'b1), "stream configuration reads back");
  endtask

  // pairs of frame ends of the last stream, timed around its refill slot:
  // every refill and every charge must count exactly once
  task automatic test_charge_meets_refill;
    decision_t record;
    logic [31:0] data;
    logic [31:0] passed_before;
    localparam int STREAM = NUM_STREAMS - 1;
    localparam int RATE = 3;
    localparam int START = 4000000;
    int write_time;
    int write_slot;
    int refills;
    $display("-- charge and refill of one stream");
    read_register(stream_register(STREAM, 16), passed_before);
    write_register(stream_register(STREAM, 8), 32'd65535);
    write_register(stream_register(STREAM, 4), RATE);
    write_register(stream_register(STREAM, 0), stream_config(1522, 1'b1, 1'b0, 0, 1'b1));
    write_register(stream_register(STREAM, 12), START);
    write_time = ack_time;
    write_slot = ack_slot;
    for (int k = 0; k < 10; k++) begin
      present(0, 48'h0200_0000_6006, 48'h0200_0000_6100, UNTAGGED);
      present(1, 48'h0200_0000_6006, 48'h0200_0000_6101, UNTAGGED);
      next_decision(record);
      check(record.egress == 6'h10, "metered stream passes");
      next_decision(record);
      check(record.egress == 6'h10, "metered stream passes");
      do begin
        @(negedge clk);
        #5;
      end while (int'(dut.u_psfp.slot) != (STREAM - 4 + k + 64) % 64);
      @(negedge clk);
      end_valid = 6'h03;
      end_good = 6'h03;
      end_bytes[10:0] = 11'd64;
      end_bytes[21:11] = 11'd64;
      @(negedge clk);
      end_valid = '0;
      wait_cycles(10);
    end
    wait_cycles(64);
    read_register(stream_register(STREAM, 12), data);
    // a refill read in cycle c is written at the end of cycle c+1, the write
    // was accessed two cycles before its acknowledge and the read as well
    refills = 0;
    for (int t = write_time - 1; t <= ack_time - 3; t++) begin
      if ((write_slot + t - write_time + 128) % 64 == STREAM) begin
        refills++;
      end
    end
    check(data == START + refills * RATE - 20 * 64 * 256, $sformatf("tokens %0d after %0d refills and 20 charges", data, refills));
    expect_register(stream_register(STREAM, 16), passed_before + 20, "charged frames passed");
    write_register(stream_register(STREAM, 0), stream_config(1522, 1'b1, 1'b0, 0, 1'b0));
  endtask

  // an entry is written into a place that still holds a deleted entry of the
  // same key with another port map; lookups running during the write must
  // never see the old map
  localparam logic [47:0] REWRITE_KEY = 48'h0200_0000_8000;
  bit rewrite_running = 1'b0;

  for (genvar p = 0; p < 3; p++) begin : g_rewrite
    initial begin
      forever begin
        wait (rewrite_running);
        present(p, REWRITE_KEY, 48'h0200_0000_8100 + 48'(p), UNTAGGED);
        finish_frame(p, 1'b0, 64);
      end
    end
  end

  task automatic test_rewrite_under_lookups;
    decision_t record;
    int status;
    int count;
    $display("-- rewrite of a deleted place under lookups");
    count = 0;
    for (int k = 0; k < 10; k++) begin
      fdb_write(REWRITE_KEY, 4'd0, 6'h20, 6'd63, 1'b1, STATUS_OK);
      fdb_command(OP_DELETE, REWRITE_KEY, 4'd0, 6'd0, 6'd0, 1'b0, status);
      check(status == STATUS_OK, "delete before the rewrite");
      rewrite_running = 1'b1;
      wait_cycles(k);
      fdb_write(REWRITE_KEY, 4'd0, 6'h08, 6'd63, 1'b1, STATUS_OK);
      wait_cycles(20);
      rewrite_running = 1'b0;
      wait_cycles(40);
      while (decisions.size() > 0) begin
        next_decision(record);
        check(record.egress == 6'h08 || record.egress == (6'h3f & ~(6'd1 << record.port)),
              $sformatf("lookup during a rewrite: egress %b", record.egress));
        count++;
      end
      fdb_command(OP_DELETE, REWRITE_KEY, 4'd0, 6'd0, 6'd0, 1'b0, status);
    end
    check(count > 100, $sformatf("only %0d lookups during rewrites", count));
  endtask

  // ports 0 to 2 send bad frames back to back, so their headers are popped
  // while the sequencer works on the learns of ports 3 to 5 and host writes
  task automatic port_traffic(input int port, input int frames);
    for (int k = 0; k < frames; k++) begin
      present(port, 48'h0200_0000_7000 + 48'((port + 1) % 6), 48'h0200_0001_0000 + 48'(k * 8 + port), UNTAGGED);
      if (port >= 3) begin
        wait_cycles(4);
      end
      finish_frame(port, port >= 3, 64);
    end
  endtask

  event contention_start;
  int   traffic_done = 0;

  for (genvar p = 0; p < 6; p++) begin : g_traffic
    initial begin
      @(contention_start);
      port_traffic(p, (p < 3) ? 60 : 30);
      traffic_done++;
    end
  end

  initial begin : host_traffic
    int status;
    @(contention_start);
    for (int k = 0; k < 30; k++) begin
      fdb_command(OP_WRITE, 48'h0200_0002_0000 + 48'(k), 4'd0, 6'h01, 6'd63, 1'b0, status);
      check(status == STATUS_OK || status == STATUS_FULL, "host write during traffic");
    end
    traffic_done++;
  end

  task automatic test_contention;
    decision_t record;
    int status;
    int count;
    $display("-- lookups against learning and host commands");
    for (int i = 0; i < 6; i++) begin
      frame(i, BROADCAST, 48'h0200_0000_7000 + 48'(i), UNTAGGED, 1'b1, 64, record);
    end
    read_waits = 0;
    write_waits = 0;
    -> contention_start;
    wait (traffic_done == 7);
    wait_cycles(40);
    count = 0;
    while (decisions.size() > 0) begin
      next_decision(record);
      check(record.egress == 6'd1 << ((record.port + 1) % 6), $sformatf("port %0d under contention: egress %b", record.port, record.egress));
      count++;
    end
    check(count == 270, $sformatf("%0d decisions under contention", count));
    check(read_waits > 0 && write_waits > 0, "the sequencer never waited for a lookup");
    $display("   sequencer reads waited %0d cycles, writes %0d cycles", read_waits, write_waits);
    for (int i = 0; i < 6; i++) begin
      expect_station(48'h0200_0000_7000 + 48'(i), 4'd0, 1'b1, 6'd1 << i, "station kept under contention");
    end
    for (int k = 0; k < 30; k++) begin
      expect_station(48'h0200_0001_0000 + 48'(k * 8 + 3), 4'd0, 1'b1, 6'h08, "station learned under contention");
    end
  endtask

  initial begin
    $display("decision_tb NUM_STREAMS %0d", NUM_STREAMS);
    // reset is held from time zero, without an edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    test_reset_values();
    test_timing();
    test_flood_and_learn();
    test_shared_index();
    test_vlan();
    test_port_states();
    test_psfp();
    test_charge_meets_refill();
    test_rewrite_under_lookups();
    test_aging();
    test_contention();
    wait_cycles(20);
    check(decisions.size() == 0, $sformatf("%0d decisions left over", decisions.size()));
    if (errors == 0) begin
      $display("PASS decision_tb: %0d checks", checks);
    end else begin
      $display("FAIL decision_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #(12ns * 2000000);
    $display("FAIL decision_tb: timeout");
    $finish;
  end

endmodule
