module tx_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] queue_nonempty,
  input  logic [5:0]  port_busy,
  input  logic [35:0] words_ahead,
  output logic [5:0]  sel_valid,
  output logic [17:0] sel_class,
  output logic [47:0] gate_ok,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata
);

  localparam int NUM_PORTS = 6;
  localparam int NUM_CLASSES = 8;
  localparam logic [1:0] LIST_DISABLED = 2'd0;
  localparam logic [1:0] LIST_PENDING = 2'd1;
  localparam logic [1:0] LIST_RUNNING = 2'd2;
  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_WAIT = 2'd1;
  localparam logic [1:0] HOST_READ = 2'd2;
  localparam logic [1:0] HOST_DROPPED = 2'd3;

  // time counter
  logic [63:0] time_ns;
  logic [15:0] time_fraction;
  logic [7:0]  increment_ns;
  logic [15:0] increment_fraction;
  logic [16:0] fraction_sum;
  logic [8:0]  step_now;
  logic [8:0]  step_ns;
  logic [8:0]  bottom_plain;
  logic [8:0]  bottom_carried;
  logic [8:0]  bottom_sum;
  logic [23:0] middle_plus_one;
  logic        middle_full;
  logic [31:0] high_plus_one;
  logic [31:0] time_set_low;
  logic [31:0] time_high_snapshot;
  logic        time_set;
  logic        time_was_set;
  logic        time_carried;
  logic        increment_write;
  logic [9:0]  pair_kept [3];
  logic [9:0]  pair_written [3];
  logic [9:0]  pair_plain;
  logic [9:0]  pair_plus_one;
  logic [9:0]  pair_plus_two;
  logic [9:0]  step_pair;
  logic [9:0]  step_pair_carried;
  logic [55:0] upper_next;
  logic [23:0] set_middle_plus_one;
  logic        set_middle_full;
  logic [31:0] set_high_plus_one;

  // per class
  logic [10:0] max_sdu [NUM_CLASSES];
  logic [17:0] transmit_time [NUM_CLASSES];

  // per port
  logic [1:0]  list_state [NUM_PORTS];
  logic [5:0]  list_length [NUM_PORTS];
  logic [63:0] base_time [NUM_PORTS];
  logic [7:0]  current_gates [NUM_PORTS];
  logic [4:0]  current_index [NUM_PORTS];
  logic [25:0] time_left [NUM_PORTS];
  logic [4:0]  next_index [NUM_PORTS];
  logic [NUM_PORTS-1:0] fetch_request;
  logic [NUM_PORTS-1:0] base_reached;
  logic [NUM_PORTS-1:0] entry_start;
  logic [NUM_PORTS-1:0] entry_change;
  logic [NUM_PORTS-1:0] enable_write;
  logic [NUM_PORTS-1:0] disable_write;
  logic [NUM_PORTS-1:0] next_load;
  logic [25:0] time_after_step [NUM_PORTS];
  logic [NUM_PORTS-1:0] entry_ends;
  logic [25:0] time_changed [NUM_PORTS];
  logic [25:0] time_after_wire [NUM_PORTS];

  // gate list memory and its pipeline
  logic        gcl_enable;
  logic        gcl_write;
  logic [7:0]  gcl_addr;
  logic [31:0] gcl_wdata;
  logic [31:0] gcl_rdata;
  logic        fetch_any;
  logic [2:0]  fetch_port;
  logic        host_grant;
  logic        sent_fetch;
  logic        sent_host_read;
  logic [2:0]  sent_port;
  logic [4:0]  sent_index;
  logic        read_fetch;
  logic        read_host;
  logic [2:0]  read_port;
  logic [4:0]  read_index;
  logic        capture_fetch;
  logic        capture_host;
  logic [2:0]  capture_port;
  logic [4:0]  capture_index;
  logic [31:0] capture_data;
  logic        capture_clk;
  logic        gcl_wdata_clk;

  // host access
  logic        bus_clk;
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_acked;
  logic [1:0]  host_state;
  logic        host_start;
  logic [5:0]  host_wait;
  logic        host_late;
  logic [11:0] offset;
  logic        offset_global;
  logic        offset_class;
  logic        offset_port;
  logic        offset_gcl;
  logic [2:0]  class_select;
  logic [2:0]  port_select;
  logic [2:0]  register_select;
  logic [7:0]  gcl_host_addr;
  logic        port_enabled;
  logic        register_error;
  logic        register_write;
  logic        aligned_write;
  logic [31:0] register_rdata;

  // time counter
  assign fraction_sum = {1'b0, time_fraction} + {1'b0, increment_fraction};
  assign step_now = {1'b0, increment_ns} + {8'd0, fraction_sum[16]};

  // the sum is split at bits 8 and 32, and each upper part is chosen between
  // itself and its own increment, which keeps the carry chain to nine bits
  assign bottom_plain = {1'b0, time_ns[7:0]} + {1'b0, increment_ns};
  assign bottom_carried = {1'b0, time_ns[7:0]} + {1'b0, increment_ns} + 9'd1;
  assign bottom_sum = fraction_sum[16] ? bottom_carried : bottom_plain;
  // upper_next holds time_ns[63:8] + 1 at all times, so that a carry into
  // bit 8 loads it and the base-time compare of each list engine reads it
  // from a register
  assign middle_plus_one = upper_next[23:0] + 24'd1;
  assign middle_full = &upper_next[23:0];
  assign high_plus_one = upper_next[55:24] + 32'd1;
  assign set_middle_plus_one = time_set_low[31:8] + 24'd1;
  assign set_middle_full = &time_set_low[31:8];
  assign set_high_plus_one = bus_wdata + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_ns <= '0;
      upper_next <= 56'd1;
      time_fraction <= '0;
      step_ns <= 9'd12;
    end else if (time_set) begin
      time_ns <= {bus_wdata, time_set_low};
      upper_next <= {set_middle_full ? set_high_plus_one : bus_wdata, set_middle_plus_one};
      time_fraction <= '0;
      step_ns <= step_now;
    end else begin
      time_ns[7:0] <= bottom_sum[7:0];
      if (bottom_sum[8]) begin
        time_ns[63:8] <= upper_next;
        upper_next <= {middle_full ? high_plus_one : upper_next[55:24], middle_plus_one};
      end
      time_fraction <= fraction_sum[15:0];
      step_ns <= step_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_was_set <= 1'b0;
      time_carried <= 1'b0;
    end else begin
      time_was_set <= time_set;
      time_carried <= bottom_sum[8];
    end
  end

  // sum of this clock step and the next, for the entry end test
  // every sum is formed for a kept and for a written increment, and for
  // each carry out of the fraction, and the decode only selects
  for (genvar extra = 0; extra < 3; extra++) begin : g_pair
    assign pair_kept[extra] = {1'b0, increment_ns, 1'b0} + 10'(extra);
    assign pair_written[extra] = {2'd0, increment_ns} + {2'd0, bus_wdata[23:16]} + 10'(extra);
  end

  assign pair_plain = increment_write ? pair_written[0] : pair_kept[0];
  assign pair_plus_one = increment_write ? pair_written[1] : pair_kept[1];
  assign pair_plus_two = increment_write ? pair_written[2] : pair_kept[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pair <= 10'd24;
      step_pair_carried <= 10'd25;
    end else begin
      step_pair <= fraction_sum[16] ? pair_plus_one : pair_plain;
      step_pair_carried <= fraction_sum[16] ? pair_plus_two : pair_plus_one;
    end
  end

  // register bus capture
  // the bus comes from csr across the die and is registered before any
  // decode; the registered request outlives the answer by a cycle, which
  // bus_acked masks
  clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .clk_gated (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_write <= cfg_write;
      bus_addr <= cfg_addr;
      bus_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_request <= 1'b0;
      bus_acked <= 1'b0;
    end else begin
      bus_request <= cfg_req;
      bus_acked <= cfg_ack;
    end
  end

  // host decode
  assign host_start = bus_request & ~cfg_ack & ~bus_acked & (host_state == HOST_IDLE);
  assign offset = bus_addr[11:0];
  assign offset_global = offset[11:5] == 7'd0;
  assign offset_class = offset[11:5] == 7'd1;
  assign offset_port = offset[11:8] == 4'h1 && offset[7:5] < 3'd6;
  assign offset_gcl = offset[11:8] == 4'h8 || offset[11:8] == 4'h9 || offset[11:8] == 4'ha;
  assign class_select = offset[4:2];
  assign port_select = offset[7:5];
  assign register_select = offset[4:2];
  assign gcl_host_addr = offset[9:2];
  assign port_enabled = list_state[port_select] != LIST_DISABLED;
  assign register_write = host_start & bus_write & ~offset_gcl & ~register_error;

  // registers that refuse only a misaligned write skip the error decode
  assign aligned_write = host_start & bus_write & (offset[1:0] == 2'b00);
  assign time_set = aligned_write & offset_global & (offset[4:2] == 3'd3);
  assign increment_write = aligned_write & offset_global & (offset[4:2] == 3'd4);

  always_comb begin
    register_rdata = '0;
    register_error = 1'b0;
    if (offset[1:0] != 2'b00) begin
      register_error = 1'b1;
    end else if (offset_global) begin
      case (offset[4:2])
        3'd0: begin
          register_rdata = time_ns[31:0];
          register_error = bus_write;
        end
        3'd1: begin
          register_rdata = time_high_snapshot;
          register_error = bus_write;
        end
        3'd2: begin
          register_rdata = time_set_low;
        end
        3'd3: begin
          register_error = ~bus_write;
        end
        3'd4: begin
          register_rdata = {8'd0, increment_ns, increment_fraction};
        end
        default: begin
          register_error = 1'b1;
        end
      endcase
    end else if (offset_class) begin
      register_rdata = {21'd0, max_sdu[class_select]};
    end else if (offset_port) begin
      case (register_select)
        3'd0: begin
          register_rdata = {31'd0, port_enabled};
        end
        3'd1: begin
          register_rdata = {26'd0, list_length[port_select]};
          register_error = bus_write & (port_enabled | bus_wdata[5:0] == 6'd0 | bus_wdata[5:0] > 6'd32 | bus_wdata[31:6] != '0);
        end
        3'd2: begin
          register_rdata = base_time[port_select][31:0];
          register_error = bus_write & port_enabled;
        end
        3'd3: begin
          register_rdata = base_time[port_select][63:32];
          register_error = bus_write & port_enabled;
        end
        3'd4: begin
          register_rdata = {8'd0, current_gates[port_select], 3'd0, current_index[port_select], 6'd0, list_state[port_select]};
          register_error = bus_write;
        end
        3'd5: begin
          register_rdata = {{6{time_left[port_select][25]}}, time_left[port_select]};
          register_error = bus_write;
        end
        default: begin
          register_error = 1'b1;
        end
      endcase
    end else begin
      register_error = 1'b1;
    end
  end

  // host register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_set_low <= '0;
      time_high_snapshot <= '0;
      increment_ns <= 8'd12;
      increment_fraction <= '0;
    end else begin
      if (host_start && !bus_write && offset[1:0] == 2'b00 && offset_global && offset[4:2] == 3'd0) begin
        time_high_snapshot <= time_ns[63:32];
      end
      if (aligned_write && offset_global && offset[4:2] == 3'd2) begin
        time_set_low <= bus_wdata;
      end
      if (increment_write) begin
        increment_ns <= bus_wdata[23:16];
        increment_fraction <= bus_wdata[15:0];
      end
    end
  end

  // maximum SDU and its transmission time
  // (bytes + 8 preamble + 12 gap) * 80 ns, kept ready for the gate compare
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
    logic        class_write;
    logic        class_written;
    logic        class_clk;
    logic        duration_clk;
    logic [10:0] size;
    logic [17:0] duration;
    logic [11:0] wire_bytes;

    assign class_write = aligned_write & offset_class & (class_select == 3'(class_index));
    assign wire_bytes = {1'b0, size} + 12'd20;

    clock_gate u_class_gate (
      .clk       (clk),
      .enable    (class_write),
      .scan_en   (scan_en),
      .clk_gated (class_clk)
    );

    always_ff @(posedge class_clk or negedge rst_n) begin
      if (!rst_n) begin
        size <= 11'd1522;
      end else begin
        size <= bus_wdata[10:0];
      end
    end

    // the duration is formed from the stored size a cycle later to keep
    // the multiply off the register bus path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        class_written <= 1'b0;
      end else begin
        class_written <= class_write;
      end
    end

    clock_gate u_duration_gate (
      .clk       (clk),
      .enable    (class_written),
      .scan_en   (scan_en),
      .clk_gated (duration_clk)
    );

    always_ff @(posedge duration_clk or negedge rst_n) begin
      if (!rst_n) begin
        duration <= 18'd123360;
      end else begin
        duration <= {wire_bytes, 6'd0} + {2'd0, wire_bytes, 4'd0};
      end
    end

    assign max_sdu[class_index] = size;
    assign transmit_time[class_index] = duration;
  end

  // fetch arbiter, lowest port first, host only in a free cycle
  always_comb begin
    fetch_any = 1'b0;
    fetch_port = '0;
    for (int port = NUM_PORTS - 1; port >= 0; port--) begin
      if (fetch_request[port]) begin
        fetch_any = 1'b1;
        fetch_port = 3'(port);
      end
    end
  end

  // a list access gets the SRAM only in its first 48 cycles of waiting, so
  // that its answer reaches csr before the unit time-out of 64 cycles. After
  // that it is dropped without an answer, and csr gives it reg_err.
  assign host_late = host_wait[5] & host_wait[4];
  assign host_grant = (host_state == HOST_WAIT) & ~host_late & ~fetch_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcl_enable <= 1'b0;
      gcl_write <= 1'b0;
      gcl_addr <= '0;
      sent_fetch <= 1'b0;
      sent_host_read <= 1'b0;
      sent_port <= '0;
      sent_index <= '0;
    end else begin
      gcl_enable <= fetch_any | host_grant;
      gcl_write <= ~fetch_any & host_grant & bus_write;
      gcl_addr <= fetch_any ? {fetch_port, next_index[fetch_port]} : gcl_host_addr;
      sent_fetch <= fetch_any;
      sent_host_read <= ~fetch_any & host_grant & ~bus_write;
      sent_port <= fetch_port;
      sent_index <= next_index[fetch_port];
    end
  end

  clock_gate u_gcl_wdata_gate (
    .clk       (clk),
    .enable    (host_grant),
    .scan_en   (scan_en),
    .clk_gated (gcl_wdata_clk)
  );

  always_ff @(posedge gcl_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      gcl_wdata <= '0;
    end else begin
      gcl_wdata <= bus_wdata;
    end
  end

  sram_256x32 u_gcl (
    .clk   (clk),
    .enable(gcl_enable),
    .write (gcl_write),
    .addr  (gcl_addr),
    .wdata (gcl_wdata),
    .rdata (gcl_rdata)
  );

  // read data arrives after the falling edge of the cycle after the macro
  // takes the address, so it is only captured here and used a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_host <= 1'b0;
      read_port <= '0;
      read_index <= '0;
      capture_fetch <= 1'b0;
      capture_host <= 1'b0;
      capture_port <= '0;
      capture_index <= '0;
    end else begin
      read_fetch <= sent_fetch;
      read_host <= sent_host_read;
      read_port <= sent_port;
      read_index <= sent_index;
      capture_fetch <= read_fetch;
      capture_host <= read_host;
      capture_port <= read_port;
      capture_index <= read_index;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_fetch | read_host),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= gcl_rdata;
    end
  end

  // host access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (host_state == HOST_WAIT) begin
      host_wait <= host_wait + 6'd1;
    end else begin
      host_wait <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_start) begin
            if (offset_gcl && offset[1:0] == 2'b00 && offset[9:2] < 8'd192) begin
              host_state <= HOST_WAIT;
            end else begin
              cfg_ack <= 1'b1;
              cfg_err <= ~offset_gcl & register_error | offset_gcl;
              cfg_rdata <= bus_write | register_error | offset_gcl ? 32'd0 : register_rdata;
            end
          end
        end

        HOST_WAIT: begin
          if (host_grant & bus_write) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b0;
            cfg_rdata <= '0;
            host_state <= HOST_IDLE;
          end else if (host_grant) begin
            host_state <= HOST_READ;
          end else if (host_late) begin
            host_state <= HOST_DROPPED;
          end
        end

        // the dropped access still holds the bus until csr lowers cfg_req
        HOST_DROPPED: begin
          if (!bus_request) begin
            host_state <= HOST_IDLE;
          end
        end

        default: begin
          if (capture_host) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b0;
            cfg_rdata <= capture_data;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // list engine
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic        port_write;
    logic        base_low_clk;
    logic        base_high_clk;
    logic        next_clk;
    logic [1:0]  state;
    logic [5:0]  length;
    logic [31:0] base_low;
    logic [31:0] base_high;
    logic [7:0]  gates;
    logic [4:0]  index;
    logic [25:0] left;
    logic [7:0]  following_gates;
    logic [23:0] following_interval;
    logic [4:0]  following_index;
    logic [4:0]  index_after;
    logic        following_valid;
    logic        request;
    logic        outstanding;
    logic        upper_greater;
    logic        upper_equal;
    logic        upper_below_by_one;
    logic        low_reached;
    logic        now_greater;
    logic        ends_plain;
    logic        ends_carried;
    logic        ends_next;
    logic        now_equal;

    assign port_write = register_write & offset_port & (port_select == 3'(port));
    assign enable_write[port] = aligned_write & offset_port & (port_select == 3'(port)) & (register_select == 3'd0) & bus_wdata[0];
    assign disable_write[port] = aligned_write & offset_port & (port_select == 3'(port)) & (register_select == 3'd0) & ~bus_wdata[0];

    // list configuration
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        length <= 6'd1;
      end else if (port_write && register_select == 3'd1) begin
        length <= bus_wdata[5:0];
      end
    end

    clock_gate u_base_low_gate (
      .clk       (clk),
      .enable    (port_write && register_select == 3'd2),
      .scan_en   (scan_en),
      .clk_gated (base_low_clk)
    );

    clock_gate u_base_high_gate (
      .clk       (clk),
      .enable    (port_write && register_select == 3'd3),
      .scan_en   (scan_en),
      .clk_gated (base_high_clk)
    );

    always_ff @(posedge base_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_low <= '0;
      end else begin
        base_low <= bus_wdata;
      end
    end

    always_ff @(posedge base_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_high <= '0;
      end else begin
        base_high <= bus_wdata;
      end
    end

    // base time compare
    // the coming low byte and the present bits 63 to 8 are compared a cycle
    // early, and the carry into bit 8 picks the upper result that holds now;
    // after a time set these flags are stale for a cycle, so a pending list
    // is held back in that cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_greater <= 1'b0;
        upper_equal <= 1'b0;
        upper_below_by_one <= 1'b0;
        low_reached <= 1'b0;
      end else begin
        upper_greater <= time_ns[63:8] > {base_high, base_low[31:8]};
        upper_equal <= time_ns[63:8] == {base_high, base_low[31:8]};
        upper_below_by_one <= upper_next == {base_high, base_low[31:8]};
        low_reached <= fraction_sum[16] ? bottom_carried[7:0] >= base_low[7:0] : bottom_plain[7:0] >= base_low[7:0];
      end
    end

    assign now_greater = upper_greater | time_carried & upper_equal;
    assign now_equal = time_carried ? upper_below_by_one : upper_equal;
    assign base_reached[port] = now_greater | now_equal & low_reached;

    // entry end
    // the end test is made a cycle early against this step and the next;
    // this is exact because a change can only follow a plain count-down, as
    // every start or change clears following_valid for at least three cycles
    assign ends_plain = left[9:0] <= step_pair;
    assign ends_carried = left[9:0] <= step_pair_carried;
    assign ends_next = left[25] | left[24:10] == '0 & (fraction_sum[16] ? ends_carried : ends_plain);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_ends[port] <= 1'b0;
      end else begin
        entry_ends[port] <= ends_next;
      end
    end

    assign time_after_step[port] = left - {17'd0, step_ns};
    assign time_changed[port] = left + {2'd0, following_interval} - {17'd0, step_ns};
    assign entry_start[port] = state == LIST_PENDING && base_reached[port] && following_valid && !time_was_set;
    assign entry_change[port] = state == LIST_RUNNING && entry_ends[port] && following_valid;
    assign index_after = following_index + 5'd1 == length[4:0] ? 5'd0 : following_index + 5'd1;

    // a prefetched entry is loaded only if it is still the one wanted
    assign next_load[port] = capture_fetch && capture_port == 3'(port) && outstanding && capture_index == following_index;

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_load[port]),
      .scan_en   (scan_en),
      .clk_gated (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        following_gates <= '0;
        following_interval <= '0;
      end else begin
        following_gates <= capture_data[31:24];
        following_interval <= capture_data[23:0];
      end
    end

    // operating state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= LIST_DISABLED;
        following_index <= '0;
        following_valid <= 1'b0;
        request <= 1'b0;
        outstanding <= 1'b0;
      end else if (disable_write[port]) begin
        state <= LIST_DISABLED;
        following_index <= '0;
        following_valid <= 1'b0;
        request <= 1'b0;
        outstanding <= 1'b0;
      end else if (enable_write[port] && state == LIST_DISABLED) begin
        state <= LIST_PENDING;
        following_index <= '0;
        following_valid <= 1'b0;
        request <= 1'b1;
        outstanding <= 1'b1;
      end else begin
        if (fetch_any && fetch_port == 3'(port)) begin
          request <= 1'b0;
        end
        if (next_load[port]) begin
          following_valid <= 1'b1;
          outstanding <= 1'b0;
        end
        if (entry_start[port] || entry_change[port]) begin
          state <= LIST_RUNNING;
          following_index <= index_after;
          following_valid <= 1'b0;
          request <= 1'b1;
          outstanding <= 1'b1;
        end
      end
    end

    // current entry
    // a disabled list clears its entry in the cycle after the disable, which
    // keeps the host decode out of these registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gates <= 8'hff;
        index <= '0;
        left <= '0;
      end else if (state == LIST_DISABLED) begin
        gates <= 8'hff;
        index <= '0;
        left <= '0;
      end else if (entry_start[port]) begin
        gates <= following_gates;
        index <= following_index;
        left <= {2'd0, following_interval};
      end else if (entry_change[port]) begin
        gates <= following_gates;
        index <= following_index;
        left <= time_changed[port];
      end else if (state == LIST_RUNNING) begin
        left <= time_after_step[port];
      end
    end

    assign list_state[port] = state;
    assign list_length[port] = length;
    assign base_time[port] = {base_high, base_low};
    assign current_gates[port] = gates;
    assign current_index[port] = index;
    assign time_left[port] = left;
    assign next_index[port] = following_index;
    assign fetch_request[port] = request;
  end

  // gate state and time left against each class
  // the time left is first reduced by the words still ahead on the wire,
  // at 320 ns each
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_wire
    logic [8:0] word_units;

    assign word_units = {3'd0, words_ahead[port * 6 +: 6]} + {1'b0, words_ahead[port * 6 +: 6], 2'd0};
    assign time_after_wire[port] = time_left[port] - {11'd0, word_units, 6'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_ok <= '1;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          gate_ok[port * NUM_CLASSES + class_index] <= list_state[port] != LIST_RUNNING || (current_gates[port][class_index] && !time_after_wire[port][25] && time_after_wire[port][24:0] >= {7'd0, transmit_time[class_index]});
        end
      end
    end
  end

  // strict priority behind the gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= '0;
      sel_class <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        sel_valid[port] <= 1'b0;
        sel_class[port * 3 +: 3] <= '0;
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (queue_nonempty[port * NUM_CLASSES + class_index] && gate_ok[port * NUM_CLASSES + class_index] && !port_busy[port]) begin
            sel_valid[port] <= 1'b1;
            sel_class[port * 3 +: 3] <= 3'(class_index);
          end
        end
      end
    end
  end

endmodule
