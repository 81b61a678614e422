`timescale 1ns/1ps

module galeras_tsw_tb;

  localparam int NUM_PORTS = 6;
  localparam int MAX_FRAMES = 4096;
  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int MAX_NIBBLES = 8192;
  localparam int MAX_ERRORS = 40;

  // outcome codes written by the case generator
  localparam logic [2:0] ABSENT = 3'd0;
  localparam logic [2:0] INTACT = 3'd1;
  localparam logic [2:0] SHORTENED = 3'd2;
  localparam logic [2:0] INTACT_OR_ABSENT = 3'd3;
  localparam logic [2:0] ANY = 3'd4;
  localparam logic [2:0] SHORTENED_OR_ABSENT = 3'd5;

  // script commands
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_FRAME = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_DRAIN = 4'd3;
  localparam logic [3:0] OP_REG = 4'd4;
  localparam logic [3:0] OP_EVENT = 4'd5;
  localparam logic [3:0] OP_MARK = 4'd6;
  localparam logic [3:0] OP_IDLE = 4'd7;
  localparam logic [3:0] OP_SYNC = 4'd8;
  localparam logic [3:0] OP_SYNC_TX = 4'd9;
  localparam logic [3:0] OP_WINDOW = 4'd10;
  localparam logic [3:0] OP_UNTIL = 4'd11;
  localparam logic [3:0] OP_GATE = 4'd12;

  // frame flags
  localparam int FLAG_RX_ER = 0;
  localparam int FLAG_DRIBBLE = 1;
  localparam int FLAG_TRUNCATE = 2;
  localparam int FLAG_STRICT = 3;
  localparam int FLAG_PREAMBLE_ERROR = 4;
  localparam int FLAG_PREAMBLE_ONLY = 5;

  // timing expectations
  localparam logic [3:0] TIMING_NONE = 4'd0;
  localparam logic [3:0] TIMING_CUT = 4'd1;
  localparam logic [3:0] TIMING_STORE = 4'd2;

  localparam real FOREVER = 1.0e30;

  // interframe gap in transmit clocks
  localparam int GAP_CLOCKS = 24;

  localparam logic [15:0] PORT_STATUS = 16'h0100;

  // design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         host_clk;
  logic         host_rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         rx_clk [NUM_PORTS];
  logic         rx_rst_n [NUM_PORTS];
  logic [3:0]   rxd [NUM_PORTS];
  logic         rx_dv [NUM_PORTS];
  logic         rx_er [NUM_PORTS];
  logic         tx_clk [NUM_PORTS];
  logic         tx_rst_n [NUM_PORTS];
  logic [3:0]   txd [NUM_PORTS];
  logic         tx_en [NUM_PORTS];
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_err;
  logic [31:0]  reg_rdata;
  logic         core_stop_req;
  logic         core_stop_ack;
  logic [127:0] pt_wr_in;
  logic [127:0] pt_wr_out;
  logic [127:0] pt_rd_in;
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
    .mii0_rxd      (rxd[0]),
    .mii0_rx_dv    (rx_dv[0]),
    .mii0_rx_er    (rx_er[0]),
    .mii0_tx_clk   (tx_clk[0]),
    .mii0_tx_rst_n (tx_rst_n[0]),
    .mii0_txd      (txd[0]),
    .mii0_tx_en    (tx_en[0]),
    .mii1_rx_clk   (rx_clk[1]),
    .mii1_rx_rst_n (rx_rst_n[1]),
    .mii1_rxd      (rxd[1]),
    .mii1_rx_dv    (rx_dv[1]),
    .mii1_rx_er    (rx_er[1]),
    .mii1_tx_clk   (tx_clk[1]),
    .mii1_tx_rst_n (tx_rst_n[1]),
    .mii1_txd      (txd[1]),
    .mii1_tx_en    (tx_en[1]),
    .mii2_rx_clk   (rx_clk[2]),
    .mii2_rx_rst_n (rx_rst_n[2]),
    .mii2_rxd      (rxd[2]),
    .mii2_rx_dv    (rx_dv[2]),
    .mii2_rx_er    (rx_er[2]),
    .mii2_tx_clk   (tx_clk[2]),
    .mii2_tx_rst_n (tx_rst_n[2]),
    .mii2_txd      (txd[2]),
    .mii2_tx_en    (tx_en[2]),
    .mii3_rx_clk   (rx_clk[3]),
    .mii3_rx_rst_n (rx_rst_n[3]),
    .mii3_rxd      (rxd[3]),
    .mii3_rx_dv    (rx_dv[3]),
    .mii3_rx_er    (rx_er[3]),
    .mii3_tx_clk   (tx_clk[3]),
    .mii3_tx_rst_n (tx_rst_n[3]),
    .mii3_txd      (txd[3]),
    .mii3_tx_en    (tx_en[3]),
    .mii4_rx_clk   (rx_clk[4]),
    .mii4_rx_rst_n (rx_rst_n[4]),
    .mii4_rxd      (rxd[4]),
    .mii4_rx_dv    (rx_dv[4]),
    .mii4_rx_er    (rx_er[4]),
    .mii4_tx_clk   (tx_clk[4]),
    .mii4_tx_rst_n (tx_rst_n[4]),
    .mii4_txd      (txd[4]),
    .mii4_tx_en    (tx_en[4]),
    .mii5_rx_clk   (rx_clk[5]),
    .mii5_rx_rst_n (rx_rst_n[5]),
    .mii5_rxd      (rxd[5]),
    .mii5_rx_dv    (rx_dv[5]),
    .mii5_rx_er    (rx_er[5]),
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
    .pt_wr_in      (pt_wr_in),
    .pt_wr_out     (pt_wr_out),
    .pt_rd_in      (pt_rd_in),
    .pt_rd_out     (pt_rd_out)
  );

  // run settings
  string test_name;
  real core_period = 12.0;
  real host_period = 20.0;
  real phy_period = 40.0;
  real test_period = 40.0;
  longint unsigned seed;
  int errors;
  int checks;
  bit verbose;

  // script and frame table
  logic [31:0] script [SCRIPT_WORDS];
  int frame_count;
  int frame_offset [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_port [MAX_FRAMES];
  logic [7:0] frame_flags [MAX_FRAMES];
  int frame_gap [MAX_FRAMES];
  int frame_error_byte [MAX_FRAMES];
  logic [17:0] frame_expect [MAX_FRAMES];
  logic [3:0] frame_timing [MAX_FRAMES];
  logic [3:0] frame_group [MAX_FRAMES];
  logic [7:0] frame_class [MAX_FRAMES];
  bit frame_defined [MAX_FRAMES];
  bit frame_started [MAX_FRAMES];
  bit frame_ended [MAX_FRAMES];
  bit frame_relaxed [MAX_FRAMES];
  real rx_start_time [MAX_FRAMES];
  real rx_end_time [MAX_FRAMES];
  bit [5:0] frame_seen [MAX_FRAMES];
  int window_port [MAX_FRAMES];
  real window_from [MAX_FRAMES];
  real window_to [MAX_FRAMES];
  real reference_time;

  // open gate windows of one class on one port, after the reference mark
  localparam int MAX_GATES = 32;
  int gate_count;
  int gate_port [MAX_GATES];
  int gate_class [MAX_GATES];
  real gate_from [MAX_GATES];
  real gate_to [MAX_GATES];
  int gate_frames [MAX_GATES];

  bit [5:0] frame_cut [MAX_FRAMES];
  logic [17:0] frame_original [MAX_FRAMES];
  bit [5:0] frame_intact [MAX_FRAMES];
  bit [5:0] frame_shortened [MAX_FRAMES];
  longint unsigned rx_start_cycle [MAX_FRAMES];

  // receive drivers
  int rx_queue [NUM_PORTS][MAX_FRAMES];
  int rx_head [NUM_PORTS];
  int rx_tail [NUM_PORTS];
  bit rx_active [NUM_PORTS];
  int rx_frame [NUM_PORTS];
  int rx_nibble [NUM_PORTS];
  int rx_total [NUM_PORTS];
  int rx_idle [NUM_PORTS];
  bit rx_abandon [NUM_PORTS];
  event rx_stepped;
  bit sync_waiting;

  // transmit monitors
  bit tx_in_frame [NUM_PORTS];
  int tx_nibbles [NUM_PORTS];
  real tx_first_time [NUM_PORTS];
  real tx_last_time [NUM_PORTS];
  int tx_quiet [NUM_PORTS];
  int tx_gap [NUM_PORTS];
  logic [3:0] tx_nibble [NUM_PORTS][MAX_NIBBLES];
  logic [7:0] tx_byte [NUM_PORTS][MAX_NIBBLES / 2];
  real last_tx_time;
  real last_rx_time;
  real last_event_time;
  int tx_frames [NUM_PORTS];
  int fragments;
  int shortened_seen;
  int corrupted_good;

  // clock control
  bit core_run = 1'b1;
  bit rx_run [NUM_PORTS] = '{default: 1'b0};
  bit tx_run [NUM_PORTS] = '{default: 1'b0};
  bit test_run = 1'b0;
  bit clocks_go = 1'b0;
  bit rx_error_hold [NUM_PORTS] = '{default: 1'b0};
  real core_restart_offset = 0.0;
  real rx_restart_offset [NUM_PORTS];
  real tx_restart_offset [NUM_PORTS];
  longint unsigned core_cycles;
  longint unsigned host_cycles;

  // clock stops as the clockstop run reports them, the core as port -1
  localparam int MAX_STOPS = 32;
  int stop_count;
  int stop_port [MAX_STOPS];
  string stop_clocks [MAX_STOPS];
  bit stop_receive [MAX_STOPS];
  bit stop_transmit [MAX_STOPS];
  int stop_busy [MAX_STOPS];
  real stop_time [MAX_STOPS];
  longint unsigned stop_cycle [MAX_STOPS];
  real restart_time [MAX_STOPS];
  longint unsigned restart_cycle [MAX_STOPS];
  real return_time [MAX_STOPS];
  longint unsigned return_cycle [MAX_STOPS];
  int core_stop_record = -1;

  // disturbance windows: frames that start before these times are relaxed
  real rx_disturb_until [NUM_PORTS];
  real tx_disturb_until [NUM_PORTS];
  real stop_disturb_from;
  real stop_disturb_until;
  real reset_disturb_until;
  bit fragments_allowed;

  // pass-through
  logic [127:0] pt_wr_history [3];
  logic [127:0] pt_rd_history [3];
  int pt_valid_cycles;
  bit pt_random;

  // workload window
  real mark_start_time;
  real mark_end_time;
  longint unsigned mark_start_cycles;
  longint unsigned mark_end_cycles;

  // random numbers of the bench's own, so that runs repeat whatever the simulator seed
  function automatic logic [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() & 32'hffff) / 65536.0;
  endfunction

  // error reporting
  function automatic void error(string message);
    errors++;
    if (errors == 1) begin
      $display("BENCH FAIL: %s at %0.1f ns in run %s", message, $realtime, test_name);
    end else if (errors <= MAX_ERRORS) begin
      $display("error: %s at %0.1f ns", message, $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("note: %0.1f ns: %s", $realtime, message);
  endfunction

  // frame bytes from the script
  function automatic logic [7:0] frame_byte(int id, int index);
    logic [31:0] word;
    word = script[frame_offset[id] + 4 + index / 4];
    return word[8 * (index % 4) +: 8];
  endfunction

  function automatic logic [2:0] expected(int id, int port);
    return frame_expect[id][3 * port +: 3];
  endfunction

  function automatic void set_expected(int id, int port, logic [2:0] code);
    frame_expect[id][3 * port +: 3] = code;
  endfunction

  // crc of the first count bytes captured on a transmit port
  function automatic logic [31:0] tx_fcs(int port, int count);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int index = 0; index < count; index++) begin
      crc = crc ^ {24'd0, tx_byte[port][index]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] tx_tail(int port, int count);
    return {tx_byte[port][count - 1], tx_byte[port][count - 2], tx_byte[port][count - 3], tx_byte[port][count - 4]};
  endfunction

  // relaxation of expectations around resets and clock stops
  function automatic void relax(int id, int port, bit even_absent);
    logic [2:0] code;
    code = expected(id, port);
    if (code != ABSENT || even_absent) begin
      if (code != ANY) begin
        frame_relaxed[id] = 1'b1;
      end
      set_expected(id, port, ANY);
    end
  endfunction

  function automatic void relax_at_start(int id);
    int port;
    real now;
    now = $realtime;
    port = frame_port[id];
    if (frame_flags[id][FLAG_STRICT]) begin
      return;
    end
    if (now < reset_disturb_until) begin
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        relax(id, egress, 1'b1);
      end
    end
    if (now < rx_disturb_until[port] || (now >= stop_disturb_from && now < stop_disturb_until)) begin
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        relax(id, egress, 1'b0);
      end
    end
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      if (now < tx_disturb_until[egress]) begin
        relax(id, egress, 1'b0);
      end
    end
  endfunction

  // receive side, one nibble per receive clock
  function automatic void rx_drive_idle(int port);
    rxd[port] = 4'd0;
    rx_dv[port] = rx_error_hold[port];
    rx_er[port] = rx_error_hold[port];
  endfunction

  function automatic void rx_finish(int port);
    int id;
    id = rx_frame[port];
    rx_active[port] = 1'b0;
    frame_ended[id] = 1'b1;
    rx_end_time[id] = $realtime;
    if (verbose) begin
      note($sformatf("port %0d ends receiving frame %0d", port, id));
    end
    last_rx_time = $realtime;
    rx_idle[port] = 0;
    rx_drive_idle(port);
  endfunction

  function automatic void rx_step(int port);
    int id;
    int data_nibble;
    logic [7:0] value;

    if (rx_active[port] && rx_abandon[port]) begin
      for (int egress = 0; egress < NUM_PORTS; egress++) begin
        relax(rx_frame[port], egress, 1'b0);
      end
      rx_finish(port);
    end
    rx_abandon[port] = 1'b0;

    if (!rx_active[port]) begin
      rx_idle[port]++;
      if (rx_head[port] == rx_tail[port]) begin
        rx_drive_idle(port);
        return;
      end
      id = rx_queue[port][rx_head[port]];
      if (rx_idle[port] < 2 * frame_gap[id]) begin
        rx_drive_idle(port);
        return;
      end
      rx_head[port] = (rx_head[port] + 1) % MAX_FRAMES;
      rx_active[port] = 1'b1;
      rx_frame[port] = id;
      rx_nibble[port] = 0;
      rx_total[port] = 16 + 2 * frame_length[id] + (frame_flags[id][FLAG_DRIBBLE] ? 1 : 0);
      if (frame_flags[id][FLAG_TRUNCATE]) begin
        rx_total[port] = 16 + 2 * frame_error_byte[id];
      end
      if (frame_flags[id][FLAG_PREAMBLE_ONLY]) begin
        rx_total[port] = 10;
      end
      frame_started[id] = 1'b1;
      rx_start_time[id] = $realtime;
      rx_start_cycle[id] = core_cycles;
      if (verbose) begin
        note($sformatf("port %0d starts receiving frame %0d (%0d bytes)", port, id, frame_length[id]));
      end
      relax_at_start(id);
    end else if (rx_nibble[port] + 1 >= rx_total[port]) begin
      rx_finish(port);
      return;
    end else begin
      rx_nibble[port]++;
    end

    id = rx_frame[port];
    rx_dv[port] = 1'b1;
    rx_er[port] = 1'b0;
    if (rx_nibble[port] == 6 && frame_flags[id][FLAG_PREAMBLE_ERROR]) begin
      rxd[port] = 4'h7;
    end else if (rx_nibble[port] < 15) begin
      rxd[port] = 4'h5;
    end else if (rx_nibble[port] == 15) begin
      rxd[port] = 4'hd;
    end else begin
      data_nibble = rx_nibble[port] - 16;
      if (data_nibble / 2 < frame_length[id]) begin
        value = frame_byte(id, data_nibble / 2);
        rxd[port] = data_nibble[0] ? value[7:4] : value[3:0];
      end else begin
        rxd[port] = 4'ha;
      end
      if (frame_flags[id][FLAG_RX_ER] && data_nibble / 2 == frame_error_byte[id]) begin
        rx_er[port] = 1'b1;
      end
    end
  endfunction

  // transmit side: the frame is judged when TX_EN falls
  function automatic int frame_identity(int port, int count);
    int offset;
    offset = 14;
    if (count >= 14 && tx_byte[port][12] == 8'h81 && tx_byte[port][13] == 8'h00) begin
      offset = 18;
    end
    if (count < offset + 4) begin
      return -1;
    end
    if (tx_byte[port][offset - 2] != 8'h88 || tx_byte[port][offset - 1] != 8'hb5) begin
      return -1;
    end
    if (tx_byte[port][offset] != 8'h47 || tx_byte[port][offset + 1] != 8'h54) begin
      return -1;
    end
    return {tx_byte[port][offset + 2], tx_byte[port][offset + 3]};
  endfunction

  function automatic string head_bytes(int port, int count);
    string text;
    text = "";
    for (int index = 0; index < count && index < 24; index++) begin
      text = {text, $sformatf("%02h", tx_byte[port][index])};
    end
    return text;
  endfunction

  function automatic int first_difference(int port, int id, int count);
    for (int index = 0; index < count; index++) begin
      if (index >= frame_length[id] || tx_byte[port][index] != frame_byte(id, index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // a copy cut short before its frame number is matched against the frames expected cut short at the port
  function automatic int short_copy(int port, int count);
    logic [2:0] code;
    int received;
    if (count < 8 || ~tx_fcs(port, count - 4) != tx_tail(port, count)) begin
      return -1;
    end
    for (int id = 1; id < frame_count; id++) begin
      code = expected(id, port);
      received = frame_flags[id][FLAG_TRUNCATE] ? frame_error_byte[id] : frame_length[id];
      if (frame_defined[id] && frame_started[id] && !frame_seen[id][port]
          && (code == SHORTENED || code == SHORTENED_OR_ABSENT) && count <= received - 4
          && first_difference(port, id, count - 4) < 0) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic string code_name(logic [2:0] code);
    case (code)
      ABSENT: return "absent";
      INTACT: return "intact";
      SHORTENED: return "shortened";
      INTACT_OR_ABSENT: return "intact or absent";
      ANY: return "any";
      SHORTENED_OR_ABSENT: return "shortened or absent";
      default: return "unknown";
    endcase
  endfunction

  // the reference mark follows the time set by a register access, so the
  // bench times run slightly behind the time register and the end check is
  // lenient by that much
  function automatic void check_gate(int port, int id);
    real start;
    real finish;
    int found;
    bit listed;
    start = tx_first_time[port] - reference_time;
    finish = tx_last_time[port] - reference_time;
    found = -1;
    listed = 1'b0;
    for (int index = 0; index < gate_count; index++) begin
      if (gate_port[index] == port && gate_class[index] == int'(frame_class[id])) begin
        listed = 1'b1;
        if (start >= gate_from[index] && start < gate_to[index]) begin
          found = index;
        end
      end
    end
    if (!listed) begin
      return;
    end
    if (found < 0) begin
      error($sformatf("port %0d frame %0d (class %0d) started %0.1f ns after the time was set, with its gate closed",
                      port, id, frame_class[id], start));
      return;
    end
    if (finish > gate_to[found]) begin
      error($sformatf("port %0d frame %0d (class %0d) ended %0.1f ns after the time was set, %0.1f ns after its gate closed",
                      port, id, frame_class[id], finish, finish - gate_to[found]));
    end

    // frames queued before the window opens leave back to back
    if (gate_frames[found] > 0 && tx_gap[port] > GAP_CLOCKS) begin
      error($sformatf("port %0d frame %0d (class %0d) started %0d transmit clocks after the frame before it, not %0d",
                      port, id, frame_class[id], tx_gap[port], GAP_CLOCKS));
    end
    gate_frames[found]++;
  endfunction

  function automatic void tx_check(int port);
    int count;
    int id;
    int mismatch;
    int received;
    bit good;
    bit intact;
    bit shortened;
    bit cut;
    logic [2:0] code;
    string seen;

    tx_frames[port]++;
    checks++;
    if (tx_nibbles[port] > MAX_NIBBLES) begin
      error($sformatf("port %0d sent a burst of %0d nibbles", port, tx_nibbles[port]));
      return;
    end
    // a transmit reset cuts the wire at any nibble, which the PHY discards as a fragment
    if (tx_nibbles[port] < 16 || tx_nibbles[port] % 2 != 0) begin
      if (fragments_allowed) begin
        fragments++;
      end else begin
        error($sformatf("port %0d sent a burst of %0d nibbles", port, tx_nibbles[port]));
      end
      return;
    end
    for (int index = 0; index < 15; index++) begin
      if (tx_nibble[port][index] != 4'h5) begin
        error($sformatf("port %0d preamble nibble %0d is %h", port, index, tx_nibble[port][index]));
        return;
      end
    end
    if (tx_nibble[port][15] != 4'hd) begin
      error($sformatf("port %0d start delimiter nibble is %h", port, tx_nibble[port][15]));
      return;
    end
    count = (tx_nibbles[port] - 16) / 2;
    for (int index = 0; index < count; index++) begin
      tx_byte[port][index] = {tx_nibble[port][16 + 2 * index + 1], tx_nibble[port][16 + 2 * index]};
    end
    good = count >= 8 && tx_fcs(port, count - 4) == tx_tail(port, count);

    id = frame_identity(port, count);
    if (!good && (id <= 0 || id >= MAX_FRAMES || !frame_defined[id])) begin
      id = short_copy(port, count);
    end
    if (id <= 0 || id >= MAX_FRAMES || !frame_defined[id]) begin
      if (good) begin
        corrupted_good++;
        error($sformatf("port %0d sent a %0d-byte frame with a good FCS that the bench never sent (%s)", port, count,
                        head_bytes(port, count)));
      end else if (fragments_allowed) begin
        fragments++;
      end else begin
        error($sformatf("port %0d sent an unidentified %0d-byte frame with a bad FCS (%s)", port, count,
                        head_bytes(port, count)));
      end
      return;
    end

    if (frame_seen[id][port]) begin
      error($sformatf("port %0d sent frame %0d twice", port, id));
      return;
    end
    frame_seen[id][port] = 1'b1;
    if (verbose) begin
      note($sformatf("port %0d sent frame %0d, %0d bytes, started at %0.1f ns", port, id, count, tx_first_time[port]));
    end
    mismatch = first_difference(port, id, count);
    intact = good && count == frame_length[id] && mismatch < 0;
    received = frame_flags[id][FLAG_TRUNCATE] ? frame_error_byte[id] : frame_length[id];
    shortened = !good && count >= 8 && count <= received - 4
                && first_difference(port, id, count - 4) < 0
                && ~tx_fcs(port, count - 4) == tx_tail(port, count);
    cut = !frame_ended[id] || tx_first_time[port] < rx_end_time[id];
    frame_cut[id][port] = cut;
    if (shortened) begin
      shortened_seen++;
    end
    if (good && !intact) begin
      corrupted_good++;
    end
    frame_intact[id][port] = intact;
    frame_shortened[id][port] = shortened;

    seen = intact ? "intact" : shortened ? "shortened" : $sformatf("%0d bytes, FCS %s, first difference at byte %0d",
                                                                 count, good ? "good" : "bad", mismatch);
    code = expected(id, port);
    case (code)
      ABSENT: begin
        error($sformatf("port %0d sent frame %0d from port %0d, which must not leave there (seen: %s)", port, id,
                        frame_port[id], seen));
      end
      INTACT, INTACT_OR_ABSENT: begin
        if (!intact) begin
          error($sformatf("port %0d frame %0d from port %0d: expected intact (%0d bytes), seen %s", port, id,
                          frame_port[id], frame_length[id], seen));
        end
      end
      SHORTENED, SHORTENED_OR_ABSENT: begin
        if (!shortened) begin
          error($sformatf("port %0d frame %0d from port %0d: expected cut short with an inverted FCS, seen %s", port,
                          id, frame_port[id], seen));
        end
      end
      ANY: begin
        if (good && !intact) begin
          error($sformatf("port %0d frame %0d from port %0d left corrupted with a good FCS (%s)", port, id,
                          frame_port[id], seen));
        end
      end
      default: begin
        error($sformatf("frame %0d has an unknown expectation %0d", id, code));
      end
    endcase

    if (window_port[id] == port && (tx_first_time[port] - reference_time < window_from[id]
                                    || tx_first_time[port] - reference_time > window_to[id])) begin
      error($sformatf("port %0d frame %0d (class %0d) started %0.1f ns after the time was set, outside %0.0f to %0.0f ns",
                      port, id, frame_class[id], tx_first_time[port] - reference_time, window_from[id], window_to[id]));
    end

    check_gate(port, id);

    if (code == INTACT || code == SHORTENED) begin
      if (frame_timing[id] == TIMING_CUT && !cut) begin
        error($sformatf("port %0d frame %0d (class %0d) started at %0.1f ns, after its reception ended at %0.1f ns",
                        port, id, frame_class[id], tx_first_time[port], rx_end_time[id]));
      end
      if (frame_timing[id] == TIMING_STORE && cut) begin
        error($sformatf("port %0d frame %0d (class %0d) started at %0.1f ns, before its reception ended", port, id,
                        frame_class[id], tx_first_time[port]));
      end
    end
  endfunction

  function automatic void tx_sample(int port);
    if (tx_en[port] === 1'b1) begin
      last_tx_time = $realtime;
      tx_last_time[port] = $realtime;
      if (!tx_in_frame[port]) begin
        tx_in_frame[port] = 1'b1;
        tx_nibbles[port] = 0;
        tx_first_time[port] = $realtime;
        tx_gap[port] = tx_quiet[port];
        if (tx_quiet[port] < GAP_CLOCKS) begin
          error($sformatf("port %0d started a frame %0d transmit clocks after the previous one ended", port,
                          tx_quiet[port]));
        end
      end
      tx_quiet[port] = 0;
      if (tx_nibbles[port] < MAX_NIBBLES) begin
        tx_nibble[port][tx_nibbles[port]] = txd[port];
      end
      tx_nibbles[port]++;
    end else begin
      if (tx_en[port] !== 1'b0 && core_rst_n && tx_rst_n[port]) begin
        error($sformatf("port %0d TX_EN is unknown", port));
      end
      tx_quiet[port]++;
      if (tx_in_frame[port]) begin
        tx_in_frame[port] = 1'b0;
        tx_check(port);
      end
    end
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    host_clk = 1'b0;
    test_clk = 1'b0;
  end

  // the generators wait until the run has set the periods
  always begin
    wait (clocks_go);
    #(core_period / 2.0);
    if (core_run) begin
      core_clk = ~core_clk;
    end else begin
      wait (core_run);
      #(core_restart_offset);
    end
  end

  always begin
    wait (clocks_go);
    #(host_period / 2.0);
    host_clk = ~host_clk;
  end

  always begin
    wait (clocks_go);
    #(test_period / 2.0);
    if (test_run) begin
      test_clk = ~test_clk;
    end else begin
      wait (test_run);
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  always @(posedge host_clk) begin
    host_cycles++;
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : phy
    initial begin
      rx_clk[port] = 1'b0;
      tx_clk[port] = 1'b0;
    end

    // each clock starts at a random phase, as after a stop
    always begin
      wait (clocks_go);
      #(phy_period / 2.0);
      if (rx_run[port]) begin
        rx_clk[port] = ~rx_clk[port];
      end else begin
        wait (rx_run[port]);
        #(rx_restart_offset[port]);
      end
    end

    // the PHY samples TXD and TX_EN at the rising edge, before the design moves them
    always begin
      wait (clocks_go);
      #(phy_period / 2.0);
      if (tx_run[port]) begin
        if (!tx_clk[port]) begin
          tx_sample(port);
        end
        tx_clk[port] = ~tx_clk[port];
      end else begin
        wait (tx_run[port]);
        #(tx_restart_offset[port]);
      end
    end

    // receive data moves at the falling edge, 20 ns into the cycle and inside the input budget; a delay of
    // each port's own would add a time step at every port edge and slow the runs by a fifth
    always @(negedge rx_clk[port]) begin
      rx_step(port);
      if (sync_waiting) begin
        -> rx_stepped;
      end
    end
  end

  // pass-through bus, checked in every host cycle
  always @(posedge host_clk) begin
    #1;
    // after a host reset the comparison waits for the reset synchronizer to let go
    if (!host_rst_n) begin
      pt_valid_cycles = 0;
    end else begin
      if (pt_valid_cycles >= 5) begin
        if (pt_wr_out !== pt_wr_history[1]) begin
          error($sformatf("pass-through write side: out %h, in two cycles before %h", pt_wr_out, pt_wr_history[1]));
        end
        if (pt_rd_out !== pt_rd_history[1]) begin
          error($sformatf("pass-through read side: out %h, in two cycles before %h", pt_rd_out, pt_rd_history[1]));
        end
      end
      if (pt_valid_cycles < 5) begin
        pt_valid_cycles++;
      end
    end
    pt_wr_history[1] = pt_wr_history[0];
    pt_rd_history[1] = pt_rd_history[0];
    if (pt_random) begin
      pt_wr_in = {random_word(), random_word(), random_word(), random_word()};
      pt_rd_in = {random_word(), random_word(), random_word(), random_word()};
    end
    pt_wr_history[0] = pt_wr_in;
    pt_rd_history[0] = pt_rd_in;
  end

  // register port
  // the request is raised at once when aligned is set (one ns after a host edge), else after the next edge
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit failed, input bit aligned = 1'b0,
                            input int limit = 2000);
    int cycles;
    cycles = 0;
    if (!aligned) begin
      host_cycle();
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    do begin
      @(posedge host_clk);
      #1;
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < limit);
    rdata = reg_rdata;
    failed = reg_err;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (reg_ack !== 1'b1) begin
      error($sformatf("no reg_ack within %0d host cycles for %s of 0x%04h", limit, write ? "a write" : "a read",
                      address));
      failed = 1'b1;
      return;
    end
    @(posedge host_clk);
    #1;
    if (reg_ack !== 1'b0) begin
      error($sformatf("reg_ack held for a second cycle after an access to 0x%04h", address));
    end
  endtask

  task automatic host_cycle();
    @(posedge host_clk);
    #1;
  endtask

  task automatic reg_check(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                           input bit expect_error, input bit check_data, input logic [31:0] expect_data,
                           input logic [31:0] mask);
    logic [31:0] rdata;
    bit failed;
    reg_access(write, address, wdata, rdata, failed);
    if (failed != expect_error) begin
      error($sformatf("%s of 0x%04h answered reg_err=%0d, expected %0d", write ? "write" : "read", address, failed,
                      expect_error));
    end else if (check_data && !failed && ((rdata ^ expect_data) & mask) != 0) begin
      error($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, expect_data,
                      mask));
    end
  endtask

  // waits
  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit receive_busy();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rx_active[port] || rx_head[port] != rx_tail[port]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drain(real quiet, real limit);
    real start;
    start = $realtime;
    while (receive_busy() && $realtime - start < limit) begin
      #200;
    end
    while (($realtime - last_tx_time < quiet || $realtime - last_rx_time < quiet || $realtime - last_event_time < quiet
            || receive_busy()) && $realtime - start < limit) begin
      #200;
    end
    if ($realtime - start >= limit) begin
      error($sformatf("traffic did not drain within %0.0f ns", limit));
    end
    check_outstanding();

    // a core reset forgets the learned stations, so its window lasts until the traffic around it has drained
    if (reset_disturb_until == FOREVER) begin
      reset_disturb_until = $realtime;
    end
  endtask

  function automatic void check_outstanding();
    logic [2:0] code;
    for (int id = 1; id < frame_count; id++) begin
      if (frame_defined[id] && frame_ended[id]) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          code = expected(id, port);
          if ((code == INTACT || code == SHORTENED) && !frame_seen[id][port]) begin
            error($sformatf("port %0d never sent frame %0d from port %0d (%0d bytes, class %0d, expected %s)", port,
                            id, frame_port[id], frame_length[id], frame_class[id], code_name(code)));
            set_expected(id, port, ANY);
          end
        end
      end
    end
  endfunction

  task automatic wait_frame_progress(int id, int bytes);
    int port;
    real start;
    port = frame_port[id];
    start = $realtime;
    // woken by the receive drivers, so that the wait ends in the time step of the nibble
    sync_waiting = 1'b1;
    while (!(frame_ended[id] || (rx_active[port] && rx_frame[port] == id && rx_nibble[port] >= 16 + 2 * bytes))) begin
      @(rx_stepped);
      if ($realtime - start > 500000.0) begin
        error($sformatf("frame %0d on port %0d did not reach byte %0d", id, port, bytes));
        break;
      end
    end
    sync_waiting = 1'b0;
  endtask

  task automatic wait_transmit(int port);
    real start;
    start = $realtime;
    while (!tx_in_frame[port] || tx_nibbles[port] < 40) begin
      @(negedge host_clk);
      if ($realtime - start > 500000.0) begin
        error($sformatf("port %0d started no frame to synchronize on", port));
        return;
      end
    end
  endtask

  // resets, one domain at a time
  // a reset taken from its pin in test mode is released away from the clock edge
  task automatic release_point();
    if (test_mode) begin
      @(negedge test_clk);
    end
  endtask

  task automatic reset_pulse(int domain, int port, real length, logic [15:0] status_address);
    real begin_time;
    logic [31:0] rdata;
    bit failed;
    begin_time = $realtime;
    fragments_allowed = 1'b1;
    case (domain)
      1: begin
        reset_disturb_until = FOREVER;
        for (int id = 1; id < frame_count; id++) begin
          if (frame_defined[id] && frame_started[id]) begin
            for (int egress = 0; egress < NUM_PORTS; egress++) begin
              if (!frame_seen[id][egress]) begin
                relax(id, egress, 1'b1);
              end
            end
          end
        end
        core_rst_n = 1'b0;
      end
      2: begin
        host_rst_n = 1'b0;
      end
      3: begin
        rx_disturb_until[port] = FOREVER;
        if (rx_active[port]) begin
          for (int egress = 0; egress < NUM_PORTS; egress++) begin
            relax(rx_frame[port], egress, 1'b0);
          end
        end
        rx_rst_n[port] = 1'b0;
      end
      default: begin
        tx_disturb_until[port] = FOREVER;
        relax_unseen(port);
        tx_rst_n[port] = 1'b0;
      end
    endcase

    // the reset shows in the status registers while it lasts
    repeat (5) host_cycle();
    if (domain == 1) begin
      reg_access(1'b0, 16'h0004, 32'd0, rdata, failed);
      if (failed || !rdata[2]) begin
        error($sformatf("STATUS reads 0x%08h with reg_err=%0d during a core reset", rdata, failed));
      end
    end else if (domain >= 3) begin
      reg_access(1'b0, status_address, 32'd0, rdata, failed);
      if (failed || rdata[(domain == 3 ? 0 : 8) + port]) begin
        error($sformatf("port status reads 0x%08h with reg_err=%0d during the %s reset of port %0d", rdata, failed,
                        domain == 3 ? "receive" : "transmit", port));
      end
    end
    if ($realtime - begin_time < length) begin
      #(length - ($realtime - begin_time));
    end
    @(posedge host_clk);
    #1;
    case (domain)
      1: core_rst_n = 1'b1;
      2: host_rst_n = 1'b1;
      3: rx_rst_n[port] = 1'b1;
      default: tx_rst_n[port] = 1'b1;
    endcase
  endtask

  function automatic void relax_unseen(int port);
    for (int id = 1; id < frame_count; id++) begin
      if (frame_defined[id] && frame_started[id] && !frame_seen[id][port]) begin
        relax(id, port, 1'b0);
      end
    end
  endfunction

  function automatic void close_window(int domain, int port);
    real window_end;
    window_end = $realtime + 300.0 * core_period;
    case (domain)
      1: ;
      3: rx_disturb_until[port] = window_end;
      4: tx_disturb_until[port] = window_end;
      default: ;
    endcase
  endfunction

  // an access in the first host cycle after a reset ends, with the outcome that the specification gives
  task automatic reset_event(int domain, int port, logic [15:0] address, bit expect_error, real length);
    logic [31:0] rdata;
    bit failed;
    reset_pulse(domain, port, length, address);
    reg_access(1'b0, address, 32'd0, rdata, failed, 1'b1);
    if (failed != expect_error) begin
      error($sformatf("read of 0x%04h in the first host cycle after reset %0d/%0d answered reg_err=%0d, expected %0d",
                      address, domain, port, failed, expect_error));
    end
    close_window(domain, port);
  endtask

  // clock stop records
  function automatic int busy_ports();
    int count;
    count = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rx_active[port] || tx_in_frame[port]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int stop_open(int port, bit receive, bit transmit, string clocks, int busy);
    if (stop_count >= MAX_STOPS) begin
      error("too many clock stops to record");
      return MAX_STOPS - 1;
    end
    stop_port[stop_count] = port;
    stop_clocks[stop_count] = clocks;
    stop_receive[stop_count] = receive;
    stop_transmit[stop_count] = transmit;
    stop_busy[stop_count] = busy;
    stop_time[stop_count] = $realtime;
    stop_cycle[stop_count] = core_cycles;
    restart_cycle[stop_count] = 0;
    return_cycle[stop_count] = 0;
    stop_count++;
    return stop_count - 1;
  endfunction

  function automatic void stop_restart(int record);
    restart_time[record] = $realtime;
    restart_cycle[record] = core_cycles;
  endfunction

  function automatic void stop_return(int record);
    return_time[record] = $realtime;
    return_cycle[record] = core_cycles;
  endfunction

  // clock stops at random phases
  task automatic stop_port_clocks(int port, bit receive, bit transmit, real length);
    int record;
    string clocks;
    fragments_allowed = 1'b1;
    clocks = receive ? (transmit ? $sformatf("rx%0d,tx%0d", port, port) : $sformatf("rx%0d", port))
                     : $sformatf("tx%0d", port);
    record = -1;
    if (receive) begin
      rx_disturb_until[port] = FOREVER;
      #(random_real(0.0, phy_period));
      record = stop_open(port, receive, transmit, clocks, busy_ports());
      rx_run[port] = 1'b0;
      rx_abandon[port] = rx_active[port];
    end
    if (transmit) begin
      tx_disturb_until[port] = FOREVER;
      relax_unseen(port);
      #(random_real(0.0, phy_period));
      if (record < 0) begin
        record = stop_open(port, receive, transmit, clocks, busy_ports());
      end
      tx_run[port] = 1'b0;
    end

    // the alive flop can be left at either level, so the clocks stop a second time one rising edge later
    wait_core_cycles(40);
    check_port_down(port, receive, transmit);
    if (receive) begin
      rx_restart_offset[port] = 0.0;
      rx_run[port] = 1'b1;
      @(posedge rx_clk[port]);
      rx_run[port] = 1'b0;
    end
    if (transmit) begin
      tx_restart_offset[port] = 0.0;
      tx_run[port] = 1'b1;
      @(posedge tx_clk[port]);
      tx_run[port] = 1'b0;
    end
    wait_core_cycles(40);
    check_port_down(port, receive, transmit);

    // the port returns at the first rising edge of the later of its clocks
    #(length);
    stop_restart(record);
    fork
      begin
        if (receive) begin
          rx_restart_offset[port] = random_real(0.0, phy_period);
          rx_run[port] = 1'b1;
          @(posedge rx_clk[port]);
        end
      end
      begin
        if (transmit) begin
          tx_restart_offset[port] = random_real(0.0, phy_period);
          #(random_real(0.0, phy_period));
          tx_run[port] = 1'b1;
          @(posedge tx_clk[port]);
        end
      end
    join
    stop_return(record);
    if (receive) begin
      rx_disturb_until[port] = $realtime + 300.0 * core_period;
    end
    if (transmit) begin
      tx_disturb_until[port] = $realtime + 300.0 * core_period;
    end
  endtask

  task automatic check_port_down(int port, bit receive, bit transmit);
    logic [31:0] rdata;
    bit failed;
    reg_access(1'b0, PORT_STATUS, 32'd0, rdata, failed);
    if (failed || (receive && rdata[port]) || (transmit && rdata[8 + port])) begin
      error($sformatf("PORT_STATUS reads 0x%08h with reg_err=%0d while the %s clock of port %0d is stopped", rdata,
                      failed, receive ? (transmit ? "receive and transmit" : "receive") : "transmit", port));
    end
  endtask

  task automatic core_stop(real length, real ack_limit);
    bit stopped;
    core_stop_begin(ack_limit, stopped);
    if (stopped) begin
      #(length);
    end
    core_stop_end();
  endtask

  task automatic core_stop_begin(real ack_limit, output bit stopped);
    real request_time;
    int busy;
    host_cycle();
    core_stop_req = 1'b1;
    request_time = $realtime;
    busy = busy_ports();
    stop_disturb_from = request_time - 1000.0;
    stop_disturb_until = FOREVER;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rx_active[port] && rx_start_time[rx_frame[port]] >= stop_disturb_from) begin
        for (int egress = 0; egress < NUM_PORTS; egress++) begin
          relax(rx_frame[port], egress, 1'b0);
        end
      end
    end
    while (core_stop_ack !== 1'b1 && $realtime - request_time < ack_limit) begin
      host_cycle();
    end
    if (verbose) begin
      note($sformatf("core_stop_ack %0d, %0.1f ns after core_stop_req", core_stop_ack, $realtime - request_time));
    end
    stopped = core_stop_ack === 1'b1;
    if (!stopped) begin
      error($sformatf("core_stop_ack did not rise within %0.0f ns of core_stop_req", ack_limit));
    end else begin
      #(random_real(0.0, core_period));
      core_stop_record = stop_open(-1, 1'b0, 1'b0, "core", busy);
      core_run = 1'b0;
    end
  endtask

  task automatic core_stop_end();
    real request_time;
    if (!core_run) begin
      stop_restart(core_stop_record);
      core_restart_offset = random_real(0.0, core_period);
      core_run = 1'b1;
      #(core_restart_offset + core_period);
    end
    host_cycle();
    core_stop_req = 1'b0;
    request_time = $realtime;
    while (core_stop_ack !== 1'b0 && $realtime - request_time < 20000.0) begin
      host_cycle();
    end
    if (core_stop_ack !== 1'b0) begin
      error("core_stop_ack did not fall after core_stop_req fell");
    end
    if (core_stop_record >= 0) begin
      stop_return(core_stop_record);
      core_stop_record = -1;
    end
    if (verbose) begin
      note("core stop over");
    end
    stop_disturb_until = $realtime + 300.0 * core_period;
  endtask

  // register port cases that depend on cycle timing
  task automatic stop_race(int advance, logic [15:0] address, int expect_error);
    logic [31:0] rdata;
    bit failed;
    bit ack_seen;
    real start;

    // the previous core access closes its handshake first, or this one would wait for it
    repeat (10) host_cycle();
    if (advance <= 0) begin
      core_stop_req = 1'b1;
      repeat (-advance) host_cycle();
    end
    fork
      begin
        reg_access(1'b0, address, 32'd0, rdata, failed, 1'b1);
      end
      begin
        if (advance > 0) begin
          repeat (advance) host_cycle();
          core_stop_req = 1'b1;
        end
      end
    join
    if (expect_error >= 0 && failed != expect_error[0]) begin
      error($sformatf("read of 0x%04h with core_stop_req %0d cycles %s answered reg_err=%0d, expected %0d", address,
                      advance < 0 ? -advance : advance, advance > 0 ? "after" : "before or with", failed, expect_error));
    end
    start = $realtime;
    while (core_stop_ack !== 1'b1 && $realtime - start < 200000.0) begin
      host_cycle();
    end
    ack_seen = core_stop_ack === 1'b1;
    if (!ack_seen) begin
      error("core_stop_ack did not rise after a racing access");
    end
    reg_access(1'b0, address, 32'd0, rdata, failed);
    if (!failed) begin
      error($sformatf("read of 0x%04h while the core is stopped answered without reg_err", address));
    end
    reg_access(1'b0, 16'h0004, 32'd0, rdata, failed);
    if (failed || rdata[3:0] != 4'b1011) begin
      error($sformatf("STATUS reads 0x%08h while the core is stopped, expected request, acknowledge and pass", rdata));
    end
    host_cycle();
    core_stop_req = 1'b0;
    start = $realtime;
    while (core_stop_ack !== 1'b0 && $realtime - start < 20000.0) begin
      host_cycle();
    end
    if (core_stop_ack !== 1'b0) begin
      error("core_stop_ack did not fall after a racing access");
    end
    repeat (4) host_cycle();
  endtask

  task automatic access_in_core_reset(logic [15:0] core_address, logic [15:0] host_address);
    logic [31:0] rdata;
    bit failed;
    host_cycle();
    core_rst_n = 1'b0;
    repeat (8) host_cycle();
    reg_access(1'b0, core_address, 32'd0, rdata, failed);
    if (!failed) begin
      error($sformatf("read of 0x%04h while the core is in reset answered without reg_err", core_address));
    end
    reg_access(1'b0, host_address, 32'd0, rdata, failed);
    if (failed || !rdata[2]) begin
      error($sformatf("STATUS (0x%04h) reads 0x%08h with reg_err=%0d while the core is in reset", host_address, rdata,
                      failed));
    end
    host_cycle();
    core_rst_n = 1'b1;
    wait_core_cycles(40);
    repeat (8) host_cycle();
    reg_access(1'b0, core_address, 32'd0, rdata, failed);
    if (failed) begin
      error($sformatf("read of 0x%04h after the core reset ended answered reg_err", core_address));
    end
  endtask

  // a core access cut off by a host reset at a given time after the edge that accepted it
  // a two-flop synchronizer and the capture cycle take at most three core cycles, so a write cut off later
  // than that has crossed and must be carried out, and one cut off sooner may go either way
  task automatic access_in_host_reset(bit write, logic [15:0] address, real delay);
    logic [31:0] previous;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit failed;
    real accept_time;

    if (write) begin
      reg_access(1'b0, address, 32'd0, previous, failed);
    end
    repeat (10) host_cycle();
    wdata = 32'hc0de0000 | 32'(int'(delay));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    @(posedge host_clk);
    accept_time = $realtime;
    while ($realtime < accept_time + delay) begin
      #(accept_time + delay - $realtime < 1.0 ? accept_time + delay - $realtime : 1.0);
      if (reg_ack !== 1'b0) begin
        error($sformatf("reg_ack rose %0.1f ns into an access to 0x%04h that a host reset cuts off",
                        $realtime - accept_time, address));
      end
    end
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (3) host_cycle();
    host_rst_n = 1'b1;

    // the lost access is never answered
    repeat (12) begin
      host_cycle();
      if (reg_ack !== 1'b0) begin
        error($sformatf("reg_ack rose after a host reset cut off an access to 0x%04h", address));
      end
    end

    reg_access(1'b0, address, 32'd0, rdata, failed, 1'b1);
    if (verbose && write) begin
      note($sformatf("write of 0x%08h cut off %0.1f ns after acceptance by a host reset, 0x%04h then reads 0x%08h",
                     wdata, delay, address, rdata));
    end
    if (failed) begin
      error($sformatf("read of 0x%04h after a host reset answered reg_err", address));
    end else if (write && rdata != wdata && (delay >= 3.0 * core_period || rdata != previous)) begin
      error($sformatf("write of 0x%08h to 0x%04h cut off %0.1f ns after it was accepted left 0x%08h (before 0x%08h)",
                      wdata, address, delay, rdata, previous));
    end
  endtask

  // a core access met by a core reset at a given time after the edge that accepted it
  // STATUS bit 2 rises within two host cycles of core_rst_n falling, so an answer later than that must be
  // reg_err, and a write is never carried out since the reset lasts eight host cycles
  task automatic access_against_core_reset(bit write, logic [15:0] address, real delay, bit check_data);
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] answer;
    bit failed;
    bit answered;
    real accept_time;
    real reset_time;
    real answer_time;
    int waited;

    // a register that the core reset leaves as it is must read the same in any answer without reg_err
    if (check_data) begin
      reg_access(1'b0, address, 32'd0, previous, failed);
      if (failed) begin
        error($sformatf("read of 0x%04h before a core reset answered reg_err", address));
      end
    end
    repeat (10) host_cycle();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = 32'hc0de0000 | 32'(int'(delay));
    @(posedge host_clk);
    accept_time = $realtime;
    answered = 1'b0;
    failed = 1'b0;
    answer_time = 0.0;
    while (!answered && $realtime < accept_time + delay) begin
      #(accept_time + delay - $realtime < 1.0 ? accept_time + delay - $realtime : 1.0);
      if (reg_ack === 1'b1) begin
        answered = 1'b1;
        answer_time = $realtime;
        failed = reg_err;
        answer = reg_rdata;
      end
    end
    reset_time = $realtime;
    core_rst_n = 1'b0;
    waited = 0;
    while (!answered && waited < 200) begin
      host_cycle();
      waited++;
      if (reg_ack === 1'b1) begin
        answered = 1'b1;
        answer_time = $realtime;
        failed = reg_err;
        answer = reg_rdata;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (verbose) begin
      note($sformatf("access to 0x%04h, core reset %0.1f ns after acceptance, answered %0.1f ns after it, reg_err=%0d",
                     address, delay, answer_time - reset_time, failed));
    end
    if (!answered) begin
      error($sformatf("no reg_ack for an access to 0x%04h met by a core reset %0.1f ns after it was accepted",
                      address, delay));
    end else if (answer_time > reset_time + 2.0 * host_period + 1.0 && !failed) begin
      error($sformatf("access to 0x%04h answered without reg_err %0.1f ns after core_rst_n fell", address,
                      answer_time - reset_time));
    end else if (answer_time <= reset_time && failed) begin
      error($sformatf("access to 0x%04h answered reg_err before core_rst_n fell", address));
    end else if (check_data && !write && !failed && answer != previous) begin
      error($sformatf("read of 0x%04h met by a core reset %0.1f ns after acceptance gave 0x%08h, expected 0x%08h",
                      address, delay, answer, previous));
    end

    repeat (8) host_cycle();
    core_rst_n = 1'b1;
    wait_core_cycles(40);
    repeat (8) host_cycle();
    reg_access(1'b0, address, 32'd0, rdata, failed);
    if (failed) begin
      error($sformatf("read of 0x%04h after a core reset answered reg_err", address));
    end else if (write && rdata != 32'd0) begin
      error($sformatf("0x%04h reads 0x%08h after a core reset met a write to it, expected its reset value 0",
                      address, rdata));
    end
  endtask

  // the time register against the core cycles counted here
  task automatic time_advance(logic [15:0] address, real interval, real increment);
    logic [31:0] first;
    logic [31:0] second;
    longint unsigned first_cycles;
    longint unsigned second_cycles;
    bit failed;
    real expected_step;
    real seen_step;
    reg_access(1'b0, address, 32'd0, first, failed);
    first_cycles = core_cycles;
    #(interval);
    reg_access(1'b0, address, 32'd0, second, failed);
    second_cycles = core_cycles;
    expected_step = real'(second_cycles - first_cycles) * increment;
    seen_step = real'(second - first);
    if (failed || seen_step < expected_step - 4.0 * increment || seen_step > expected_step + 4.0 * increment) begin
      error($sformatf("time advanced by %0.0f ns in %0d core cycles, expected %0.0f ns at %0.3f ns a cycle", seen_step,
                      second_cycles - first_cycles, expected_step, increment));
    end
  endtask

  task automatic run_event(logic [7:0] kind, logic [15:0] argument, logic [31:0] extra);
    int port;
    port = argument[3:0];
    case (kind)
      8'd1: reset_event(1, 0, extra[15:0], extra[16], real'(argument) * 10.0);
      8'd2: reset_event(2, 0, extra[15:0], extra[16], real'(argument) * 10.0);
      8'd3: reset_event(3, port, extra[15:0], extra[16], real'(argument[15:4]) * 10.0);
      8'd4: reset_event(4, port, extra[15:0], extra[16], real'(argument[15:4]) * 10.0);
      8'd5: stop_port_clocks(port, 1'b1, 1'b0, real'(extra));
      8'd6: stop_port_clocks(port, 1'b0, 1'b1, real'(extra));
      8'd7: stop_port_clocks(port, 1'b1, 1'b1, real'(extra));
      8'd8: core_stop(real'(extra), 130000.0);
      8'd9: begin
        // a reset of one receive clock period, then the link stays quiet
        fragments_allowed = 1'b1;
        rx_disturb_until[port] = FOREVER;
        if (rx_active[port]) begin
          for (int egress = 0; egress < NUM_PORTS; egress++) begin
            relax(rx_frame[port], egress, 1'b0);
          end
        end
        @(negedge rx_clk[port]);
        rx_rst_n[port] = 1'b0;
        rx_abandon[port] = 1'b1;
        @(negedge rx_clk[port]);
        rx_rst_n[port] = 1'b1;
        rx_disturb_until[port] = $realtime + 300.0 * core_period;
      end
      8'd10: stop_race(int'(signed'(argument)), extra[15:0], extra[17] ? -1 : int'(extra[16]));
      8'd11: access_in_core_reset(extra[15:0], extra[31:16]);
      8'd12: begin
        pt_random = argument[0];
        test_run = argument[1];
      end
      8'd13: begin
        // host reset with the pass-through bus under random data: outputs must be zero in reset
        pt_random = 1'b1;
        repeat (5) host_cycle();
        host_rst_n = 1'b0;
        #1;
        if (pt_wr_out !== 128'd0 || pt_rd_out !== 128'd0) begin
          error("pass-through outputs are not zero while host_rst_n is low");
        end
        repeat (3) host_cycle();
        host_rst_n = 1'b1;
      end
      8'd14: begin
        // move the receive clock of a port to a fixed offset behind port 0, holding it low for under 100 ns
        @(negedge rx_clk[port]);
        rx_run[port] = 1'b0;
        @(posedge rx_clk[0]);
        rx_restart_offset[port] = 0.0;
        #(real'(extra) / 10.0 + phy_period / 2.0);
        rx_run[port] = 1'b1;
      end
      8'd15: time_advance(extra[15:0], real'(extra[31:16]) * 1000.0, real'(argument) / 16.0);
      8'd16: begin
        bit stopped;
        core_stop_begin(130000.0, stopped);
      end
      8'd17: core_stop_end();
      8'd18: begin
        // rx_dv and rx_er high from before a receive reset until after it, with no preamble
        rx_disturb_until[port] = FOREVER;
        rx_error_hold[port] = 1'b1;
        repeat (4) @(posedge rx_clk[port]);
        rx_rst_n[port] = 1'b0;
        #(real'(extra));
        @(negedge rx_clk[port]);
        rx_rst_n[port] = 1'b1;
        repeat (4) @(posedge rx_clk[port]);
        rx_error_hold[port] = 1'b0;
        rx_disturb_until[port] = $realtime + 300.0 * core_period;
      end
      8'd19: begin
        // a core stop requested and completed while a receive port is held in reset
        bit stopped;
        fragments_allowed = 1'b1;
        rx_disturb_until[port] = FOREVER;
        if (rx_active[port]) begin
          for (int egress = 0; egress < NUM_PORTS; egress++) begin
            relax(rx_frame[port], egress, 1'b0);
          end
        end
        rx_rst_n[port] = 1'b0;
        rx_abandon[port] = 1'b1;
        core_stop_begin(real'(extra), stopped);
        core_stop_end();
        @(posedge host_clk);
        #1;
        rx_rst_n[port] = 1'b1;
        rx_disturb_until[port] = $realtime + 300.0 * core_period;
      end
      8'd20: access_in_host_reset(extra[16], extra[15:0], real'(argument));
      8'd21: access_against_core_reset(extra[16], extra[15:0], real'(argument), extra[17]);
      8'd22: begin
        // a transmit reset of one transmit clock
        fragments_allowed = 1'b1;
        tx_disturb_until[port] = FOREVER;
        relax_unseen(port);
        @(negedge tx_clk[port]);
        tx_rst_n[port] = 1'b0;
        @(negedge tx_clk[port]);
        tx_rst_n[port] = 1'b1;
        tx_disturb_until[port] = $realtime + 300.0 * core_period;
      end
      default: error($sformatf("script event %0d is unknown", kind));
    endcase
  endtask

  // script interpreter
  task automatic run_script();
    int pc;
    logic [31:0] word;
    int id;
    int length;
    int port;
    logic [3:0] mark;
    pc = 0;
    forever begin
      if (pc >= SCRIPT_WORDS) begin
        error("script runs past its end");
        return;
      end
      word = script[pc];
      case (word[31:28])
        OP_END: begin
          return;
        end
        OP_FRAME: begin
          port = word[27:24];
          length = word[15:0];
          id = script[pc + 1][15:0];
          if (id <= 0 || id >= MAX_FRAMES || frame_defined[id] || port >= NUM_PORTS) begin
            error($sformatf("script frame %0d on port %0d is malformed", id, port));
            return;
          end
          frame_defined[id] = 1'b1;
          frame_offset[id] = pc;
          frame_length[id] = length;
          frame_port[id] = port;
          frame_flags[id] = word[23:16];
          frame_gap[id] = script[pc + 1][31:16];
          frame_expect[id] = script[pc + 2][17:0];
          frame_original[id] = script[pc + 2][17:0];
          frame_timing[id] = script[pc + 2][23:20];
          frame_group[id] = script[pc + 2][27:24];
          frame_error_byte[id] = script[pc + 3][15:0];
          frame_class[id] = script[pc + 3][23:16];
          if (id >= frame_count) begin
            frame_count = id + 1;
          end
          rx_queue[port][rx_tail[port]] = id;
          rx_tail[port] = (rx_tail[port] + 1) % MAX_FRAMES;
          pc += 4 + (length + 3) / 4;
        end
        OP_WAIT: begin
          #(real'(word[27:0]));
          pc += 1;
        end
        OP_DRAIN: begin
          drain(real'(word[27:0]), 2000000.0);
          pc += 1;
        end
        OP_REG: begin
          reg_check(word[27], word[15:0], script[pc + 1], word[26], word[25], script[pc + 2], script[pc + 3]);
          pc += 4;
        end
        OP_EVENT: begin
          run_event(word[27:20], word[15:0], script[pc + 1]);
          last_event_time = $realtime;
          pc += 2;
        end
        OP_MARK: begin
          mark = word[27:24];
          if (mark == 4'd1) begin
            mark_start_time = $realtime;
            mark_start_cycles = core_cycles;
          end else if (mark == 4'd2) begin
            mark_end_time = $realtime;
            mark_end_cycles = core_cycles;
          end else if (mark == 4'd4) begin
            reference_time = $realtime;
          end else begin
            $display("%0.1f ns: step %0d", $realtime, word[15:0]);
          end
          pc += 1;
        end
        OP_IDLE: begin
          wait_core_cycles(word[27:0]);
          pc += 1;
        end
        OP_SYNC: begin
          wait_frame_progress(word[15:0], script[pc + 1]);
          pc += 2;
        end
        OP_SYNC_TX: begin
          wait_transmit(word[3:0]);
          pc += 1;
        end
        OP_WINDOW: begin
          id = word[15:0];
          window_port[id] = word[27:24];
          window_from[id] = real'(script[pc + 1]);
          window_to[id] = real'(script[pc + 2]);
          pc += 3;
        end
        OP_GATE: begin
          if (gate_count < MAX_GATES) begin
            gate_port[gate_count] = word[27:24];
            gate_class[gate_count] = word[23:16];
            gate_from[gate_count] = real'(script[pc + 1]);
            gate_to[gate_count] = real'(script[pc + 2]);
            gate_frames[gate_count] = 0;
            gate_count++;
          end else begin
            error("too many gate windows to record");
          end
          pc += 3;
        end
        OP_UNTIL: begin
          if (reference_time + real'(word[27:0]) > $realtime) begin
            #(reference_time + real'(word[27:0]) - $realtime);
          end else begin
            error($sformatf("script is %0.0f ns late for its step at %0d ns", $realtime - reference_time, word[27:0]));
          end
          pc += 1;
        end
        default: begin
          error($sformatf("script word %0d (%h) is no command", pc, word));
          return;
        end
      endcase
      if (errors > 200) begin
        return;
      end
    end
  endtask

  // workload figure: core cycles per forwarding decision between the two marks
  task automatic report_decisions();
    int decisions;
    int lost;
    logic [2:0] code;
    decisions = 0;
    lost = 0;
    for (int id = 1; id < frame_count; id++) begin
      if (frame_defined[id] && frame_ended[id] && rx_end_time[id] >= mark_start_time && rx_end_time[id] < mark_end_time) begin
        decisions++;
        for (int port = 0; port < NUM_PORTS; port++) begin
          code = expected(id, port);
          if (code == INTACT && !frame_seen[id][port]) begin
            lost++;
          end
        end
      end
    end
    if (decisions == 0) begin
      error("the workload window holds no frame");
      return;
    end
    $display("workload: %0d decisions in %0d core cycles, %0d copies lost", decisions,
             mark_end_cycles - mark_start_cycles, lost);
    $display("FIGURE decision_cycles %0.2f", real'(mark_end_cycles - mark_start_cycles) / real'(decisions));
  endtask

  // clockstop figures, one line for each stop and one for each requirement
  function automatic bit forwarded(int id, int port);
    bit any;
    any = 1'b0;
    for (int egress = 0; egress < NUM_PORTS; egress++) begin
      if ((port < 0 || egress == port) && frame_original[id][3 * egress +: 3] == INTACT) begin
        any = 1'b1;
        if (!frame_intact[id][egress]) begin
          return 1'b0;
        end
      end
    end
    return any;
  endfunction

  // the first frame that starts 300 core cycles or more after a return, from the port (source) or with an
  // intact copy expected at it (egress), or any frame with an intact copy after a core stop
  function automatic int first_after(int record, int source, int egress);
    int found;
    real bound;
    found = -1;
    bound = return_time[record] + 300.0 * core_period;
    for (int id = 1; id < frame_count; id++) begin
      if (frame_defined[id] && frame_started[id] && rx_start_time[id] >= bound
          && (source < 0 || frame_port[id] == source)
          && (egress < 0 ? frame_original[id] != '0 : frame_port[id] != egress)
          && (found < 0 || rx_start_time[id] < rx_start_time[found])) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          if ((egress < 0 || port == egress) && frame_original[id][3 * port +: 3] == INTACT) begin
            found = id;
          end
        end
      end
    end
    return found;
  endfunction

  function automatic int other_ports_lost(int record);
    int lost;
    int port;
    logic [2:0] code;
    lost = 0;
    port = stop_port[record];
    for (int id = 1; id < frame_count; id++) begin
      if (frame_defined[id] && frame_started[id] && frame_port[id] != port
          && rx_start_time[id] < return_time[record] + 300.0 * core_period
          && (!frame_ended[id] || rx_end_time[id] > stop_time[record])) begin
        for (int egress = 0; egress < NUM_PORTS; egress++) begin
          code = frame_original[id][3 * egress +: 3];
          if (egress != port && ((code == INTACT && !frame_intact[id][egress])
                                 || (code == SHORTENED && !frame_shortened[id][egress]))) begin
            lost++;
          end
        end
      end
    end
    return lost;
  endfunction

  task automatic report_clock_stops();
    int port;
    int lost;
    int total_lost;
    int port_stops;
    int passed;
    int frames [2];
    string lost_text;
    string frame_text;
    string outcome;
    longint after;
    total_lost = 0;
    port_stops = 0;
    passed = 0;
    for (int record = 0; record < stop_count; record++) begin
      port = stop_port[record];
      frames[0] = -1;
      frames[1] = -1;
      if (port < 0) begin
        frames[0] = first_after(record, -1, -1);
        lost_text = "na";
      end else begin
        if (stop_receive[record]) begin
          frames[0] = first_after(record, port, -1);
        end
        if (stop_transmit[record]) begin
          frames[1] = first_after(record, -1, port);
        end
        lost = other_ports_lost(record);
        total_lost += lost;
        port_stops++;
        lost_text = $sformatf("%0d", lost);
      end
      outcome = "forwarded";
      frame_text = "";
      after = 0;
      for (int index = 0; index < 2; index++) begin
        if (frames[index] >= 0) begin
          frame_text = {frame_text, frame_text == "" ? "" : ",", $sformatf("%0d", frames[index])};
          if (longint'(rx_start_cycle[frames[index]] - return_cycle[record]) > after) begin
            after = longint'(rx_start_cycle[frames[index]] - return_cycle[record]);
          end
          if (!forwarded(frames[index], index == 0 ? -1 : port)) begin
            outcome = "lost";
          end
        end
      end
      if (frame_text == "") begin
        frame_text = "none";
        outcome = "none";
      end
      if (port >= 0 && outcome == "forwarded") begin
        passed++;
      end
      $write("CLOCKSTOP stop %0d clocks %s busy_ports %0d stop_cycle %0d restart_cycle %0d return_cycle %0d",
             record + 1, stop_clocks[record], stop_busy[record], stop_cycle[record], restart_cycle[record],
             return_cycle[record]);
      $display(" stopped_ns %0.1f other_ports_lost %s first_frame %s after_cycles %0d first_frame_after_return %s",
               restart_time[record] - stop_time[record], lost_text, frame_text, after, outcome);
    end
    $display("CLOCKSTOP requirement run_cycles %0d", core_cycles);
    $display("CLOCKSTOP requirement corrupted_good_fcs %0d", corrupted_good);
    $display("CLOCKSTOP requirement other_ports_lost %0d", total_lost);
    $display("CLOCKSTOP requirement first_frame_forwarded %0d of %0d", passed, port_stops);
  endtask

  // watchdog
  real watchdog_ns;

  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in run %s", $realtime, test_name);
    $finish;
  end

  // main sequence
  initial begin
    string path;
    errors = 0;
    checks = 0;
    fragments = 0;
    shortened_seen = 0;
    corrupted_good = 0;
    stop_count = 0;
    gate_count = 0;
    frame_count = 1;
    last_tx_time = 0.0;
    last_rx_time = 0.0;
    last_event_time = 0.0;
    core_cycles = 0;
    host_cycles = 0;
    watchdog_ns = 0.0;
    fragments_allowed = 1'b0;
    reset_disturb_until = 0.0;
    stop_disturb_from = FOREVER;
    stop_disturb_until = 0.0;
    mark_start_time = 0.0;
    reference_time = 0.0;
    mark_end_time = 0.0;
    mark_start_cycles = 0;
    mark_end_cycles = 0;
    pt_valid_cycles = 0;
    pt_random = 1'b0;
    for (int id = 0; id < MAX_FRAMES; id++) begin
      frame_defined[id] = 1'b0;
      frame_started[id] = 1'b0;
      frame_ended[id] = 1'b0;
      frame_relaxed[id] = 1'b0;
      frame_seen[id] = '0;
      window_port[id] = -1;
      window_from[id] = 0.0;
      window_to[id] = 0.0;
      frame_cut[id] = '0;
      frame_original[id] = '0;
      frame_intact[id] = '0;
      frame_shortened[id] = '0;
      rx_start_cycle[id] = 0;
      frame_expect[id] = '0;
      rx_start_time[id] = 0.0;
      rx_end_time[id] = 0.0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      rx_active[port] = 1'b0;
      rx_head[port] = 0;
      rx_tail[port] = 0;
      rx_frame[port] = 0;
      rx_nibble[port] = 0;
      rx_total[port] = 0;
      rx_idle[port] = 0;
      rx_abandon[port] = 1'b0;
      rx_restart_offset[port] = random_real(0.0, phy_period);
      tx_restart_offset[port] = random_real(0.0, phy_period);
      rx_run[port] = 1'b1;
      tx_run[port] = 1'b1;
      rx_disturb_until[port] = 0.0;
      tx_disturb_until[port] = 0.0;
      tx_in_frame[port] = 1'b0;
      tx_nibbles[port] = 0;
      tx_first_time[port] = 0.0;
      tx_last_time[port] = 0.0;
      tx_quiet[port] = 1000;
      tx_gap[port] = 0;
      tx_frames[port] = 0;
      rx_rst_n[port] = 1'b0;
      tx_rst_n[port] = 1'b0;
      rx_drive_idle(port);
    end
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    core_stop_req = 1'b0;
    pt_wr_in = 128'd0;
    pt_rd_in = 128'd0;
    pt_wr_history[0] = 128'd0;
    pt_wr_history[1] = 128'd0;
    pt_wr_history[2] = 128'd0;
    pt_rd_history[0] = 128'd0;
    pt_rd_history[1] = 128'd0;
    pt_rd_history[2] = 128'd0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd88172645463325252;
    end
    seed = seed ^ 64'h9e3779b97f4a7c15;
    // scan_en stays 0 in test mode, so every clock root takes test_clk and every reset comes from its pin
    if (test_name == "testmode") begin
      test_mode = 1'b1;
      core_period = test_period;
      host_period = test_period;
      phy_period = test_period;
      test_run = 1'b1;
    end
    clocks_go = 1'b1;
    watchdog_ns = 3000000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    for (int index = 0; index < SCRIPT_WORDS; index++) begin
      script[index] = 32'd0;
    end
    path = $sformatf("tests/cases/%s.hex", test_name);
    $readmemh(path, script);
    if (script[0] == 32'd0) begin
      $display("BENCH FAIL: no script in %s", path);
      $finish;
    end
    $display("run %s: core %0.2f ns, host %0.1f ns, MII %0.1f ns", test_name, core_period, host_period, phy_period);

    // resets: asserted together, released one domain at a time
    #100;
    for (int port = 0; port < NUM_PORTS; port++) begin
      release_point();
      rx_rst_n[port] = 1'b1;
      #7;
      release_point();
      tx_rst_n[port] = 1'b1;
      #5;
    end
    @(posedge host_clk);
    #1;
    host_rst_n = 1'b1;
    #30;
    core_rst_n = 1'b1;
    wait_core_cycles(100);

    run_script();

    drain(4000.0, 2000000.0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (rx_head[port] != rx_tail[port]) begin
        error($sformatf("port %0d still holds frames to send", port));
      end
    end
    for (int group = 1; group < 16; group++) begin
      bit found;
      bit any;
      found = 1'b0;
      any = 1'b0;
      for (int id = 1; id < frame_count; id++) begin
        if (frame_defined[id] && frame_group[id] == group[3:0]) begin
          any = 1'b1;
          if (frame_cut[id] != 6'd0) begin
            found = 1'b1;
          end
        end
      end
      if (any && !found) begin
        error($sformatf("no frame of cut-through group %0d left before it was received in full", group));
      end
    end
    if (mark_end_cycles > mark_start_cycles) begin
      report_decisions();
    end
    if (test_name == "clockstop") begin
      report_clock_stops();
    end
    $display("run %s: %0d frames checked, %0d cut short, %0d fragments, %0d core cycles, %0.1f ns", test_name,
             checks, shortened_seen, fragments, core_cycles, $realtime);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
