module rx_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [36:0] fifo_rdata,
  output logic        fifo_read,
  input  logic        alive_toggle,
  input  logic        port_rst_n,
  input  logic        monitor_rst_n,
  output logic        port_up,
  input  logic        stop_req,
  output logic        idle,
  output logic        hdr_valid,
  output logic [47:0] hdr_da,
  output logic [47:0] hdr_sa,
  output logic [31:0] hdr_tag,
  input  logic        hdr_pop,
  output logic        end_valid,
  output logic        end_good,
  output logic [10:0] end_bytes,
  input  logic        dec_valid,
  input  logic [2:0]  dec_port,
  input  logic [2:0]  dec_class,
  input  logic [10:0] dec_max_sdu,
  output logic        ev_rx_good,
  output logic        ev_rx_bad,
  output logic        rxq_alloc_req,
  output logic        rxq_alloc_first,
  output logic [2:0]  rxq_alloc_class,
  input  logic        rxq_alloc_grant,
  input  logic        rxq_alloc_refuse,
  input  logic [6:0]  rxq_alloc_cell,
  output logic        rxq_write_req,
  output logic [6:0]  rxq_write_cell,
  output logic [3:0]  rxq_write_index,
  output logic [31:0] rxq_write_data,
  input  logic        rxq_write_grant,
  output logic [9:0]  rxq_words
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PEEK,
    ALLOCATE,
    WRITE_HEADER,
    PRESENT,
    STREAM,
    DISCARD
  } state_t;

  state_t state;

  logic        alive;
  logic        port_down;
  logic        head_first;
  logic        head_last;
  logic        head_error;
  logic [2:0]  head_bytes;
  logic [31:0] head_data;
  logic        head_tagged;

  logic [1:0]  header_count;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [2:0]  frame_class;
  logic [6:0]  current_cell;
  logic [9:0]  word_count;
  logic [11:0] byte_count;
  logic        decided;
  logic [10:0] max_sdu;
  logic        alloc_asked;

  logic        hold_valid;
  logic        hold_need_cell;
  logic        hold_last;
  logic        hold_error;
  logic [3:0]  hold_index;
  logic [31:0] hold_data;

  logic        header_shift;
  logic        hold_load;
  logic        tag_load;
  logic        oversize;
  logic        refused;
  logic        length_over;
  logic        frame_bad;
  logic        decision_here;
  logic        end_now;
  logic        end_now_good;
  logic        drop_now;

  logic        clk_header;
  logic        clk_tag;
  logic        clk_hold;

  // port state
  // The detector is held in reset with the port, since a port reset clears
  // the alive flop without a clock edge and that change is no clock seen.
  clock_monitor u_monitor (
    .clk          (clk),
    .rst_n        (monitor_rst_n),
    .alive_toggle (alive_toggle),
    .alive        (alive)
  );

  assign port_up = alive && port_rst_n;
  assign port_down = !port_up;

  // fifo head
  assign head_data = fifo_rdata[31:0];
  assign head_bytes = {1'b0, fifo_rdata[33:32]} + 3'd1;
  assign head_first = fifo_rdata[34];
  assign head_last = fifo_rdata[35];
  assign head_error = fifo_rdata[36];
  assign head_tagged = ({head_data[7:0], head_data[15:8]} == 16'h8100);

  assign decision_here = dec_valid && (dec_port == 3'(PORT));
  assign length_over = byte_count > {1'b0, max_sdu};

  // judged one cycle after the count, to keep the comparison off the
  // request path into the queue manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oversize <= 1'b0;
      refused <= 1'b0;
    end else begin
      oversize <= (state == STREAM) && decided && (byte_count > {1'b0, max_sdu});
      refused <= (state == STREAM) && !end_now && (refused || rxq_alloc_refuse);
    end
  end
  assign frame_bad = port_down || oversize || refused;

  // header words and tag
  clock_gate u_gate_header (
    .clk       (clk),
    .enable    (header_shift),
    .scan_en   (scan_en),
    .clk_gated (clk_header)
  );

  always_ff @(posedge clk_header) begin
    word0 <= word1;
    word1 <= word2;
    word2 <= head_data;
  end

  clock_gate u_gate_tag (
    .clk       (clk),
    .enable    (tag_load),
    .scan_en   (scan_en),
    .clk_gated (clk_tag)
  );

  always_ff @(posedge clk_tag) begin
    hdr_tag <= head_data;
  end

  clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .clk_gated (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_data <= head_data;
  end

  assign hdr_da = {word0[7:0], word0[15:8], word0[23:16], word0[31:24], word1[7:0], word1[15:8]};
  assign hdr_sa = {word1[23:16], word1[31:24], word2[7:0], word2[15:8], word2[23:16], word2[31:24]};

  // fifo pops and state changes
  // a write grant is seen a cycle after the request, and the next word is
  // loaded in that cycle to keep one word every two cycles
  always_comb begin
    fifo_read = 1'b0;
    header_shift = 1'b0;
    tag_load = 1'b0;
    hold_load = 1'b0;
    end_now = 1'b0;
    end_now_good = 1'b0;
    drop_now = 1'b0;

    case (state)
      IDLE: begin
        if (fifo_valid && (port_down || !head_first)) begin
          fifo_read = 1'b1;
        end else if (fifo_valid && !stop_req) begin
          fifo_read = 1'b1;
          header_shift = 1'b1;
          drop_now = head_last;
        end
      end

      HEADER: begin
        if (port_down) begin
          drop_now = 1'b1;
        end else if (fifo_valid && head_first) begin
          drop_now = 1'b1;
        end else if (fifo_valid) begin
          fifo_read = 1'b1;
          header_shift = 1'b1;
          drop_now = head_last;
        end
      end

      PEEK: begin
        if (port_down || (fifo_valid && head_first)) begin
          drop_now = 1'b1;
        end else if (fifo_valid) begin
          tag_load = 1'b1;
        end
      end

      // the answer to a request comes a cycle later, so a port that goes
      // down first withdraws the request and gives up only when no answer
      // can still arrive
      ALLOCATE: begin
        if (rxq_alloc_refuse) begin
          drop_now = 1'b1;
        end else if (!rxq_alloc_grant && port_down && !alloc_asked) begin
          drop_now = 1'b1;
        end
      end

      PRESENT: begin
        if (hdr_pop && port_up && fifo_valid && !head_first) begin
          fifo_read = 1'b1;
          hold_load = 1'b1;
        end else if (hdr_pop) begin
          end_now = 1'b1;
        end
      end

      STREAM: begin
        if (frame_bad) begin
          end_now = 1'b1;
        end else if (hold_valid && rxq_write_grant && hold_last) begin
          end_now = 1'b1;
          end_now_good = !hold_error;
        end else if ((!hold_valid || rxq_write_grant) && fifo_valid && head_first) begin
          end_now = 1'b1;
        end else if ((!hold_valid || rxq_write_grant) && fifo_valid) begin
          fifo_read = 1'b1;
          hold_load = 1'b1;
        end
      end

      DISCARD: begin
        if (fifo_valid && (port_down || !head_first)) begin
          fifo_read = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      header_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          header_count <= 2'd1;
          if (header_shift && !head_last) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (drop_now && !header_shift && port_down) begin
            state <= DISCARD;
          end else if (drop_now && !header_shift) begin
            state <= IDLE;
          end else if (header_shift) begin
            header_count <= header_count + 2'd1;
            if (head_last) begin
              state <= IDLE;
            end else if (header_count == 2'd2) begin
              state <= PEEK;
            end
          end
        end

        PEEK: begin
          if (drop_now && port_down) begin
            state <= DISCARD;
          end else if (drop_now) begin
            state <= IDLE;
          end else if (tag_load) begin
            state <= ALLOCATE;
          end
        end

        ALLOCATE: begin
          header_count <= 2'd0;
          if (rxq_alloc_grant) begin
            state <= WRITE_HEADER;
          end else if (drop_now) begin
            state <= DISCARD;
          end
        end

        WRITE_HEADER: begin
          if (rxq_write_grant) begin
            header_count <= header_count + 2'd1;
            if (header_count == 2'd2) begin
              state <= PRESENT;
            end
          end
        end

        PRESENT: begin
          if (hold_load) begin
            state <= STREAM;
          end else if (end_now) begin
            state <= DISCARD;
          end
        end

        STREAM: begin
          if (end_now && frame_bad) begin
            state <= DISCARD;
          end else if (end_now) begin
            state <= IDLE;
          end
        end

        DISCARD: begin
          if (port_up && fifo_valid && head_first) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frame class, cell and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_class <= 3'd0;
      current_cell <= 7'd0;
      word_count <= 10'd0;
      byte_count <= 12'd0;
      decided <= 1'b0;
      max_sdu <= 11'd0;
      rxq_words <= 10'd0;
      alloc_asked <= 1'b0;
    end else begin
      alloc_asked <= rxq_alloc_req;

      if (tag_load) begin
        frame_class <= head_tagged ? head_data[23:21] : 3'd0;
      end

      if (state == STREAM && decision_here) begin
        frame_class <= dec_class;
      end

      if (rxq_alloc_grant) begin
        current_cell <= rxq_alloc_cell;
      end

      if (state == IDLE) begin
        byte_count <= {9'd0, head_bytes};
      end else if (header_shift || hold_load) begin
        if (byte_count[11:3] != 9'h1ff) begin
          byte_count <= byte_count + {9'd0, head_bytes};
        end
      end

      if (state == PRESENT) begin
        word_count <= 10'd4;
      end else if (hold_load && word_count != 10'h3ff) begin
        word_count <= word_count + 10'd1;
      end

      if (state == PRESENT) begin
        decided <= 1'b0;
      end else if (state == STREAM && decision_here) begin
        decided <= 1'b1;
        max_sdu <= dec_max_sdu;
      end

      if (state == ALLOCATE) begin
        rxq_words <= 10'd0;
      end else if (rxq_write_grant && rxq_words != 10'h3ff) begin
        rxq_words <= rxq_words + 10'd1;
      end
    end
  end

  // word waiting for the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_need_cell <= 1'b0;
      hold_last <= 1'b0;
      hold_error <= 1'b0;
      hold_index <= 4'd0;
    end else begin
      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_need_cell <= (word_count[3:0] == 4'd0) && (state == STREAM);
        hold_last <= head_last;
        hold_error <= head_error;
        hold_index <= (state == PRESENT) ? 4'd3 : word_count[3:0];
      end else if (end_now || (state != STREAM)) begin
        hold_valid <= 1'b0;
      end else if (rxq_write_grant) begin
        hold_valid <= 1'b0;
      end else if (rxq_alloc_grant) begin
        hold_need_cell <= 1'b0;
      end
    end
  end

  // requests to the queue manager
  always_comb begin
    rxq_alloc_req = 1'b0;
    rxq_alloc_first = 1'b0;
    rxq_write_req = 1'b0;
    rxq_write_cell = current_cell;
    rxq_write_index = hold_index;
    rxq_write_data = hold_data;

    if (state == ALLOCATE) begin
      rxq_alloc_req = !port_down;
      rxq_alloc_first = 1'b1;
    end

    if (state == STREAM && hold_valid && hold_need_cell && !port_down && !oversize && !refused) begin
      rxq_alloc_req = 1'b1;
    end

    if (state == WRITE_HEADER) begin
      rxq_write_req = 1'b1;
      rxq_write_index = {2'd0, header_count};
      case (header_count)
        2'd0: rxq_write_data = word0;
        2'd1: rxq_write_data = word1;
        default: rxq_write_data = word2;
      endcase
    end

    // a last word waits for the decision, so that its length can be judged
    if (state == STREAM && hold_valid && !hold_need_cell && (!hold_last || decided) && !port_down && !oversize) begin
      rxq_write_req = 1'b1;
    end
  end

  assign rxq_alloc_class = frame_class;

  // frame end and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_good <= 1'b0;
      end_bytes <= 11'd0;
      ev_rx_good <= 1'b0;
      ev_rx_bad <= 1'b0;
    end else begin
      end_valid <= end_now;
      end_good <= end_now_good && !oversize && !length_over;
      end_bytes <= (byte_count[11] ? 11'h7ff : byte_count[10:0]);
      ev_rx_good <= end_now && end_now_good && !oversize && !length_over;
      ev_rx_bad <= (end_now && !(end_now_good && !oversize && !length_over)) || drop_now;
    end
  end

  assign hdr_valid = (state == PRESENT);
  assign idle = (state == IDLE) || (state == DISCARD);

endmodule
