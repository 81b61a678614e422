module mii_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [3:0]  txd,
  output logic        tx_en,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [36:0] fifo_rdata,
  input  logic        abort,
  output logic        abort_ack,
  output logic        alive_toggle
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] PREAMBLE = 3'd2;
  localparam logic [2:0] DATA = 3'd3;
  localparam logic [2:0] FCS = 3'd4;
  localparam logic [2:0] GAP = 3'd5;

  // tx_en also stays low through one idle and one wait cycle, so 22 gap
  // steps give the 24 nibble clocks of the interframe gap. Reset leaves
  // into the gap as well, because a reset cuts the frame on the wire.
  localparam logic [4:0] GAP_LAST = 5'd21;

  logic        abort_sync;
  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [4:0]  step;
  logic        head_first;
  logic        head_last;
  logic        head_error;
  logic        load_word;
  logic        drop_entry;
  logic        word_clk;
  logic [31:0] word;
  logic [1:0]  word_bytes;
  logic        word_last;
  logic        word_end;
  logic [3:0]  nibble_out;
  logic [31:0] crc;
  logic [31:0] crc_next;

  sync_2ff u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort),
    .q     (abort_sync)
  );

  assign head_first = fifo_rdata[34];
  assign head_last = fifo_rdata[35];
  assign head_error = fifo_rdata[36];

  assign nibble_out = word[4*step[2:0] +: 4];
  assign word_end = (step[2:0] == {word_bytes, 1'b1});

  // next state and fifo pops
  always_comb begin
    state_next = state;
    load_word = 1'b0;
    drop_entry = 1'b0;

    case (state)
      IDLE: begin
        if (fifo_valid && !abort_sync) begin
          if (head_first && !(head_last && head_error)) begin
            load_word = 1'b1;
            state_next = WAIT;
          end else begin
            drop_entry = 1'b1;
          end
        end
      end
      WAIT: begin
        if (abort_sync) begin
          state_next = IDLE;
        end else if (word_last || fifo_valid) begin
          state_next = PREAMBLE;
        end
      end
      PREAMBLE: begin
        if (step == 5'd15) begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (word_end && word_last) begin
          state_next = GAP;
        end else if (word_end) begin
          // a first entry here means the tail of this frame was lost
          if (abort_sync || !fifo_valid || head_first) begin
            state_next = FCS;
          end else if (head_error) begin
            drop_entry = 1'b1;
            state_next = FCS;
          end else begin
            load_word = 1'b1;
          end
        end else if (abort_sync && step[0]) begin
          state_next = FCS;
        end
      end
      FCS: begin
        if (step == 5'd7) begin
          state_next = GAP;
        end
      end
      default: begin
        if (step == GAP_LAST) begin
          state_next = IDLE;
        end
      end
    endcase

    // flush on abort
    if (fifo_valid && !load_word && abort_sync) begin
      drop_entry = 1'b1;
    end
  end

  assign fifo_read = load_word || drop_entry;

  // word register
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (load_word),
    .scan_en   (scan_en),
    .clk_gated (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= fifo_rdata[31:0];
    word_bytes <= fifo_rdata[33:32];
    word_last <= head_last;
  end

  // running crc of the nibbles sent
  always_comb begin
    crc_next = crc;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (crc_next[0] ^ nibble_out[bit_index]) begin
        crc_next = (crc_next >> 1) ^ 32'hedb88320;
      end else begin
        crc_next = crc_next >> 1;
      end
    end
  end

  // sequencer and line outputs
  // the fcs step sends the raw register, which is the complement of the
  // correct fcs of the bytes sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GAP;
      step <= 5'd0;
      crc <= 32'hffffffff;
      txd <= 4'd0;
      tx_en <= 1'b0;
    end else begin
      state <= state_next;

      if (state_next != state || load_word) begin
        step <= 5'd0;
      end else begin
        step <= step + 5'd1;
      end

      case (state)
        PREAMBLE: begin
          txd <= (step == 5'd15) ? 4'hd : 4'h5;
          tx_en <= 1'b1;
          crc <= 32'hffffffff;
        end
        DATA: begin
          txd <= nibble_out;
          tx_en <= 1'b1;
          crc <= crc_next;
        end
        FCS: begin
          txd <= crc[3:0];
          tx_en <= 1'b1;
          crc <= crc >> 4;
        end
        default: begin
          txd <= 4'd0;
          tx_en <= 1'b0;
        end
      endcase
    end
  end

  // abort handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_ack <= 1'b0;
      alive_toggle <= 1'b0;
    end else begin
      abort_ack <= abort_sync && !fifo_valid && (state == IDLE || state == GAP);
      alive_toggle <= !alive_toggle;
    end
  end

endmodule
