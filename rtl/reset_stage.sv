module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic ready,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage;

  // ready holds the release without clearing the stage, so that it may come
  // from another synchronizer without reaching a reset pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= ready;
    end
  end

  // bypassed in test mode for the same reason as reset_sync
  assign rst_n = test_mode ? rst_pin_n : stage;

endmodule
