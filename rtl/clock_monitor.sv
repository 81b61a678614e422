module clock_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic alive_toggle,
  output logic alive
);

  logic       toggle_sync;
  logic       toggle_last;
  logic [4:0] quiet_cycles;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive_toggle),
    .q     (toggle_sync)
  );

  // starts as down, so that a port is only used once its clock is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      quiet_cycles <= 5'd16;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        quiet_cycles <= 5'd0;
      end else if (quiet_cycles != 5'd16) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
    end
  end

  assign alive = (quiet_cycles != 5'd16);

endmodule
