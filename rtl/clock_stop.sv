module clock_stop (
  input  logic host_clk,
  input  logic host_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic stop_req,
  output logic core_stop_ack,
  output logic stop_core,
  input  logic core_idle
);

  logic stop_ack_core;

  // request into the core
  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stop_req),
    .q     (stop_core)
  );

  // acknowledge holds until the request falls, even if the core leaves idle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_ack_core <= 1'b0;
    end else begin
      stop_ack_core <= stop_core & (stop_ack_core | core_idle);
    end
  end

  // acknowledge back to the host
  sync_2ff u_ack_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (stop_ack_core),
    .q     (core_stop_ack)
  );

endmodule
