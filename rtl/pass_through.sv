module pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] wr_in,
  input  logic [127:0] rd_in,
  output logic [127:0] wr_out,
  output logic [127:0] rd_out
);

  logic [127:0] wr_stage;
  logic [127:0] rd_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_stage <= '0;
      wr_out <= '0;
      rd_stage <= '0;
      rd_out <= '0;
    end else begin
      wr_stage <= wr_in;
      wr_out <= wr_stage;
      rd_stage <= rd_in;
      rd_out <= rd_stage;
    end
  end

endmodule
