module psfp #(
  parameter int NUM_STREAMS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  verdict_stream,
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

  // verdict
  logic [5:0]  verdict_index;

  // slots
  logic [5:0]  slot;
  logic        refill_slot;
  logic        charge_slot;

  // update, first cycle: select and read
  logic        charge_take;
  logic        charge_active;
  logic [5:0]  charge_select;
  logic        charge_oversize;
  logic        count_pass;
  logic        count_drop;
  logic        charge_tokens;
  logic [5:0]  select;

  // update, second cycle: add and write
  logic        update_valid;
  logic        update_tokens;
  logic        update_refill;
  logic        update_pass;
  logic        update_drop;
  logic [5:0]  update_stream;
  logic [24:0] update_count_tokens;
  logic [25:0] update_operand;
  logic [15:0] update_burst;
  logic [31:0] update_count;
  logic [25:0] token_sum;
  logic [25:0] token_limit;
  logic [24:0] token_value;
  logic [31:0] count_next;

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
  logic [31:0] read_value;

  // verdict, cycle 4 of the pipeline
  assign verdict_valid = verdict_stream < NUM_STREAMS;
  assign verdict_index = verdict_valid ? verdict_stream : 6'd0;
  assign verdict_drop = verdict_valid && (!gate_open[verdict_index] || (meter_enable[verdict_index] && tokens[verdict_index][24]));
  assign verdict_max_sdu = verdict_valid ? max_sdu[verdict_index] : DEFAULT_MAX_SDU;
  assign verdict_ipv_valid = verdict_valid && ipv_enable[verdict_index];
  assign verdict_ipv = ipv[verdict_index];

  // register decode; a write waits for a free slot with no update in flight,
  // so that it never meets a refill or a charge
  assign write_allowed = !refill_slot && !update_valid;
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
  // NUM_STREAMS to 62 take frame ends; slot 63 stays empty so that an update
  // in its second cycle never meets the refill of stream 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  assign refill_slot = slot < NUM_STREAMS;
  assign charge_slot = !refill_slot && slot != 6'd63;

  // an end of the stream in the second cycle waits, as it would read a
  // token count that is about to change; a waiting host write goes first
  assign charge_ready = charge_slot && !write_waiting && !(update_valid && update_stream == charge_stream);
  assign charge_take = charge_valid && charge_ready;
  assign charge_active = charge_take && charge_stream < NUM_STREAMS;
  assign charge_select = (charge_stream < NUM_STREAMS) ? charge_stream : 6'd0;
  assign charge_oversize = charge_bytes > max_sdu[charge_select];
  assign count_pass = charge_active && charge_pass && !charge_oversize;
  assign count_drop = charge_active && !(charge_pass && !charge_oversize);
  assign charge_tokens = count_pass && meter_enable[charge_select];

  assign select = refill_slot ? slot : charge_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_tokens <= 1'b0;
      update_refill <= 1'b0;
      update_pass <= 1'b0;
      update_drop <= 1'b0;
      update_stream <= '0;
      update_count_tokens <= '0;
      update_operand <= '0;
      update_burst <= '0;
      update_count <= '0;
    end else begin
      update_valid <= refill_slot || charge_active;
      update_tokens <= refill_slot || charge_tokens;
      update_refill <= refill_slot;
      update_pass <= count_pass;
      update_drop <= count_drop;
      update_stream <= select;
      update_count_tokens <= tokens[select];
      update_operand <= refill_slot ? {10'd0, rate[select]} : -{7'd0, charge_bytes, 8'd0};
      update_burst <= burst[select];
      update_count <= count_pass ? passed_count[select] : dropped_count[select];
    end
  end

  // refill saturates at the burst size, a charge subtracts the frame bytes
  assign token_sum = {update_count_tokens[24], update_count_tokens} + update_operand;
  assign token_limit = {2'b00, update_burst, 8'd0};
  assign token_value = (update_refill && $signed(token_sum) > $signed(token_limit)) ? token_limit[24:0] : token_sum[24:0];
  assign count_next = update_count + 32'd1;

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

    assign config_load = host_write && register_stream == s && register == REG_CONFIG;
    assign rate_load = host_write && register_stream == s && register == REG_RATE;
    assign burst_load = host_write && register_stream == s && register == REG_BURST;
    assign tokens_write = host_write && register_stream == s && register == REG_TOKENS;
    assign tokens_update = update_tokens && update_stream == s;
    assign tokens_load = tokens_write || tokens_update;
    assign passed_load = update_pass && update_stream == s;
    assign dropped_load = update_drop && update_stream == s;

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
        passed_count[s] <= count_next;
      end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_count[s] <= '0;
      end else begin
        dropped_count[s] <= count_next;
      end
    end
  end

  // register read, from the access registered a cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_error <= 1'b0;
      response_read <= 1'b0;
      response_stream <= '0;
      response_register <= '0;
      response_count <= 1'b0;
    end else begin
      response_pending <= access;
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
      case (response_register)
        REG_CONFIG: begin
          read_value[10:0] = max_sdu[response_stream];
          read_value[16] = gate_open[response_stream];
          read_value[20] = ipv_enable[response_stream];
          read_value[26:24] = ipv[response_stream];
          read_value[31] = meter_enable[response_stream];
        end
        REG_RATE: read_value[15:0] = rate[response_stream];
        REG_BURST: read_value[15:0] = burst[response_stream];
        REG_TOKENS: read_value = {{7{tokens[response_stream][24]}}, tokens[response_stream]};
        REG_PASSED: read_value = passed_count[response_stream];
        REG_DROPPED: read_value = dropped_count[response_stream];
        default: begin
        end
      endcase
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
