`timescale 1ns / 1ps

module pass_through_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] wr_in = '0;
  logic [127:0] rd_in = '0;
  logic [127:0] wr_out;
  logic [127:0] rd_out;
  logic [127:0] wr_history [3];
  logic [127:0] rd_history [3];
  int errors = 0;
  int checked = 0;

  pass_through u_pass_through (
    .clk    (clk),
    .rst_n  (rst_n),
    .wr_in  (wr_in),
    .rd_in  (rd_in),
    .wr_out (wr_out),
    .rd_out (rd_out)
  );

  always #10 clk = !clk;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    // outputs held at zero in reset
    repeat (3) begin
      @(negedge clk);
      wr_in = random_word();
      rd_in = random_word();
      if (wr_out !== '0 || rd_out !== '0) begin
        errors++;
        $display("ERROR outputs not zero in reset");
      end
    end

    // value driven in cycle n appears after exactly two rising edges
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        checked++;
        if (wr_out !== wr_history[1] || rd_out !== rd_history[1]) begin
          errors++;
          $display("ERROR cycle %0d: output is not the input of two cycles before", cycle);
        end
        if (wr_out === wr_history[0] && wr_history[0] !== wr_history[1]) begin
          errors++;
          $display("ERROR cycle %0d: latency of one cycle", cycle);
        end
      end
      wr_history[2] = wr_history[1];
      wr_history[1] = wr_history[0];
      rd_history[2] = rd_history[1];
      rd_history[1] = rd_history[0];
      wr_in = random_word();
      rd_in = random_word();
      wr_history[0] = wr_in;
      rd_history[0] = rd_in;
    end

    // reset in traffic clears both stages
    rst_n = 1'b0;
    #1;
    if (wr_out !== '0 || rd_out !== '0) begin
      errors++;
      $display("ERROR reset did not clear the outputs");
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (wr_out !== '0 || rd_out !== '0) begin
      errors++;
      $display("ERROR second stage not cleared by reset");
    end

    $display("pass_through: %0d cycles checked, %0d errors", checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL pass_through_tb");
    end
    $display("PASS pass_through_tb");
    $finish;
  end

endmodule
