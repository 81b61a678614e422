module tx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         fifo_write,
  output logic [36:0]  fifo_wdata,
  input  logic [3:0]   fifo_free,
  input  logic         alive_toggle,
  output logic         abort,
  input  logic         abort_ack,
  input  logic         port_rst_n,
  input  logic         monitor_rst_n,
  output logic         port_up,
  output logic         idle,
  output logic         ev_tx_frame,
  output logic         ev_tx_abort,
  output logic [5:0]   words_ahead,
  input  logic [59:0]  rx_words,
  input  logic [5:0]   rx_end_valid,
  input  logic [5:0]   rx_end_good,
  input  logic [65:0]  rx_end_bytes,
  input  logic         txq_start,
  input  logic         txq_start_cut,
  input  logic [6:0]   txq_start_cell,
  input  logic [2:0]   txq_start_source,
  input  logic [10:0]  txq_start_bytes,
  output logic         txq_active,
  output logic         txq_read_req,
  output logic         txq_read_first,
  output logic         txq_read_cut,
  output logic [6:0]   txq_read_cell,
  output logic [3:0]   txq_read_index,
  input  logic         txq_read_grant,
  input  logic [127:0] txq_read_data,
  output logic         txq_link_req,
  output logic [6:0]   txq_link_cell,
  input  logic         txq_link_grant,
  input  logic [6:0]   txq_link_next,
  output logic         txq_release_req,
  output logic [6:0]   txq_release_cell,
  input  logic         txq_release_grant
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    LINK_ABORT,
    LINK_RECOVER,
    LINK_UP
  } link_t;

  state_t state;
  link_t  link_state;

  logic        alive;
  logic        ack_sync;

  logic        cut;
  logic [2:0]  source;
  logic [6:0]  head;
  logic [6:0]  current_cell;
  logic [3:0]  index;
  logic [9:0]  word;
  logic        last_known;
  logic [9:0]  last_word;
  logic [1:0]  last_count;
  logic        source_bad;
  logic        need_link;
  logic        link_wait;
  logic        read_ok;
  logic        link_ok;
  logic        wrote_last;
  logic        wrote_any;

  logic        read_asked;
  logic [1:0]  pipe_valid;
  logic [1:0]  pipe_sram [2];
  logic [1:0]  pipe_first;
  logic [1:0]  pipe_last;

  logic [9:0]  source_words;
  logic        source_end;
  logic        source_end_good;
  logic [10:0] source_end_bytes;
  logic        source_bad_next;
  logic        read_done;
  logic        ready;
  logic [2:0]  pipe_count;
  logic        space;
  logic        start_read;
  logic        read_granted;
  logic        frame_done;
  logic        abort_now;
  logic        abort_entry;
  logic        down_now;
  logic [9:0]  start_last_word;
  logic [9:0]  start_history;
  logic [9:0]  start_window;
  logic [3:0]  starts_ahead;

  // port state
  // The detector is held in reset with the port, since a port reset clears
  // the alive flop without a clock edge and that change is no clock seen.
  clock_monitor u_monitor (
    .clk          (clk),
    .rst_n        (monitor_rst_n),
    .alive_toggle (alive_toggle),
    .alive        (alive)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_ack),
    .q     (ack_sync)
  );

  // the abort stays high until mii_tx has flushed, then the port waits for
  // the acknowledge to fall so that no new entry meets a late abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= LINK_ABORT;
    end else begin
      case (link_state)
        LINK_ABORT: begin
          if (alive && port_rst_n && ack_sync) begin
            link_state <= LINK_RECOVER;
          end
        end

        LINK_RECOVER: begin
          if (!alive || !port_rst_n) begin
            link_state <= LINK_ABORT;
          end else if (!ack_sync) begin
            link_state <= LINK_UP;
          end
        end

        default: begin
          if (!alive || !port_rst_n) begin
            link_state <= LINK_ABORT;
          end
        end
      endcase
    end
  end

  assign abort = (link_state == LINK_ABORT);
  assign port_up = (link_state == LINK_UP) && alive && port_rst_n;

  // source progress for cut-through
  assign source_words = rx_words[source*10 +: 10];
  assign source_end = cut && !last_known && !source_bad && rx_end_valid[source];
  assign source_end_good = rx_end_good[source];
  assign source_end_bytes = rx_end_bytes[source*11 +: 11];
  assign source_bad_next = source_bad || (source_end && !source_end_good);

  assign read_done = last_known && (word > last_word);
  assign ready = !cut || last_known || ((word + 10'd2) < source_words);
  assign pipe_count = {2'd0, read_asked} + {2'd0, pipe_valid[0]} + {2'd0, pipe_valid[1]};
  assign space = ({1'b0, fifo_free} > ({2'd0, pipe_count} + {4'd0, wrote_last}));
  assign start_last_word = 10'((txq_start_bytes - 11'd1) >> 2);

  // buffer reads
  // the grant of a request is seen in the next cycle, when the request may
  // still be raised and is ignored by the arbiter
  always_comb begin
    start_read = (state == IDLE) && txq_start && port_up && space;
    txq_read_req = start_read || ((state == RUN) && read_ok && !need_link && !source_bad && port_up);
    txq_read_cut = (state == IDLE) ? txq_start_cut : cut;
    txq_read_first = txq_read_cut && ((state == IDLE) || (word == 10'd0));
    txq_read_cell = (state == IDLE) ? txq_start_cell : current_cell;
    txq_read_index = (state == IDLE) ? 4'd0 : index;
    read_granted = txq_read_grant;
  end

  assign txq_link_req = (state == RUN) && need_link && !link_wait && link_ok && port_up && !source_bad;
  assign txq_link_cell = current_cell;

  // frame end, abort entry and port loss
  assign down_now = (state == RUN) && !port_up;
  assign frame_done = (state == RUN) && port_up && read_done && (pipe_count == 3'd0);
  assign abort_now = (state == RUN) && port_up && source_bad && (pipe_count == 3'd0) && (!wrote_any || (fifo_free > {3'd0, wrote_last}));

  // the abort entry is written in the cycle after the decision, and writes
  // are gated by the registered link state instead of port_up, so that the
  // FIFO controls come from flops. A port that goes down can therefore write
  // one more entry, in the cycle before abort rises.
  always_comb begin
    fifo_write = 1'b0;
    fifo_wdata = {1'b0, pipe_last[1], pipe_first[1], pipe_last[1] ? last_count : 2'd3, txq_read_data[pipe_sram[1]*32 +: 32]};
    if (abort_entry && (link_state == LINK_UP)) begin
      fifo_write = 1'b1;
      fifo_wdata = {1'b1, 1'b1, 1'b0, 2'd0, 32'd0};
    end else if ((state == RUN) && (link_state == LINK_UP) && pipe_valid[1]) begin
      fifo_write = 1'b1;
    end
  end

  // read pipeline, two cycles from the registered grant to captured data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_asked <= 1'b0;
      pipe_valid <= 2'd0;
      pipe_first <= 2'd0;
      pipe_last <= 2'd0;
      pipe_sram[0] <= 2'd0;
      pipe_sram[1] <= 2'd0;
      wrote_last <= 1'b0;
    end else begin
      read_asked <= txq_read_req && !txq_read_grant;
      pipe_valid <= {pipe_valid[0], read_granted} & {2{port_up}};
      pipe_first <= {pipe_first[0], word == 10'd0};
      pipe_last <= {pipe_last[0], last_known && (word == last_word)};
      pipe_sram[0] <= index[1:0];
      pipe_sram[1] <= pipe_sram[0];
      wrote_last <= fifo_write;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cut <= 1'b0;
      source <= 3'd0;
      head <= 7'd0;
      current_cell <= 7'd0;
      index <= 4'd0;
      word <= 10'd0;
      last_known <= 1'b0;
      last_word <= 10'd0;
      last_count <= 2'd0;
      source_bad <= 1'b0;
      need_link <= 1'b0;
      link_wait <= 1'b0;
      read_ok <= 1'b0;
      link_ok <= 1'b0;
      wrote_any <= 1'b0;
      abort_entry <= 1'b0;
      ev_tx_frame <= 1'b0;
      ev_tx_abort <= 1'b0;
    end else begin
      ev_tx_frame <= frame_done;
      ev_tx_abort <= abort_now || down_now;
      abort_entry <= abort_now && wrote_any;

      case (state)
        IDLE: begin
          if (txq_start) begin
            head <= txq_start_cell;
            current_cell <= txq_start_cell;
            cut <= txq_start_cut;
            source <= txq_start_source;
            last_known <= !txq_start_cut;
            last_word <= start_last_word;
            last_count <= txq_start_bytes[1:0] - 2'd1;
            source_bad <= 1'b0;

            // the source can end in the very cycle of the start
            if (txq_start_cut && rx_end_valid[txq_start_source]) begin
              last_known <= rx_end_good[txq_start_source];
              last_word <= 10'((rx_end_bytes[txq_start_source*11 +: 11] - 11'd1) >> 2);
              last_count <= rx_end_bytes[txq_start_source*11 +: 2] - 2'd1;
              source_bad <= !rx_end_good[txq_start_source];
            end

            need_link <= 1'b0;
            link_wait <= 1'b0;
            wrote_any <= 1'b0;
            index <= 4'd0;
            word <= 10'd0;
            if (port_up) begin
              state <= RUN;
            end else begin
              state <= FINISH;
            end
          end
          read_ok <= 1'b0;
          link_ok <= 1'b0;
        end

        RUN: begin
          if (source_end && source_end_good) begin
            last_known <= 1'b1;
            last_word <= 10'((source_end_bytes - 11'd1) >> 2);
            last_count <= source_end_bytes[1:0] - 2'd1;
          end
          source_bad <= source_bad_next;

          if (read_granted) begin
            word <= word + 10'd1;
            index <= index + 4'd1;
            need_link <= (index == 4'd15) && !(last_known && (word == last_word));
          end

          if (txq_link_grant) begin
            link_wait <= 1'b1;
          end

          if (link_wait) begin
            current_cell <= txq_link_next;
            index <= 4'd0;
            need_link <= 1'b0;
            link_wait <= 1'b0;
          end

          if (fifo_write) begin
            wrote_any <= 1'b1;
          end

          read_ok <= !read_granted && !need_link && !source_bad_next && !read_done && ready && space && port_up;
          link_ok <= need_link && !source_bad_next && !read_done && ready;

          if (down_now || frame_done || abort_now) begin
            state <= FINISH;
          end
        end

        default: begin
          read_ok <= 1'b0;
          link_ok <= 1'b0;
          if (txq_release_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // words ahead of a new frame on the wire
  // counted for a start two cycles later, so the write of this cycle and an
  // abort entry of the next are included. The FIFO and mii_tx hold at most
  // nine entries, so a frame start with fewer than ten data entries written
  // after it may still have its preamble and the gap before it ahead, five
  // words for each such start.
  assign start_window = (fifo_write && !fifo_wdata[36]) ? {start_history[8:0], fifo_wdata[34]} : start_history;

  always_comb begin
    starts_ahead = 4'd0;
    for (int entry = 0; entry < 10; entry++) begin
      starts_ahead = starts_ahead + {3'd0, start_window[entry]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_history <= 10'd0;
      words_ahead <= 6'd0;
    end else begin
      start_history <= start_window;
      words_ahead <= 6'd9 - {2'd0, fifo_free} + {5'd0, fifo_write} + {5'd0, abort_now && wrote_any} + {starts_ahead, 2'd0} + {2'd0, starts_ahead};
    end
  end

  assign txq_release_req = (state == FINISH);
  assign txq_release_cell = head;
  assign txq_active = (state != IDLE);
  assign idle = (state == IDLE) || !port_up;

endmodule
