module mii_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,
  output logic        fifo_write,
  output logic [36:0] fifo_wdata,
  input  logic [3:0]  fifo_free,
  output logic        alive_toggle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREAMBLE = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  // residue of the reflected register after a frame and its own FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb20e3;

  logic [3:0]  rxd_in;
  logic        dv_in;
  logic        er_in;
  logic [1:0]  state;
  logic        preamble_seen;
  logic [2:0]  nibble;
  logic        word_full;
  logic [4:0]  word_count;
  logic        frame_started;
  logic        dropping;
  logic        error_seen;
  logic [31:0] word;
  logic        word_clk;
  logic        word_load;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        frame_end;
  logic        word_write;
  logic        room;
  logic        frame_bad;
  logic [1:0]  byte_count;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_in <= 4'd0;
      dv_in <= 1'b0;
      er_in <= 1'b0;
      alive_toggle <= 1'b0;
    end else begin
      rxd_in <= rxd;
      dv_in <= rx_dv;
      er_in <= rx_er;
      alive_toggle <= !alive_toggle;
    end
  end

  // preamble and sfd
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      preamble_seen <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          preamble_seen <= 1'b0;
          if (dv_in) begin
            if (rxd_in == 4'h5) begin
              state <= PREAMBLE;
              preamble_seen <= 1'b1;
            end else begin
              state <= DISCARD;
            end
          end
        end
        PREAMBLE: begin
          if (!dv_in) begin
            state <= IDLE;
          end else if (rxd_in == 4'hd && preamble_seen) begin
            state <= DATA;
          end else if (rxd_in != 4'h5) begin
            state <= DISCARD;
          end
        end
        DATA: begin
          if (!dv_in) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!dv_in) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // word assembly
  assign word_load = (state == DATA) && dv_in;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  // write each nibble through a constant slice, because Verilator misreads the
  // negative shift that Yosys makes of a variable part-select write
  always_ff @(posedge word_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (nibble == 3'(index)) begin
        word[4*index +: 4] <= rxd_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble <= 3'd0;
      word_full <= 1'b0;
      word_count <= 5'd0;
    end else if (state != DATA) begin
      nibble <= 3'd0;
      word_full <= 1'b0;
      word_count <= 5'd0;
    end else if (dv_in) begin
      nibble <= nibble + 3'd1;
      word_full <= (nibble == 3'd7);
      if (nibble == 3'd7 && !word_count[4]) begin
        word_count <= word_count + 5'd1;
      end
    end
  end

  // running crc, low bit first
  always_comb begin
    crc_next = crc;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (crc_next[0] ^ rxd_in[bit_index]) begin
        crc_next = (crc_next >> 1) ^ 32'hedb88320;
      end else begin
        crc_next = crc_next >> 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 32'hffffffff;
    end else if (state != DATA) begin
      crc <= 32'hffffffff;
    end else if (dv_in) begin
      crc <= crc_next;
    end
  end

  // fifo writes
  // a full word is written when the next nibble shows that the frame goes on,
  // or as the last entry when the frame ends on a word boundary
  assign frame_end = (state == DATA) && !dv_in && (word_full || nibble != 3'd0);
  assign word_write = (state == DATA) && dv_in && word_full;
  assign room = (fifo_free >= 4'd2);

  assign frame_bad = error_seen || dropping || nibble[0] || !word_count[4] || (crc != CRC_RESIDUE);
  assign byte_count = word_full ? 2'd3 : 2'((nibble - 3'd1) >> 1);

  always_comb begin
    fifo_write = 1'b0;
    if (word_write) begin
      fifo_write = room && !dropping;
    end else if (frame_end) begin
      fifo_write = frame_started || (room && !dropping);
    end
  end

  assign fifo_wdata[31:0] = word;
  assign fifo_wdata[33:32] = frame_end ? byte_count : 2'd3;
  assign fifo_wdata[34] = !frame_started;
  assign fifo_wdata[35] = frame_end;
  assign fifo_wdata[36] = frame_end && frame_bad;

  // frame status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      dropping <= 1'b0;
      error_seen <= 1'b0;
    end else if (state != DATA) begin
      frame_started <= 1'b0;
      dropping <= 1'b0;
      if (state == IDLE) begin
        error_seen <= dv_in && er_in;
      end else if (dv_in && er_in) begin
        error_seen <= 1'b1;
      end
    end else begin
      if (fifo_write) begin
        frame_started <= 1'b1;
      end
      if (word_write && !fifo_write) begin
        dropping <= 1'b1;
      end
      if (dv_in && er_in) begin
        error_seen <= 1'b1;
      end
    end
  end

endmodule
