module async_fifo #(
  parameter int WIDTH = 37
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [3:0]       wr_free,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             read,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rdata
);

  logic [3:0]       wr_pointer;
  logic [3:0]       wr_pointer_gray;
  logic [3:0]       wr_pointer_next;
  logic [3:0]       rd_pointer_gray_sync;
  logic [3:0]       rd_pointer_sync;
  logic [3:0]       rd_pointer;
  logic [3:0]       rd_pointer_gray;
  logic [3:0]       rd_pointer_next;
  logic [3:0]       wr_pointer_gray_sync;
  logic [3:0]       wr_pointer_sync;
  logic             write_accept;
  logic             read_accept;
  logic [7:0]       entry_clk;
  logic [WIDTH-1:0] entries [8];

  // write pointer
  assign write_accept = write && (wr_free != 4'd0);
  assign wr_pointer_next = wr_pointer + {3'd0, write_accept};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= 4'd0;
      wr_pointer_gray <= 4'd0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_pointer_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  // read pointer into the write domain
  sync_2ff #(
    .WIDTH (4)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_pointer_gray),
    .q     (rd_pointer_gray_sync)
  );

  assign rd_pointer_sync[3] = rd_pointer_gray_sync[3];
  assign rd_pointer_sync[2] = rd_pointer_sync[3] ^ rd_pointer_gray_sync[2];
  assign rd_pointer_sync[1] = rd_pointer_sync[2] ^ rd_pointer_gray_sync[1];
  assign rd_pointer_sync[0] = rd_pointer_sync[1] ^ rd_pointer_gray_sync[0];

  // free slots
  // registered and reset to zero, so that a writer sees no room while this
  // side is in reset and a write is counted in the very next cycle
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_free <= 4'd0;
    end else begin
      wr_free <= 4'd8 - (wr_pointer_next - rd_pointer_sync);
    end
  end

  // storage
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [WIDTH-1:0] value;

    clock_gate u_entry_gate (
      .clk       (wr_clk),
      .enable    (write_accept && (wr_pointer[2:0] == 3'(entry))),
      .scan_en   (scan_en),
      .clk_gated (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      value <= wdata;
    end

    assign entries[entry] = value;
  end

  // read pointer
  assign read_accept = read && rd_valid;
  assign rd_pointer_next = rd_pointer + {3'd0, read_accept};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= 4'd0;
      rd_pointer_gray <= 4'd0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_pointer_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

  // write pointer into the read domain
  sync_2ff #(
    .WIDTH (4)
  ) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_pointer_gray),
    .q     (wr_pointer_gray_sync)
  );

  assign wr_pointer_sync[3] = wr_pointer_gray_sync[3];
  assign wr_pointer_sync[2] = wr_pointer_sync[3] ^ wr_pointer_gray_sync[2];
  assign wr_pointer_sync[1] = wr_pointer_sync[2] ^ wr_pointer_gray_sync[1];
  assign wr_pointer_sync[0] = wr_pointer_sync[1] ^ wr_pointer_gray_sync[0];

  // head entry
  assign rd_valid = (rd_pointer != wr_pointer_sync);
  assign rdata = entries[rd_pointer[2:0]];

endmodule
