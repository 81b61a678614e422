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

  // token slots
  logic [5:0]  slot;
  logic        refill_slot;
  logic [5:0]  token_select;
  logic [25:0] token_operand;
  logic [25:0] token_sum;
  logic [25:0] token_limit;
  logic [24:0] token_value;

  // charge and count
  logic        charge_take;
  logic        charge_active;
  logic [5:0]  charge_select;
  logic        charge_oversize;
  logic        count_pass;
  logic        count_drop;
  logic        charge_tokens;
  logic [31:0] passed_next;
  logic [31:0] dropped_next;

  // register access
  logic        cfg_done;
  logic        access;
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

  // register decode
  assign access = cfg_req && !cfg_ack && !cfg_done;
  assign register_stream = cfg_addr[10:5];
  assign register = cfg_addr[4:2];
  assign stream_register = !cfg_addr[11] && register_stream < NUM_STREAMS && register <= REG_DROPPED;
  assign count_register = cfg_addr[11:2] == 10'h200;
  assign mapped = stream_register || count_register;
  assign read_only = count_register || register == REG_PASSED || register == REG_DROPPED;
  assign host_write = access && cfg_write && stream_register && !read_only;

  // a round of 64 slots refills stream n in slot n, and the slots above the
  // last stream take frame ends, so each cycle has one token update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  assign refill_slot = slot < NUM_STREAMS;
  assign charge_ready = !refill_slot && !(access && cfg_write);
  assign charge_take = charge_valid && charge_ready;
  assign charge_active = charge_take && charge_stream < NUM_STREAMS;
  assign charge_select = (charge_stream < NUM_STREAMS) ? charge_stream : 6'd0;
  assign charge_oversize = charge_bytes > max_sdu[charge_select];
  assign count_pass = charge_active && charge_pass && !charge_oversize;
  assign count_drop = charge_active && !(charge_pass && !charge_oversize);
  assign charge_tokens = count_pass && meter_enable[charge_select];
  assign passed_next = passed_count[charge_select] + 32'd1;
  assign dropped_next = dropped_count[charge_select] + 32'd1;

  // refill saturates at the burst size, a charge subtracts the frame bytes
  assign token_select = refill_slot ? slot : charge_select;
  assign token_operand = refill_slot ? {10'd0, rate[token_select]} : -{7'd0, charge_bytes, 8'd0};
  assign token_sum = {tokens[token_select][24], tokens[token_select]} + token_operand;
  assign token_limit = {2'b00, burst[token_select], 8'd0};
  assign token_value = (refill_slot && $signed(token_sum) > $signed(token_limit)) ? token_limit[24:0] : token_sum[24:0];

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
    assign tokens_update = (refill_slot || charge_tokens) && token_select == s;
    assign tokens_load = tokens_write || tokens_update;
    assign passed_load = count_pass && charge_stream == s;
    assign dropped_load = count_drop && charge_stream == s;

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

    // a host write wins over the refill of its stream in the same cycle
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
        passed_count[s] <= passed_next;
      end
    end

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_count[s] <= '0;
      end else begin
        dropped_count[s] <= dropped_next;
      end
    end
  end

  // register read
  always_comb begin
    logic [5:0] index;
    index = stream_register ? register_stream : 6'd0;
    read_value = '0;
    if (count_register) begin
      read_value[5:0] = 6'(NUM_STREAMS);
    end else begin
      case (register)
        REG_CONFIG: begin
          read_value[10:0] = max_sdu[index];
          read_value[16] = gate_open[index];
          read_value[20] = ipv_enable[index];
          read_value[26:24] = ipv[index];
          read_value[31] = meter_enable[index];
        end
        REG_RATE: read_value[15:0] = rate[index];
        REG_BURST: read_value[15:0] = burst[index];
        REG_TOKENS: read_value = {{7{tokens[index][24]}}, tokens[index]};
        REG_PASSED: read_value = passed_count[index];
        REG_DROPPED: read_value = dropped_count[index];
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
      cfg_ack <= access;
      cfg_err <= access && (!mapped || (cfg_write && read_only));
      cfg_rdata <= (access && !cfg_write && mapped) ? read_value : '0;
      cfg_done <= cfg_req && (cfg_done || cfg_ack);
    end
  end

endmodule
