module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // bypassed in test mode for the same reason as reset_sync
  assign rst_n = test_mode ? rst_pin_n : stage;

endmodule
