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
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_UNIT = 2'd2;
  localparam logic [1:0] STATE_ACK = 2'd3;

  logic        request_sync;
  logic [1:0]  state;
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
  logic        local_error;
  logic [31:0] local_rdata;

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

  always_comb begin
    unit_ack = 1'b0;
    unit_err = 1'b0;
    unit_rdata = '0;
    if (cfg_req_hs) begin
      unit_ack = cfg_ack_hs;
      unit_err = cfg_err_hs;
      unit_rdata = cfg_rdata_hs;
    end else if (cfg_req_qm) begin
      unit_ack = cfg_ack_qm;
      unit_err = cfg_err_qm;
      unit_rdata = cfg_rdata_qm;
    end else if (cfg_req_ts) begin
      unit_ack = cfg_ack_ts;
      unit_err = cfg_err_ts;
      unit_rdata = cfg_rdata_ts;
    end
  end

  // own registers
  assign counter_event = cfg_addr[7:5];
  assign counter_port = cfg_addr[4:2];
  assign counter_hit = cfg_addr[11:8] == 4'h2 && counter_event < 3'd6 && counter_port < 3'd6;

  always_comb begin
    local_rdata = '0;
    local_error = cfg_write;
    if (cfg_addr[11:0] == 12'h100) begin
      local_rdata = {18'd0, tx_up, 2'd0, rx_up};
    end else if (counter_hit) begin
      local_rdata = counter[counter_event * 6 + counter_port];
    end else begin
      local_error = 1'b1;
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
      ch_ack <= 1'b0;
      ch_err <= 1'b0;
      ch_rdata <= '0;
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
            ch_err <= cfg_addr[1:0] != 2'b00 || !window_local || local_error;
            ch_rdata <= cfg_addr[1:0] != 2'b00 || !window_local ? 32'd0 : local_rdata;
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
            ch_err <= ~unit_ack | unit_err;
            ch_rdata <= unit_ack ? unit_rdata : 32'd0;
            if (request_dropped || !request_sync) begin
              state <= STATE_IDLE;
            end else begin
              ch_ack <= 1'b1;
              state <= STATE_ACK;
            end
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

endmodule
