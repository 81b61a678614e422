`timescale 1ns / 1ps

module tb_tx_select;

  localparam int NUM_PORTS = 6;
  localparam int NUM_CLASSES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [47:0] queue_nonempty = '0;
  logic [5:0]  port_busy = '0;
  logic [35:0] words_ahead = '0;
  logic [5:0]  sel_valid;
  logic [17:0] sel_class;
  logic [47:0] gate_ok;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_write = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;

  int errors = 0;
  int checks = 0;

  tx_select dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .queue_nonempty (queue_nonempty),
    .port_busy      (port_busy),
    .words_ahead    (words_ahead),
    .sel_valid      (sel_valid),
    .sel_class      (sel_class),
    .gate_ok        (gate_ok),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  always #6 clk = ~clk;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t %s", $time, text);
    end
  endtask

  // register bus access, held until the acknowledge as csr does
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output logic err);
    @(posedge clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!cfg_ack);
    rdata = cfg_rdata;
    err = cfg_err;
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    access(1'b1, addr, wdata, rdata, err);
    checks++;
    if (err !== expect_err) begin
      fail($sformatf("write %h: err %b, expected %b", addr, err, expect_err));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expect_data, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    access(1'b0, addr, 32'd0, rdata, err);
    checks++;
    if (err !== expect_err || (!expect_err && rdata !== expect_data)) begin
      fail($sformatf("read %h: %h err %b, expected %h err %b", addr, rdata, err, expect_data, expect_err));
    end
  endtask

  function automatic logic [15:0] port_register(input int port, input int register);
    return 16'h5100 + 16'(port * 32) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] entry_address(input int port, input int entry);
    return 16'h5800 + 16'((port * 32 + entry) * 4);
  endfunction

  // reference model of the time and the lists
  logic [63:0] model_time;
  logic [15:0] model_fraction;
  logic [7:0]  model_increment_ns = 8'd12;
  logic [15:0] model_increment_fraction = '0;
  logic [8:0]  model_step;
  logic [31:0] model_memory [256];
  logic [10:0] model_max_sdu [NUM_CLASSES];
  logic [10:0] model_max_sdu_used [NUM_CLASSES];
  logic        model_time_was_set;
  int          model_state [NUM_PORTS];
  int          model_length [NUM_PORTS];
  logic [63:0] model_base [NUM_PORTS];
  logic [7:0]  model_gates [NUM_PORTS];
  int          model_left [NUM_PORTS];
  int          model_index [NUM_PORTS];
  int          model_following [NUM_PORTS];
  logic [31:0] model_next_entry [NUM_PORTS];
  logic [47:0] model_gate_ok;
  logic [5:0]  model_sel_valid;
  logic [17:0] model_sel_class;
  int          entry_changes [NUM_PORTS];
  int          fetches [NUM_PORTS];
  int          gate_rises [NUM_PORTS * NUM_CLASSES];
  int          gate_falls [NUM_PORTS * NUM_CLASSES];
  int          gate_open_cycles [NUM_PORTS * NUM_CLASSES];
  logic        model_armed = 1'b0;
  logic        count_edges = 1'b0;
  logic [5:0]  zero_words = '0;
  int          words_seen [NUM_PORTS][16];
  int          exact_fits = 0;
  int          close_misses = 0;

  function automatic int transmit_time(input int class_index);
    return (int'(model_max_sdu_used[class_index]) + 20) * 80;
  endfunction

  function automatic int words_of(input int port);
    return int'(words_ahead[port * 6 +: 6]);
  endfunction

  function automatic int time_needed(input int port, input int class_index);
    return transmit_time(class_index) + words_of(port) * 320;
  endfunction

  // host writes as the model sees them, applied at the accepting edge
  always @(posedge clk) begin
    if (rst_n && dut.host_start && cfg_write) begin
      int offset;
      int port;
      offset = int'(cfg_addr[11:0]);
      if (offset == 'h00c) begin
        model_time <= {cfg_wdata, dut.time_set_low};
      end
      if (offset == 'h010) begin
        model_increment_ns <= cfg_wdata[23:16];
        model_increment_fraction <= cfg_wdata[15:0];
      end
      if (offset >= 'h020 && offset < 'h040 && offset[1:0] == 0) begin
        model_max_sdu[(offset - 'h20) / 4] <= cfg_wdata[10:0];
      end
      if (offset >= 'h100 && offset < 'h1c0 && offset[1:0] == 0) begin
        port = (offset - 'h100) / 32;
        if ((offset & 'h1f) == 0) begin
          if (!cfg_wdata[0]) begin
            model_state[port] <= 0;
          end else if (model_state[port] == 0) begin
            model_state[port] <= 1;
            model_following[port] <= 0;
            model_next_entry[port] <= model_memory[port * 32];
          end
        end
        if ((offset & 'h1f) == 4 && model_state[port] == 0 && cfg_wdata > 0 && cfg_wdata <= 32) begin
          model_length[port] <= int'(cfg_wdata);
        end
        if ((offset & 'h1f) == 8 && model_state[port] == 0) begin
          model_base[port][31:0] <= cfg_wdata;
        end
        if ((offset & 'h1f) == 12 && model_state[port] == 0) begin
          model_base[port][63:32] <= cfg_wdata;
        end
      end
    end
    if (rst_n && cfg_ack && !cfg_err && cfg_write && cfg_addr[11:8] >= 4'h8 && cfg_addr[11:8] <= 4'ha) begin
      model_memory[cfg_addr[9:2]] = cfg_wdata;
    end
  end

  // model of the time and the list engine
  always @(posedge clk) begin
    if (!rst_n) begin
      model_time <= '0;
      model_fraction <= '0;
      model_step <= 9'd12;
      model_time_was_set <= 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        model_state[port] <= 0;
        model_length[port] <= 1;
        model_base[port] <= '0;
        model_gates[port] <= 8'hff;
        model_left[port] <= 0;
        model_index[port] <= 0;
        model_following[port] <= 0;
      end
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        model_max_sdu[class_index] <= 11'd1522;
        model_max_sdu_used[class_index] <= 11'd1522;
      end
      model_gate_ok <= '1;
      model_sel_valid <= '0;
      model_sel_class <= '0;
    end else begin
      logic [16:0] sum;
      logic [8:0] step_now;
      sum = {1'b0, model_fraction} + {1'b0, model_increment_fraction};
      step_now = {1'b0, model_increment_ns} + 9'(sum[16]);
      model_step <= step_now;

      // the transmission time follows MAX_SDU a cycle later, and a pending
      // list is not started in the cycle after a time set
      model_max_sdu_used <= model_max_sdu;
      model_time_was_set <= dut.host_start && cfg_write && cfg_addr[11:0] == 12'h00c;
      if (!(dut.host_start && cfg_write && cfg_addr[11:0] == 12'h00c)) begin
        model_time <= model_time + 64'(step_now);
        model_fraction <= sum[15:0];
      end else begin
        model_fraction <= '0;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (dut.host_start && cfg_write && cfg_addr[11:0] == 12'(32'h100 + port * 32)) begin
          if (!cfg_wdata[0]) begin
            model_gates[port] <= 8'hff;
            model_left[port] <= 0;
            model_index[port] <= 0;
          end
        end else if (model_state[port] == 1 && model_time >= model_base[port] && !model_time_was_set) begin
          model_state[port] <= 2;
          model_gates[port] <= model_next_entry[port][31:24];
          model_left[port] <= int'(model_next_entry[port][23:0]);
          model_index[port] <= model_following[port];
          model_following[port] <= (model_following[port] + 1) % model_length[port];
          model_next_entry[port] <= model_memory[port * 32 + (model_following[port] + 1) % model_length[port]];
          entry_changes[port]++;
        end else if (model_state[port] == 2) begin
          int after;
          after = model_left[port] - int'(model_step);
          if (after <= 0) begin
            model_gates[port] <= model_next_entry[port][31:24];
            model_left[port] <= after + int'(model_next_entry[port][23:0]);
            model_index[port] <= model_following[port];
            model_following[port] <= (model_following[port] + 1) % model_length[port];
            model_next_entry[port] <= model_memory[port * 32 + (model_following[port] + 1) % model_length[port]];
            entry_changes[port]++;
          end else begin
            model_left[port] <= after;
          end
        end
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          model_gate_ok[port * 8 + class_index] <= model_state[port] != 2 || (model_gates[port][class_index] && model_left[port] >= time_needed(port, class_index));
        end
        model_sel_valid[port] <= 1'b0;
        model_sel_class[port * 3 +: 3] <= '0;
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (queue_nonempty[port * 8 + class_index] && model_gate_ok[port * 8 + class_index] && !port_busy[port]) begin
            model_sel_valid[port] <= 1'b1;
            model_sel_class[port * 3 +: 3] <= 3'(class_index);
          end
        end
      end
    end
  end

  // compare after every edge
  always @(negedge clk) begin
    if (rst_n && model_armed) begin
      checks++;
      if (dut.time_ns !== model_time) begin
        fail($sformatf("time %0d, model %0d", dut.time_ns, model_time));
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (dut.list_state[port] != 2'(model_state[port])) begin
          fail($sformatf("port %0d state %0d, model %0d", port, dut.list_state[port], model_state[port]));
        end
        if (model_state[port] == 2 && ($signed(dut.time_left[port]) != model_left[port] || dut.current_gates[port] != model_gates[port] || 32'(dut.current_index[port]) != model_index[port])) begin
          fail($sformatf("port %0d entry %0d gates %h left %0d, model entry %0d gates %h left %0d", port, dut.current_index[port], dut.current_gates[port], $signed(dut.time_left[port]), model_index[port], model_gates[port], model_left[port]));
        end
      end
      if (gate_ok !== model_gate_ok) begin
        fail($sformatf("gate_ok %h, model %h", gate_ok, model_gate_ok));
      end
      if (sel_valid !== model_sel_valid || (sel_class & {{3{sel_valid[5]}}, {3{sel_valid[4]}}, {3{sel_valid[3]}}, {3{sel_valid[2]}}, {3{sel_valid[1]}}, {3{sel_valid[0]}}}) !== (model_sel_class & {{3{model_sel_valid[5]}}, {3{model_sel_valid[4]}}, {3{model_sel_valid[3]}}, {3{model_sel_valid[2]}}, {3{model_sel_valid[1]}}, {3{model_sel_valid[0]}}})) begin
        fail($sformatf("selection %b %h, model %b %h", sel_valid, sel_class, model_sel_valid, model_sel_class));
      end
    end
  end

  // gate edges and list reads seen at the outputs
  logic [47:0] gate_ok_before;

  always @(posedge clk) begin
    gate_ok_before <= gate_ok;
    if (rst_n && dut.sent_fetch) begin
      fetches[dut.sent_port]++;
    end
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (count_edges && gate_ok[bit_index] && !gate_ok_before[bit_index]) begin
        gate_rises[bit_index]++;
      end
      if (count_edges && !gate_ok[bit_index] && gate_ok_before[bit_index]) begin
        gate_falls[bit_index]++;
      end
      if (count_edges && gate_ok[bit_index]) begin
        gate_open_cycles[bit_index]++;
      end
    end
  end

  // words ahead at the gate check, and the margins they leave
  always @(posedge clk) begin
    if (rst_n && model_armed) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (model_state[port] == 2) begin
          words_seen[port][words_of(port)]++;
          for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            if (model_gates[port][class_index] && words_of(port) > 0 && model_left[port] == time_needed(port, class_index)) begin
              exact_fits++;
            end
            if (model_gates[port][class_index] && words_of(port) > 0 && model_left[port] == time_needed(port, class_index) - 1) begin
              close_misses++;
            end
          end
        end
      end
    end
  end

  // queue and busy stimulus
  always @(posedge clk) begin
    #2;
    queue_nonempty = {$urandom, $urandom};
    port_busy = 6'($urandom) & 6'($urandom);
  end

  // words ahead stimulus
  // half of the values are steered so that T(c) + W x 320 ns comes within
  // 160 ns of the time left of an open class, because uniform values almost
  // never land on the exact fit or the 1 ns miss
  always @(posedge clk) begin
    #2;
    for (int port = 0; port < NUM_PORTS; port++) begin
      int words;
      int margins [$];
      margins.delete();
      words = $urandom_range(15, 0);
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        int margin;
        margin = model_left[port] - transmit_time(class_index);
        if (model_state[port] == 2 && model_gates[port][class_index] && margin >= -160 && margin < 15 * 320 + 160) begin
          margins.push_back(margin);
        end
      end
      if (margins.size() > 0 && $urandom_range(1, 0) == 1) begin
        words = (margins[$urandom_range(margins.size() - 1, 0)] + 160) / 320;
      end
      if (zero_words[port]) begin
        words = 0;
      end
      words_ahead[port * 6 +: 6] = 6'(words);
    end
  end

  task automatic wait_entry(input int port, input int entry, input int minimum_left);
    int guard;
    guard = 0;
    while (!(model_state[port] == 2 && model_index[port] == entry && model_left[port] > minimum_left)) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        fail($sformatf("port %0d never reached entry %0d", port, entry));
        return;
      end
    end
  endtask

  task automatic start_list(input int port, input logic [31:0] entries [], input int delay_ns);
    logic [63:0] base;
    for (int entry = 0; entry < entries.size(); entry++) begin
      write_expect(entry_address(port, entry), entries[entry], 1'b0);
    end
    write_expect(port_register(port, 1), 32'(entries.size()), 1'b0);
    base = model_time + 64'(delay_ns);
    write_expect(port_register(port, 2), base[31:0], 1'b0);
    write_expect(port_register(port, 3), base[63:32], 1'b0);
    write_expect(port_register(port, 0), 32'd1, 1'b0);
  endtask

  initial begin
    logic [31:0] rdata;
    logic err;
    logic [31:0] list [];
    int reads_before;

    for (int address = 0; address < 256; address++) begin
      model_memory[address] = '0;
      dut.u_gcl.u_macro.mem[address] = '0;
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    model_armed = 1'b1;

    // reset values and refused accesses
    read_expect(16'h5010, 32'h000c_0000, 1'b0);
    read_expect(16'h5020, 32'd1522, 1'b0);
    read_expect(16'h503c, 32'd1522, 1'b0);
    read_expect(port_register(0, 0), 32'd0, 1'b0);
    read_expect(port_register(5, 1), 32'd1, 1'b0);
    write_expect(16'h5000, 32'd5, 1'b1);
    read_expect(16'h500c, 32'd0, 1'b1);
    read_expect(16'h5ffc, 32'd0, 1'b1);
    read_expect(16'h5b00, 32'd0, 1'b1);
    read_expect(16'h5002, 32'd0, 1'b1);
    write_expect(port_register(0, 1), 32'd0, 1'b1);
    write_expect(port_register(0, 1), 32'd33, 1'b1);
    write_expect(port_register(0, 4), 32'd0, 1'b1);
    write_expect(port_register(6, 0), 32'd1, 1'b1);

    // time set across the 32-bit boundary and a consistent read of both halves
    write_expect(16'h5008, 32'hffff_f000, 1'b0);
    write_expect(16'h500c, 32'd7, 1'b0);
    read_expect(16'h5008, 32'hffff_f000, 1'b0);
    repeat (400) @(posedge clk);
    access(1'b0, 16'h5000, 32'd0, rdata, err);
    read_expect(16'h5004, 32'd8, 1'b0);
    checks++;
    if (err || rdata > 32'h0000_2000) begin
      fail($sformatf("time low after wrap %h", rdata));
    end

    // fractional increment, 12.5 ns a cycle, then back to 12
    write_expect(16'h5010, 32'h000c_8000, 1'b0);
    repeat (50) @(posedge clk);
    write_expect(16'h5010, 32'h000c_0000, 1'b0);

    // per-class maximum SDU: 100, 64 and 400 bytes for classes 7, 6 and 5
    write_expect(16'h503c, 32'd100, 1'b0);
    write_expect(16'h5038, 32'd64, 1'b0);
    write_expect(16'h5034, 32'd400, 1'b0);
    read_expect(16'h503c, 32'd100, 1'b0);

    // port 0: three entries, the last long enough for the 1522-byte classes
    list = new[3];
    list[0] = {8'b1100_0001, 24'd20000};
    list[1] = {8'b0110_0000, 24'd8000};
    list[2] = {8'b1111_1111, 24'd150000};
    start_list(0, list, 3000);
    write_expect(port_register(0, 1), 32'd2, 1'b1);
    write_expect(port_register(0, 2), 32'd2, 1'b1);

    // port 1: one entry, class 7 open
    list = new[1];
    list[0] = {8'b1000_0000, 24'd12000};
    start_list(1, list, 500);

    // port 2: 32 short entries, intervals off the 12 ns grid
    list = new[32];
    for (int entry = 0; entry < 32; entry++) begin
      list[entry] = {8'(entry * 37 + 1), 24'(300 + entry * 7)};
    end
    start_list(2, list, 1000);

    // ports 3 to 5
    list = new[2];
    list[0] = {8'b1010_1010, 24'd40001};
    list[1] = {8'b0101_0101, 24'd13337};
    start_list(3, list, 7000);
    list[0] = {8'b1110_0000, 24'd9999};
    list[1] = {8'b0000_0000, 24'd999};
    start_list(4, list, 20000);
    list = new[4];
    // port 5: each class open for exactly its transmission time, then one
    // step less, so gate_ok must pulse for one cycle in the first entry only
    list[0] = {8'b1000_0000, 24'd9600};
    list[1] = {8'b1000_0000, 24'd9588};
    list[2] = {8'b0100_0000, 24'd6720};
    list[3] = {8'b0100_0000, 24'd6708};
    start_list(5, list, 4000);

    // pending state reads back, then the lists run
    read_expect(port_register(4, 4), 32'h00ff_0001, 1'b0);
    repeat (3000) @(posedge clk);

    // port 5 opens classes 7 and 6 for exactly T(c), so its words stay at
    // zero while the gate edges are counted
    zero_words[5] = 1'b1;
    repeat (2) @(posedge clk);
    count_edges = 1'b1;

    // host reads of list entries while the engine runs
    for (int entry = 0; entry < 32; entry++) begin
      read_expect(entry_address(2, entry), model_memory[64 + entry], 1'b0);
    end

    // writes to a running list: entry 2 is neither current nor prefetched,
    // entry 1 is prefetched, entry 0 is current
    wait_entry(0, 0, 6000);
    write_expect(entry_address(0, 2), {8'b0000_1111, 24'd150000}, 1'b0);
    write_expect(entry_address(0, 1), {8'b1000_0001, 24'd10000}, 1'b0);
    write_expect(entry_address(0, 0), {8'b0000_0000, 24'd20000}, 1'b0);
    wait_entry(0, 1, 1000);
    checks++;
    if (dut.current_gates[0] != 8'b0110_0000) begin
      fail("prefetched entry 1 did not keep its old value");
    end
    wait_entry(0, 2, 1000);
    checks++;
    if (dut.current_gates[0] != 8'b0000_1111) begin
      fail("entry 2 written ahead of its read did not take effect");
    end
    wait_entry(0, 0, 1000);
    checks++;
    if (dut.current_gates[0] != 8'b0000_0000) begin
      fail("current entry 0 did not take its new value on the next round");
    end
    wait_entry(0, 1, 1000);
    checks++;
    if (dut.current_gates[0] != 8'b1000_0001) begin
      fail("entry 1 did not take its new value on the next round");
    end

    // refused while enabled
    write_expect(port_register(3, 3), 32'd1, 1'b1);

    // disable and restart port 3
    wait_entry(3, 1, 2000);
    write_expect(port_register(3, 0), 32'd0, 1'b0);
    read_expect(port_register(3, 4), 32'h00ff_0000, 1'b0);
    repeat (200) @(posedge clk);
    list = new[2];
    list[0] = {8'b1111_0000, 24'd125000};
    list[1] = {8'b0000_1111, 24'd5000};
    start_list(3, list, 3000);

    repeat (40000) @(posedge clk);

    // every gate edge has been seen, and each list read once per change
    for (int port = 0; port < NUM_PORTS; port++) begin
      checks++;
      if (fetches[port] < entry_changes[port] || fetches[port] > entry_changes[port] + 3) begin
        fail($sformatf("port %0d: %0d list reads for %0d entry changes", port, fetches[port], entry_changes[port]));
      end
    end
    checks++;
    if (gate_falls[1 * 8 + 7] < 10 || gate_falls[5 * 8 + 7] < 10 || gate_falls[5 * 8 + 6] < 10 || gate_rises[0 * 8 + 0] < 1 || gate_open_cycles[5 * 8 + 7] != gate_rises[5 * 8 + 7] || gate_open_cycles[5 * 8 + 6] != gate_rises[5 * 8 + 6]) begin
      fail($sformatf("gate edges: %0d %0d %0d %0d, one-cycle openings %0d of %0d and %0d of %0d", gate_falls[1 * 8 + 7], gate_falls[5 * 8 + 7], gate_falls[5 * 8 + 6], gate_rises[0 * 8 + 0], gate_open_cycles[5 * 8 + 7], gate_rises[5 * 8 + 7], gate_open_cycles[5 * 8 + 6], gate_rises[5 * 8 + 6]));
    end
    zero_words[5] = 1'b0;

    // maximum SDU changed under running lists
    write_expect(16'h503c, 32'd20, 1'b0);
    repeat (3000) @(posedge clk);
    write_expect(16'h503c, 32'd100, 1'b0);

    // port 4 restarted by a time set onto its base, then by the time counting
    // up to a base on a 256 ns boundary and to one just above it
    write_expect(port_register(4, 0), 32'd0, 1'b0);
    write_expect(port_register(4, 2), 32'h0000_1000, 1'b0);
    write_expect(port_register(4, 3), 32'd9, 1'b0);
    write_expect(port_register(4, 0), 32'd1, 1'b0);
    write_expect(16'h5008, 32'h0000_1000, 1'b0);
    write_expect(16'h500c, 32'd9, 1'b0);
    repeat (100) @(posedge clk);
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] base_low;
      base_low = trial == 0 ? 32'h0010_0000 : 32'h0010_0005;
      write_expect(port_register(4, 0), 32'd0, 1'b0);
      write_expect(port_register(4, 2), base_low, 1'b0);
      write_expect(16'h5008, base_low - 32'd700, 1'b0);
      write_expect(16'h500c, 32'd9, 1'b0);
      write_expect(port_register(4, 0), 32'd1, 1'b0);
      repeat (200) @(posedge clk);
      checks++;
      if (dut.list_state[4] != 2'd2) begin
        fail($sformatf("port 4 did not start at base %h", base_low));
      end
    end

    // every word count on every running list, and both sides of the edge
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int words = 0; words < 16; words++) begin
        checks++;
        if (words_seen[port][words] == 0) begin
          fail($sformatf("port %0d: list never checked with %0d words ahead", port, words));
        end
      end
    end
    checks++;
    if (exact_fits < 20 || close_misses < 20) begin
      fail($sformatf("word term edges: %0d exact fits, %0d misses by 1 ns", exact_fits, close_misses));
    end

    $display("tx_select: %0d checks, %0d port 1 class 7 gate closings, %0d list reads, %0d exact fits and %0d misses by 1 ns with words ahead", checks, gate_falls[15], fetches[0] + fetches[1] + fetches[2] + fetches[3] + fetches[4] + fetches[5], exact_fits, close_misses);
    if (errors == 0) begin
      $display("PASS tb_tx_select");
    end else begin
      $display("FAIL tb_tx_select: %0d errors", errors);
    end
    $finish;
  end

endmodule
