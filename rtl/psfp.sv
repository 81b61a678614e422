module psfp #(
  parameter int NUM_STREAMS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] verdict_way_stream,
  input  logic [1:0]  verdict_way_select,
  output logic        verdict_valid,
  output logic        verdict_drop,
  output logic [10:0] verdict_max_sdu,
  output logic        verdict_ipv_valid,
  output logic [2:0]  verdict_ipv,

  input  logic        charge_valid,
  input  logic [5:0]  charge_stream,
  input  logic        charge_pass,
  input  logic [10:0] charge_bytes,
  output logic        charge_ready,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata
);

  localparam logic [10:0] DEFAULT_MAX_SDU = 11'd1522;

  localparam logic [2:0] REG_CONFIG = 3'd0;
  localparam logic [2:0] REG_RATE = 3'd1;
  localparam logic [2:0] REG_BURST = 3'd2;
  localparam logic [2:0] REG_TOKENS = 3'd3;
  localparam logic [2:0] REG_PASSED = 3'd4;
  localparam logic [2:0] REG_DROPPED = 3'd5;

  // per-stream state
  logic [10:0] max_sdu [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] gate_open;
  logic [NUM_STREAMS-1:0] ipv_enable;
  logic [2:0]  ipv [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] meter_enable;
  logic [15:0] rate [NUM_STREAMS];
  logic [15:0] burst [NUM_STREAMS];
  logic [24:0] tokens [NUM_STREAMS];
  logic [31:0] passed_count [NUM_STREAMS];
  logic [31:0] dropped_count [NUM_STREAMS];

  // verdict of each way, a cycle ahead
  logic [5:0]  way_index [2];
  logic [1:0]  way_valid;
  logic [1:0]  way_drop;
  logic [10:0] way_max_sdu [2];
  logic [1:0]  way_ipv_valid;
  logic [2:0]  way_ipv [2];
  logic [1:0]  verdict_select;

  // slots
  logic [5:0]  slot;
  logic        refill_slot;
  logic        charge_slot;

  // update, first cycle: choose the stream
  logic        charge_take;
  logic        charge_active;
  logic [5:0]  charge_select;
  logic        read_valid;
  logic        read_refill;
  logic        read_charge;
  logic        read_pass;
  logic [10:0] read_bytes;
  logic [10:0] read_max_sdu;
  logic        read_meter;
  logic [5:0]  read_stream;

  // update, second cycle: read
  logic        charge_oversize;
  logic        count_pass;
  logic        count_drop;
  logic        charge_tokens;

  // update, third cycle: add and write
  logic        update_refill;
  logic [NUM_STREAMS-1:0] update_tokens;
  logic [NUM_STREAMS-1:0] update_pass;
  logic [NUM_STREAMS-1:0] update_drop;
  logic [25:0] update_charge;

  // register access
  logic        cfg_done;
  logic        access;
  logic        write_allowed;
  logic        write_waiting;
  logic        response_pending;
  logic        response_error;
  logic        response_read;
  logic [5:0]  response_stream;
  logic [2:0]  response_register;
  logic        response_count;
  logic [5:0]  register_stream;
  logic [2:0]  register;
  logic        stream_register;
  logic        count_register;
  logic        mapped;
  logic        read_only;
  logic        host_write;
  logic        write_valid;
  logic [NUM_STREAMS-1:0][31:0] stream_word;
  logic [31:0] read_value;

  // the verdict of both ways is taken in cycle 3 from the captured stream
  // handles, and cycle 4 only picks the way that hit
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_index[w] = (verdict_way_stream[w*6 +: 6] < NUM_STREAMS) ? verdict_way_stream[w*6 +: 6] : 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_valid <= '0;
      way_drop <= '0;
      way_ipv_valid <= '0;
      verdict_select <= '0;
      for (int w = 0; w < 2; w++) begin
        way_max_sdu[w] <= DEFAULT_MAX_SDU;
        way_ipv[w] <= '0;
      end
    end else begin
      verdict_select <= verdict_way_select;
      for (int w = 0; w < 2; w++) begin
        way_valid[w] <= verdict_way_stream[w*6 +: 6] < NUM_STREAMS;
        way_drop[w] <= !gate_open[way_index[w]] || (meter_enable[way_index[w]] && tokens[way_index[w]][24]);
        way_max_sdu[w] <= max_sdu[way_index[w]];
        way_ipv_valid[w] <= ipv_enable[way_index[w]];
        way_ipv[w] <= ipv[way_index[w]];
      end
    end
  end

  assign verdict_valid = (verdict_select & way_valid) != '0;
  assign verdict_drop = (verdict_select & way_valid & way_drop) != '0;
  assign verdict_ipv_valid = (verdict_select & way_valid & way_ipv_valid) != '0;
  assign verdict_ipv = verdict_select[1] ? way_ipv[1] : way_ipv[0];

  always_comb begin
    verdict_max_sdu = DEFAULT_MAX_SDU;
    for (int w = 0; w < 2; w++) begin
      if (verdict_select[w] && way_valid[w]) begin
        verdict_max_sdu = way_max_sdu[w];
      end
    end
  end

  // register decode; a write lands at the end of the cycle after its access,
  // from the held request, and waits while an update of its stream would be
  // between its read and its write then, so that it never meets a refill or
  // a charge
  assign write_allowed = !(refill_slot && slot == register_stream) && !(read_valid && read_stream == register_stream);
  assign write_waiting = cfg_req && cfg_write && !cfg_ack && !cfg_done && !response_pending;
  assign access = cfg_req && !cfg_ack && !cfg_done && !response_pending && (!cfg_write || write_allowed);
  assign register_stream = cfg_addr[10:5];
  assign register = cfg_addr[4:2];
  assign stream_register = !cfg_addr[11] && register_stream < NUM_STREAMS && register <= REG_DROPPED;
  assign count_register = cfg_addr[11:2] == 10'h200;
  assign mapped = stream_register || count_register;
  assign read_only = count_register || register == REG_PASSED || register == REG_DROPPED;
  assign host_write = access && cfg_write && stream_register && !read_only;

  // a round of 64 slots refills stream n in slot n, and slots from
  // NUM_STREAMS to 62 take frame ends; slot 63 stays empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  assign refill_slot = slot < NUM_STREAMS;
  assign charge_slot = !refill_slot && slot != 6'd63;

  // an end of the stream in the read cycle waits, as it would read a token
  // count that is about to change; a waiting host write goes first
  assign charge_ready = charge_slot && !write_waiting && !(read_valid && read_stream == charge_stream);
  assign charge_take = charge_valid && charge_ready;
  assign charge_active = charge_take && charge_stream < NUM_STREAMS;
  assign charge_select = (charge_stream < NUM_STREAMS) ? charge_stream : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_refill <= 1'b0;
      read_charge <= 1'b0;
      read_pass <= 1'b0;
      read_bytes <= '0;
      read_max_sdu <= DEFAULT_MAX_SDU;
      read_meter <= 1'b0;
      read_stream <= '0;
    end else begin
      read_valid <= refill_slot || charge_active;
      read_refill <= refill_slot;
      read_charge <= charge_active;
      read_pass <= charge_pass;
      read_bytes <= charge_bytes;
      read_max_sdu <= max_sdu[charge_select];
      read_meter <= meter_enable[charge_select];
      read_stream <= refill_slot ? slot : charge_select;
    end
  end

  // read cycle, from the registered stream; the limit and the meter enable
  // of a charge are read a cycle earlier so that the length compare does not
  // follow a stream multiplexer
  assign charge_oversize = read_bytes > read_max_sdu;
  assign count_pass = read_charge && read_pass && !charge_oversize;
  assign count_drop = read_charge && !(read_pass && !charge_oversize);
  assign charge_tokens = count_pass && read_meter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_refill <= 1'b0;
      update_tokens <= '0;
      update_pass <= '0;
      update_drop <= '0;
      update_charge <= '0;
    end else begin
      update_refill <= read_refill;
      for (int n = 0; n < NUM_STREAMS; n++) begin
        update_tokens[n] <= (read_refill || charge_tokens) && read_stream == 6'(n);
        update_pass[n] <= count_pass && read_stream == 6'(n);
        update_drop[n] <= count_drop && read_stream == 6'(n);
      end
      update_charge <= -{7'd0, read_bytes, 8'd0};
    end
  end

  // Each stream updates its own token count in the update cycle, from its
  // own rate and burst and the frame bytes broadcast to all, so that no
  // stream multiplexer or token broadcast crosses the table. No host write
  // and no other update of the stream lands between the read cycle and the
  // update (write_allowed, charge_ready), so the counts read here are those
  // of the read cycle.

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic config_load;
    logic rate_load;
    logic burst_load;
    logic tokens_write;
    logic tokens_update;
    logic tokens_load;
    logic passed_load;
    logic dropped_load;
    logic config_clk;
    logic rate_clk;
    logic burst_clk;
    logic tokens_clk;
    logic passed_clk;
    logic dropped_clk;
    logic [25:0] token_operand;
    logic [25:0] token_sum;
    logic [26:0] token_excess;
    logic [24:0] token_limit;
    logic [24:0] token_value;

    assign config_load = write_valid && register_stream == s && register == REG_CONFIG;
    assign rate_load = write_valid && register_stream == s && register == REG_RATE;
    assign burst_load = write_valid && register_stream == s && register == REG_BURST;
    assign tokens_write = write_valid && register_stream == s && register == REG_TOKENS;
    assign tokens_update = update_tokens[s];
    assign tokens_load = tokens_write || tokens_update;
    assign passed_load = update_pass[s];
    assign dropped_load = update_drop[s];

    // refill saturates at the burst size, a charge subtracts the frame
    // bytes; the sum exceeds the limit when sum - limit - 1 is not negative,
    // which is a three-input add beside the sum instead of a compare after it
    assign token_operand = update_refill ? {10'd0, rate[s]} : update_charge;
    assign token_sum = {tokens[s][24], tokens[s]} + token_operand;
    assign token_limit = {1'b0, burst[s], 8'd0};
    assign token_excess = {{2{tokens[s][24]}}, tokens[s]} + {token_operand[25], token_operand} + ~{2'b00, token_limit};
    assign token_value = (update_refill && !token_excess[26]) ? token_limit : token_sum[24:0];

    // gates open in reset, so that a reset held from time zero also
    // reaches these flops in simulation
    clock_gate u_config_gate (
      .clk       (clk),
      .enable    (config_load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (config_clk)
    );

    clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (rate_load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (rate_clk)
    );

    clock_gate u_burst_gate (
      .clk       (clk),
      .enable    (burst_load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (burst_clk)
    );

    clock_gate u_tokens_gate (
      .clk       (clk),
      .enable    (tokens_load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (tokens_clk)
    );

    clock_gate u_passed_gate (
      .clk       (clk),
      .enable    (passed_load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (passed_clk)
    );

    clock_gate u_dropped_gate (
      .clk       (clk),
      .enable    (dropped_load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (dropped_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        max_sdu[s] <= DEFAULT_MAX_SDU;
        gate_open[s] <= 1'b1;
        ipv_enable[s] <= 1'b0;
        ipv[s] <= '0;
        meter_enable[s] <= 1'b0;
      end else begin
        max_sdu[s] <= cfg_wdata[10:0];
        gate_open[s] <= cfg_wdata[16];
        ipv_enable[s] <= cfg_wdata[20];
        ipv[s] <= cfg_wdata[26:24];
        meter_enable[s] <= cfg_wdata[31];
      end
    end

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate[s] <= '0;
      end else begin
        rate[s] <= cfg_wdata[15:0];
      end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        burst[s] <= '0;
      end else begin
        burst[s] <= cfg_wdata[15:0];
      end
    end

    always_ff @(posedge tokens_clk or negedge rst_n) begin
      if (!rst_n) begin
        tokens[s] <= '0;
      end else if (tokens_write) begin
        tokens[s] <= cfg_wdata[24:0];
      end else begin
        tokens[s] <= token_value;
      end
    end

    always_ff @(posedge passed_clk or negedge rst_n) begin
      if (!rst_n) begin
        passed_count[s] <= '0;
      end else begin
        passed_count[s] <= passed_count[s] + 32'd1;
      end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_count[s] <= '0;
      end else begin
        dropped_count[s] <= dropped_count[s] + 32'd1;
      end
    end

    // each stream selects its own register for a read, so that only one
    // 32-bit word a stream crosses the table to the read multiplexer
    always_comb begin
      stream_word[s] = '0;
      case (response_register)
        REG_CONFIG: begin
          stream_word[s][10:0] = max_sdu[s];
          stream_word[s][16] = gate_open[s];
          stream_word[s][20] = ipv_enable[s];
          stream_word[s][26:24] = ipv[s];
          stream_word[s][31] = meter_enable[s];
        end
        REG_RATE: stream_word[s][15:0] = rate[s];
        REG_BURST: stream_word[s][15:0] = burst[s];
        REG_TOKENS: stream_word[s] = {{7{tokens[s][24]}}, tokens[s]};
        REG_PASSED: stream_word[s] = passed_count[s];
        REG_DROPPED: stream_word[s] = dropped_count[s];
        default: begin
        end
      endcase
    end
  end

  // register read, from the access registered a cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      write_valid <= 1'b0;
      response_error <= 1'b0;
      response_read <= 1'b0;
      response_stream <= '0;
      response_register <= '0;
      response_count <= 1'b0;
    end else begin
      response_pending <= access;
      write_valid <= host_write;
      response_error <= !mapped || (cfg_write && read_only);
      response_read <= !cfg_write && mapped;
      response_stream <= stream_register ? register_stream : 6'd0;
      response_register <= register;
      response_count <= count_register;
    end
  end

  always_comb begin
    read_value = '0;
    if (response_count) begin
      read_value[5:0] = 6'(NUM_STREAMS);
    end else begin
      read_value = stream_word[response_stream];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      cfg_done <= 1'b0;
    end else begin
      cfg_ack <= response_pending;
      cfg_err <= response_pending && response_error;
      cfg_rdata <= (response_pending && response_read) ? read_value : '0;
      cfg_done <= cfg_req && (cfg_done || cfg_ack);
    end
  end

endmodule
