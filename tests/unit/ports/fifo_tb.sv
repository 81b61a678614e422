`timescale 1ns / 1ps

module fifo_tb;

  real  wr_half = 6.0;
  real  rd_half = 20.15;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  logic        write = 1'b0;
  logic [36:0] wdata = '0;
  logic [3:0]  wr_free;
  logic        read = 1'b0;
  logic        rd_valid;
  logic [36:0] rdata;

  bit writer_on = 1'b0;
  bit reader_on = 1'b0;
  int write_chance = 70;
  int read_chance = 70;

  logic [36:0] expected [$];
  int written = 0;
  int read_count = 0;
  int errors = 0;

  always #(wr_half) wr_clk = !wr_clk;

  initial begin
    #3.7;
    forever #(rd_half) rd_clk = !rd_clk;
  end

  reset_sync u_wr_reset (.clk(wr_clk), .arst_n(rst_pin_n), .test_mode(1'b0), .rst_n(wr_rst_n));
  reset_sync u_rd_reset (.clk(rd_clk), .arst_n(rst_pin_n), .test_mode(1'b0), .rst_n(rd_rst_n));

  async_fifo #(
    .WIDTH (37)
  ) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .scan_en  (1'b0),
    .write    (write),
    .wdata    (wdata),
    .wr_free  (wr_free),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .read     (read),
    .rd_valid (rd_valid),
    .rdata    (rdata)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0d ns: %s", $time, message);
  endtask

  // writer
  always @(posedge wr_clk) begin
    if (write && wr_free != 4'd0 && wr_rst_n) begin
      expected.push_back(wdata);
      written++;
    end
    #1;
    write = writer_on && ($urandom_range(0, 99) < write_chance) && (wr_free != 4'd0);
    wdata = {$urandom, $urandom} & 37'h1fffffffff;
  end

  // no more free slots reported than are really free
  always @(negedge wr_clk) begin
    if (wr_rst_n && int'(wr_free) + expected.size() > 8) begin
      fail($sformatf("wr_free %0d with %0d entries held", wr_free, expected.size()));
    end
    if (!wr_rst_n && wr_free != 4'd0) begin
      fail("wr_free not zero in reset");
    end
  end

  // reader
  always @(posedge rd_clk) begin
    if (read && rd_valid && rd_rst_n) begin
      if (expected.size() == 0) begin
        fail("read from an empty fifo");
      end else begin
        if (rdata !== expected[0]) begin
          fail($sformatf("read %h, expected %h", rdata, expected[0]));
        end
        void'(expected.pop_front());
      end
      read_count++;
    end
    #1;
    read = reader_on && rd_valid && ($urandom_range(0, 99) < read_chance);
  end

  always @(negedge rd_clk) begin
    if (!rd_rst_n && rd_valid) begin
      fail("rd_valid in reset");
    end
  end

  task automatic run_traffic(input int nanoseconds);
    writer_on = 1'b1;
    reader_on = 1'b1;
    #(nanoseconds);
  endtask

  task automatic drain();
    writer_on = 1'b0;
    reader_on = 1'b1;
    read_chance = 100;
    #2000;
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries never read", expected.size()));
    end
    read_chance = 70;
  endtask

  int written_before;
  int accepted;
  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    #100;
    if (wr_free != 4'd0) begin
      fail("wr_free not zero before reset release");
    end
    rst_pin_n = 1'b1;

    // fast writer, slow reader
    run_traffic(40000);
    drain();

    // slow writer, fast reader
    wr_half = 20.15;
    rd_half = 6.0;
    run_traffic(40000);
    drain();

    // reader stopped: exactly eight entries fit
    wr_half = 6.0;
    rd_half = 20.15;
    reader_on = 1'b0;
    writer_on = 1'b1;
    write_chance = 100;
    written_before = written;
    #1000;
    accepted = written - written_before;
    writer_on = 1'b0;
    if (accepted != 8 || wr_free != 4'd0) begin
      fail($sformatf("%0d entries accepted with the reader stopped, wr_free %0d", accepted, wr_free));
    end
    write_chance = 70;
    drain();
    #200;
    if (wr_free != 4'd8) begin
      fail($sformatf("wr_free %0d after draining", wr_free));
    end

    // reset in traffic empties both sides
    run_traffic(3000);
    rst_pin_n = 1'b0;
    #1;
    expected.delete();
    #200;
    if (rd_valid || wr_free != 4'd0) begin
      fail("fifo not empty in reset");
    end
    rst_pin_n = 1'b1;
    run_traffic(20000);
    drain();

    $display("fifo: %0d written, %0d read, %0d errors", written, read_count, errors);
    if (errors != 0 || read_count < 1000) begin
      $fatal(1, "FAIL fifo_tb");
    end
    $display("PASS fifo_tb");
    $finish;
  end

endmodule
