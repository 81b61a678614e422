module clock_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic alive_toggle,
  output logic alive
);

  logic       toggle_sync;
  logic       toggle_last;
  logic [4:0] quiet_cycles;
  logic [1:0] settle;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive_toggle),
    .q     (toggle_sync)
  );

  // starts as down, so that a port is only used once its clock is seen
  // The synchronizer leaves reset at 0 whatever the alive flop holds, so
  // changes are counted only from the third cycle after a reset, once both
  // compared samples come from the flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      settle <= 2'd0;
      quiet_cycles <= 5'd16;
    end else begin
      toggle_last <= toggle_sync;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if ((settle == 2'd3) && (toggle_sync != toggle_last)) begin
        quiet_cycles <= 5'd0;
      end else if (quiet_cycles != 5'd16) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
    end
  end

  assign alive = (quiet_cycles != 5'd16);

endmodule
