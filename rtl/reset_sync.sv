module reset_sync #(
  parameter bit SYNC_ASSERTION = 1'b0,
  parameter bit REPORT = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic completed
);

  logic stage1;
  logic stage2;
  logic held_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Where the reset of another domain is read as data, two more flops carry
  // it on, so that it also falls only at a clock edge. The first pair still
  // catches a pulse of any width, even while this clock is stopped.
  if (SYNC_ASSERTION) begin : g_assertion
    logic stage3;
    logic stage4;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
      stage4 <= stage3;
    end

    assign held_n = stage4;
  end else begin : g_release
    assign held_n = stage2;
  end

  if (SYNC_ASSERTION && REPORT) begin : g_report
    logic asserted;

    // completed is cleared with the first pair and rises only after the
    // indication has fallen and risen again, so that the domain that owns
    // the reset can hold its own side until this one has been through it
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        asserted <= 1'b0;
        completed <= 1'b0;
      end else begin
        asserted <= asserted | ~held_n;
        completed <= asserted & held_n;
      end
    end
  end else begin : g_no_report
    assign completed = 1'b0;
  end

  // in test mode the flops behind see the reset input itself, so that
  // shifting a zero through this synchronizer never clears them
  assign rst_n = test_mode ? arst_n : held_n;

endmodule
