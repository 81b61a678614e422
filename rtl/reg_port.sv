module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  input  logic        core_stop_req,
  input  logic        core_stop_ack,
  output logic        stop_req_pass,
  input  logic        core_rst_n,
  output logic        hc_req,
  output logic        hc_write,
  output logic [15:0] hc_addr,
  output logic [31:0] hc_wdata,
  input  logic        ch_ack,
  input  logic        ch_err,
  input  logic [31:0] ch_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4754_5357;
  localparam int SETTLE_CYCLES = 4;

  logic        core_reset_caught;
  logic        core_in_reset;
  logic        ch_ack_sync;
  logic [2:0]  settle_count;
  logic        settled;
  logic        crossing_idle;
  logic        accept;
  logic        misaligned;
  logic        local_access;
  logic        core_blocked;
  logic        answer_now;
  logic        launch;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        scratch_write;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic        request_clk;

  // core reset seen from the host
  // the catch flop holds a core reset pulse of any width until the
  // synchronizer has passed it, so that a short pulse is never missed
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_caught <= 1'b1;
    end else if (core_in_reset) begin
      core_reset_caught <= 1'b0;
    end
  end

  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_caught),
    .q     (core_in_reset)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ch_ack),
    .q     (ch_ack_sync)
  );

  // settle time after either reset
  // hc_req stays low for this long so that the core half sees it fall,
  // and the acknowledge synchronizer holds a real value again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (core_in_reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == 3'(SETTLE_CYCLES);
  assign crossing_idle = settled & ~hc_req & ~ch_ack_sync;

  // access decode
  assign accept = reg_req & ~reg_ack & ~hc_req;
  assign misaligned = reg_addr[1:0] != 2'b00;
  assign local_access = reg_addr[15:8] == 8'h00;
  assign core_blocked = core_in_reset | core_stop_req | core_stop_ack;
  assign answer_now = accept & (misaligned | local_access | core_blocked);
  assign launch = accept & ~answer_now & crossing_idle;
  assign scratch_write = accept & ~misaligned & local_access & reg_write & (reg_addr[7:0] == 8'h08);

  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (reg_addr[7:0])
      8'h00: begin
        local_rdata = ID_VALUE;
        local_error = reg_write;
      end
      8'h04: begin
        local_rdata = {28'd0, stop_req_pass, core_in_reset, core_stop_ack, core_stop_req};
        local_error = reg_write;
      end
      8'h08: begin
        local_rdata = scratch;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // scratch register
  clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (scratch_write),
    .scan_en   (scan_en),
    .clk_gated (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  // host half of the crossing
  // The request has no reset, because csr may be sampling it when a host
  // reset falls, and it is read only while hc_req is high.
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .clk_gated (request_clk)
  );

  always_ff @(posedge request_clk) begin
    hc_write <= reg_write;
    hc_addr <= reg_addr;
    hc_wdata <= reg_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hc_req <= 1'b0;
    end else if (launch) begin
      hc_req <= 1'b1;
    end else if (core_in_reset | ch_ack_sync) begin
      hc_req <= 1'b0;
    end
  end

  // answer to the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else if (answer_now) begin
      reg_ack <= 1'b1;
      reg_err <= misaligned | (local_access ? local_error : core_blocked);
      reg_rdata <= (misaligned | ~local_access | reg_write) ? 32'd0 : local_rdata;
    end else if (hc_req & core_in_reset) begin
      reg_ack <= 1'b1;
      reg_err <= 1'b1;
      reg_rdata <= '0;
    end else if (hc_req & ch_ack_sync) begin
      reg_ack <= 1'b1;
      reg_err <= ch_err;
      reg_rdata <= ch_rdata;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end
  end

  // stop request passed on only with no core access outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_req_pass <= 1'b0;
    end else begin
      stop_req_pass <= core_stop_req & crossing_idle;
    end
  end

endmodule
