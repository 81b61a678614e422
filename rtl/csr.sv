module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hc_req,
  input  logic        hc_write,
  input  logic [15:0] hc_addr,
  input  logic [31:0] hc_wdata,
  output logic        ch_ack,
  output logic        ch_err,
  output logic [31:0] ch_rdata,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        cfg_write,
  output logic        cfg_req_hs,
  output logic        cfg_req_qm,
  output logic        cfg_req_ts,
  input  logic        cfg_ack_hs,
  input  logic        cfg_ack_qm,
  input  logic        cfg_ack_ts,
  input  logic        cfg_err_hs,
  input  logic        cfg_err_qm,
  input  logic        cfg_err_ts,
  input  logic [31:0] cfg_rdata_hs,
  input  logic [31:0] cfg_rdata_qm,
  input  logic [31:0] cfg_rdata_ts,
  input  logic [5:0]  ev_rx_good,
  input  logic [5:0]  ev_rx_bad,
  input  logic [5:0]  ev_tx_frame,
  input  logic [5:0]  ev_tx_abort,
  input  logic [5:0]  ev_drop_filter,
  input  logic [5:0]  ev_drop_buffer,
  input  logic [5:0]  rx_up,
  input  logic [5:0]  tx_up
);

  localparam int NUM_COUNTERS = 36;
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DECODE = 3'd1;
  localparam logic [2:0] STATE_UNIT = 3'd2;
  localparam logic [2:0] STATE_ACK = 3'd3;
  localparam logic [2:0] STATE_LOCAL = 3'd4;
  localparam logic [2:0] STATE_ANSWER = 3'd5;
  localparam logic [2:0] STATE_GATHER = 3'd6;

  logic        request_sync;
  logic [2:0]  state;
  logic        request_dropped;
  logic        request_clk;
  logic [5:0]  watchdog;
  logic        watchdog_expired;
  logic [35:0] events;
  logic [31:0] counter [NUM_COUNTERS];
  logic        unit_ack;
  logic        unit_err;
  logic [31:0] unit_rdata;
  logic        window_local;
  logic        window_hs;
  logic        window_qm;
  logic        window_ts;
  logic [2:0]  counter_event;
  logic [2:0]  counter_port;
  logic        counter_hit;
  logic        local_aligned;
  logic        local_error;
  logic [NUM_COUNTERS-1:0] counter_select;
  logic        status_select;
  logic        local_refused;
  logic [31:0] local_rdata;
  logic        gather_clk;
  logic [31:0] port_rdata [6];
  logic [31:0] gathered_rdata [6];
  logic [11:0] status_rdata;
  logic [11:0] gathered_status;
  logic        answer_clk;
  logic        answer_ok;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        hold_clk;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hc_req),
    .q     (request_sync)
  );

  // request capture
  // hc_write, hc_addr and hc_wdata have been stable since hc_req rose, so
  // they are sampled directly once the synchronized request is seen
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (state == STATE_IDLE && request_sync),
    .scan_en   (scan_en),
    .clk_gated (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_write <= 1'b0;
    end else begin
      cfg_addr <= hc_addr;
      cfg_wdata <= hc_wdata;
      cfg_write <= hc_write;
    end
  end

  // window decode
  assign window_local = cfg_addr[15:12] == 4'h0 && cfg_addr[11:8] != 4'h0;
  assign window_hs = cfg_addr[15:12] == 4'h1 || cfg_addr[15:12] == 4'h2 || cfg_addr[15:12] == 4'h3;
  assign window_qm = cfg_addr[15:12] == 4'h4;
  assign window_ts = cfg_addr[15:12] == 4'h5;

  // unit answers
  assign unit_ack = cfg_req_hs & cfg_ack_hs | cfg_req_qm & cfg_ack_qm | cfg_req_ts & cfg_ack_ts;
  assign unit_err = cfg_req_hs & cfg_err_hs | cfg_req_qm & cfg_err_qm | cfg_req_ts & cfg_err_ts;
  assign unit_rdata = {32{cfg_req_hs}} & cfg_rdata_hs | {32{cfg_req_qm}} & cfg_rdata_qm | {32{cfg_req_ts}} & cfg_rdata_ts;

  // the answer of a distant unit is only captured here and passed on in
  // the next cycle, so its path across the die ends at these flops
  clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (state == STATE_UNIT),
    .scan_en   (scan_en),
    .clk_gated (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_rdata <= '0;
    end else begin
      answer_rdata <= unit_rdata;
    end
  end

  // own registers
  assign counter_event = cfg_addr[7:5];
  assign counter_port = cfg_addr[4:2];
  assign counter_hit = cfg_addr[11:8] == 4'h2 && counter_event < 3'd6 && counter_port < 3'd6;

  assign local_aligned = cfg_addr[1:0] == 2'b00 && window_local;
  assign local_error = !local_aligned || cfg_write || cfg_addr[11:0] != 12'h100 && !counter_hit;

  // the read select is registered in the decode cycle, and the counter is
  // read through a plain and-or in the cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_select <= '0;
      status_select <= 1'b0;
      local_refused <= 1'b0;
    end else if (state == STATE_DECODE) begin
      for (int event_index = 0; event_index < 6; event_index++) begin
        for (int port = 0; port < 6; port++) begin
          counter_select[event_index * 6 + port] <= local_aligned && cfg_addr[11:8] == 4'h2 && counter_event == 3'(event_index) && counter_port == 3'(port);
        end
      end
      status_select <= local_aligned && cfg_addr[11:0] == 12'h100;
      local_refused <= local_error;
    end
  end

  // the counters of each port are gathered into one register per port in
  // the gather cycle, since the counters lie near their ports across the
  // die, and the answer is the or of those registers in the cycle after
  always_comb begin
    status_rdata = status_select ? {tx_up, rx_up} : 12'd0;
    for (int port = 0; port < 6; port++) begin
      port_rdata[port] = '0;
      for (int event_index = 0; event_index < 6; event_index++) begin
        port_rdata[port] = port_rdata[port] | {32{counter_select[event_index * 6 + port]}} & counter[event_index * 6 + port];
      end
    end
  end

  clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (state == STATE_GATHER),
    .scan_en   (scan_en),
    .clk_gated (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 6; port++) begin
        gathered_rdata[port] <= '0;
      end
      gathered_status <= '0;
    end else begin
      for (int port = 0; port < 6; port++) begin
        gathered_rdata[port] <= port_rdata[port];
      end
      gathered_status <= status_rdata;
    end
  end

  always_comb begin
    local_rdata = {18'd0, gathered_status[11:6], 2'd0, gathered_status[5:0]};
    for (int port = 0; port < 6; port++) begin
      local_rdata = local_rdata | gathered_rdata[port];
    end
  end

  // event counters
  assign events = {ev_drop_buffer, ev_drop_filter, ev_tx_abort, ev_tx_frame, ev_rx_bad, ev_rx_good};

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic counter_clk;

    clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (events[index]),
      .scan_en   (scan_en),
      .clk_gated (counter_clk)
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // unit watchdog
  assign watchdog_expired = watchdog == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog <= '0;
    end else if (state == STATE_UNIT) begin
      watchdog <= watchdog + 6'd1;
    end else begin
      watchdog <= '0;
    end
  end

  // access sequence
  // a request that falls before the answer is ready (host reset) is
  // finished towards the unit but never acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_dropped <= 1'b0;
      cfg_req_hs <= 1'b0;
      cfg_req_qm <= 1'b0;
      cfg_req_ts <= 1'b0;
      answer_ok <= 1'b0;
      answer_error <= 1'b0;
      ch_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          request_dropped <= 1'b0;
          if (request_sync) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (window_hs | window_qm | window_ts) begin
            cfg_req_hs <= window_hs;
            cfg_req_qm <= window_qm;
            cfg_req_ts <= window_ts;
            state <= STATE_UNIT;
          end else if (!request_sync) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_GATHER;
          end
        end

        STATE_GATHER: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_LOCAL;
          end
        end

        STATE_LOCAL: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end else begin
            ch_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end

        STATE_UNIT: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (unit_ack | watchdog_expired) begin
            cfg_req_hs <= 1'b0;
            cfg_req_qm <= 1'b0;
            cfg_req_ts <= 1'b0;
            answer_ok <= unit_ack;
            answer_error <= ~unit_ack | unit_err;
            state <= STATE_ANSWER;
          end
        end

        STATE_ANSWER: begin
          if (request_dropped || !request_sync) begin
            state <= STATE_IDLE;
          end else begin
            ch_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end

        default: begin
          if (!request_sync) begin
            ch_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // answer to the host
  // These flops have no reset. reg_port can still take the answer for two
  // host cycles after a core reset has cleared ch_ack, so the reset must not
  // clear the answer under it.
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (state == STATE_ANSWER || state == STATE_LOCAL && request_sync),
    .scan_en   (scan_en),
    .clk_gated (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (state == STATE_ANSWER) begin
      ch_err <= answer_error;
      ch_rdata <= answer_ok ? answer_rdata : 32'd0;
    end else begin
      ch_err <= local_refused;
      ch_rdata <= local_rdata;
    end
  end

endmodule
