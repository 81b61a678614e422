module relay_tb;

  localparam int RING = 2048;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_BYTES = 2048;
  localparam int LOG_SIZE = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // receive side
  logic [5:0]   rx_fifo_valid;
  logic [36:0]  rx_fifo_rdata [6];
  logic [5:0]   rx_fifo_read;
  logic [5:0]   rx_toggle;
  logic [5:0]   rx_port_rst_n;
  logic [5:0]   rx_up;
  logic [5:0]   rx_idle;
  logic         stop_req;
  logic [5:0]   hdr_valid;
  logic [287:0] hdr_da;
  logic [287:0] hdr_sa;
  logic [191:0] hdr_tag;
  logic [5:0]   hdr_pop;
  logic [5:0]   end_valid;
  logic [5:0]   end_good;
  logic [65:0]  end_bytes;
  logic [5:0]   ev_rx_good;
  logic [5:0]   ev_rx_bad;
  logic [59:0]  rx_words;

  // decisions
  logic         dec_valid;
  logic [2:0]   dec_port;
  logic [5:0]   dec_egress;
  logic [2:0]   dec_class;
  logic         dec_cut;
  logic [10:0]  dec_max_sdu;

  // selection
  logic [47:0]  queue_nonempty;
  logic [5:0]   port_busy;
  logic [5:0]   sel_valid;
  logic [17:0]  sel_class;
  logic [47:0]  gate_ok;
  logic [5:0]   ev_drop_buffer;

  // register bus
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_write;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;

  // receive ports to queue manager
  logic [5:0]   rxq_alloc_req;
  logic [5:0]   rxq_alloc_first;
  logic [17:0]  rxq_alloc_class;
  logic [5:0]   rxq_alloc_grant;
  logic [5:0]   rxq_alloc_refuse;
  logic [6:0]   rxq_alloc_cell;
  logic [5:0]   rxq_write_req;
  logic [41:0]  rxq_write_cell;
  logic [23:0]  rxq_write_index;
  logic [191:0] rxq_write_data;
  logic [5:0]   rxq_write_grant;

  // transmit ports to queue manager
  logic [5:0]   tx_up;
  logic [5:0]   txq_active;
  logic [5:0]   txq_start;
  logic [5:0]   txq_start_cut;
  logic [41:0]  txq_start_cell;
  logic [17:0]  txq_start_source;
  logic [65:0]  txq_start_bytes;
  logic [5:0]   txq_read_req;
  logic [5:0]   txq_read_first;
  logic [5:0]   txq_read_cut;
  logic [41:0]  txq_read_cell;
  logic [23:0]  txq_read_index;
  logic [5:0]   txq_read_grant;
  logic [127:0] txq_read_data;
  logic [5:0]   txq_link_req;
  logic [41:0]  txq_link_cell;
  logic [5:0]   txq_link_grant;
  logic [6:0]   txq_link_next;
  logic [5:0]   txq_release_req;
  logic [41:0]  txq_release_cell;
  logic [5:0]   txq_release_grant;

  // transmit side
  logic [5:0]   tx_fifo_write;
  logic [36:0]  tx_fifo_wdata [6];
  logic [3:0]   tx_fifo_free [6];
  logic [5:0]   tx_toggle;
  logic [5:0]   tx_abort;
  logic [5:0]   tx_abort_ack;
  logic [5:0]   tx_port_rst_n;
  logic [5:0]   tx_idle;
  logic [5:0]   ev_tx_frame;
  logic [5:0]   ev_tx_abort;

  for (genvar p = 0; p < 6; p++) begin : gen_rx
    rx_port #(.PORT(p)) u_rx (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .fifo_valid      (rx_fifo_valid[p]),
      .fifo_rdata      (rx_fifo_rdata[p]),
      .fifo_read       (rx_fifo_read[p]),
      .alive_toggle    (rx_toggle[p]),
      .port_rst_n      (rx_port_rst_n[p]),
      .monitor_rst_n   (rst_n & rx_port_rst_n[p]),
      .port_up         (rx_up[p]),
      .stop_req        (stop_req),
      .idle            (rx_idle[p]),
      .hdr_valid       (hdr_valid[p]),
      .hdr_da          (hdr_da[p*48 +: 48]),
      .hdr_sa          (hdr_sa[p*48 +: 48]),
      .hdr_tag         (hdr_tag[p*32 +: 32]),
      .hdr_pop         (hdr_pop[p]),
      .end_valid       (end_valid[p]),
      .end_good        (end_good[p]),
      .end_bytes       (end_bytes[p*11 +: 11]),
      .dec_valid       (dec_valid),
      .dec_port        (dec_port),
      .dec_class       (dec_class),
      .dec_max_sdu     (dec_max_sdu),
      .ev_rx_good      (ev_rx_good[p]),
      .ev_rx_bad       (ev_rx_bad[p]),
      .rxq_alloc_req   (rxq_alloc_req[p]),
      .rxq_alloc_first (rxq_alloc_first[p]),
      .rxq_alloc_class (rxq_alloc_class[p*3 +: 3]),
      .rxq_alloc_grant (rxq_alloc_grant[p]),
      .rxq_alloc_refuse(rxq_alloc_refuse[p]),
      .rxq_alloc_cell  (rxq_alloc_cell),
      .rxq_write_req   (rxq_write_req[p]),
      .rxq_write_cell  (rxq_write_cell[p*7 +: 7]),
      .rxq_write_index (rxq_write_index[p*4 +: 4]),
      .rxq_write_data  (rxq_write_data[p*32 +: 32]),
      .rxq_write_grant (rxq_write_grant[p]),
      .rxq_words       (rx_words[p*10 +: 10])
    );
  end

  logic [9:0] tx_word_probe [6];

  queue_manager u_qm (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stop_req         (stop_req),
    .dec_valid        (dec_valid),
    .dec_port         (dec_port),
    .dec_egress       (dec_egress),
    .dec_class        (dec_class),
    .dec_cut          (dec_cut),
    .queue_nonempty   (queue_nonempty),
    .port_busy        (port_busy),
    .sel_valid        (sel_valid),
    .sel_class        (sel_class),
    .gate_ok          (gate_ok),
    .ev_drop_buffer   (ev_drop_buffer),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_write        (cfg_write),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .rxq_alloc_req    (rxq_alloc_req),
    .rxq_alloc_first  (rxq_alloc_first),
    .rxq_alloc_class  (rxq_alloc_class),
    .rxq_alloc_grant  (rxq_alloc_grant),
    .rxq_alloc_refuse (rxq_alloc_refuse),
    .rxq_alloc_cell   (rxq_alloc_cell),
    .rxq_write_req    (rxq_write_req),
    .rxq_write_cell   (rxq_write_cell),
    .rxq_write_index  (rxq_write_index),
    .rxq_write_data   (rxq_write_data),
    .rxq_write_grant  (rxq_write_grant),
    .rx_end_valid     (end_valid),
    .rx_end_good      (end_good),
    .rx_end_bytes     (end_bytes),
    .tx_port_up       (tx_up),
    .txq_active       (txq_active),
    .txq_start        (txq_start),
    .txq_start_cut    (txq_start_cut),
    .txq_start_cell   (txq_start_cell),
    .txq_start_source (txq_start_source),
    .txq_start_bytes  (txq_start_bytes),
    .txq_read_req     (txq_read_req),
    .txq_read_first   (txq_read_first),
    .txq_read_cut     (txq_read_cut),
    .txq_read_cell    (txq_read_cell),
    .txq_read_index   (txq_read_index),
    .txq_read_grant   (txq_read_grant),
    .txq_read_data    (txq_read_data),
    .txq_link_req     (txq_link_req),
    .txq_link_cell    (txq_link_cell),
    .txq_link_grant   (txq_link_grant),
    .txq_link_next    (txq_link_next),
    .txq_release_req  (txq_release_req),
    .txq_release_cell (txq_release_cell),
    .txq_release_grant(txq_release_grant)
  );

  for (genvar p = 0; p < 6; p++) begin : gen_tx
    tx_port u_tx (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .fifo_write       (tx_fifo_write[p]),
      .fifo_wdata       (tx_fifo_wdata[p]),
      .fifo_free        (tx_fifo_free[p]),
      .alive_toggle     (tx_toggle[p]),
      .abort            (tx_abort[p]),
      .abort_ack        (tx_abort_ack[p]),
      .port_rst_n       (tx_port_rst_n[p]),
      .monitor_rst_n    (rst_n & tx_port_rst_n[p]),
      .port_up          (tx_up[p]),
      .idle             (tx_idle[p]),
      .ev_tx_frame      (ev_tx_frame[p]),
      .ev_tx_abort      (ev_tx_abort[p]),
      .rx_words         (rx_words),
      .rx_end_valid     (end_valid),
      .rx_end_good      (end_good),
      .rx_end_bytes     (end_bytes),
      .txq_start        (txq_start[p]),
      .txq_start_cut    (txq_start_cut[p]),
      .txq_start_cell   (txq_start_cell[p*7 +: 7]),
      .txq_start_source (txq_start_source[p*3 +: 3]),
      .txq_start_bytes  (txq_start_bytes[p*11 +: 11]),
      .txq_active       (txq_active[p]),
      .txq_read_req     (txq_read_req[p]),
      .txq_read_first   (txq_read_first[p]),
      .txq_read_cut     (txq_read_cut[p]),
      .txq_read_cell    (txq_read_cell[p*7 +: 7]),
      .txq_read_index   (txq_read_index[p*4 +: 4]),
      .txq_read_grant   (txq_read_grant[p]),
      .txq_read_data    (txq_read_data),
      .txq_link_req     (txq_link_req[p]),
      .txq_link_cell    (txq_link_cell[p*7 +: 7]),
      .txq_link_grant   (txq_link_grant[p]),
      .txq_link_next    (txq_link_next),
      .txq_release_req  (txq_release_req[p]),
      .txq_release_cell (txq_release_cell[p*7 +: 7]),
      .txq_release_grant(txq_release_grant[p])
    );

    assign tx_word_probe[p] = u_tx.word;
  end

  // bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int test_errors_at_start = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // frames, identified by bytes 16 and 17
  logic [7:0] frame_data [MAX_FRAMES][MAX_BYTES];
  int         frame_length [MAX_FRAMES];
  int         next_frame = 1;

  function automatic int make_frame(input int length, input int destination, input int source, input bit vlan_tagged, input int pcp);
    int id;
    id = next_frame;
    next_frame++;
    frame_length[id] = length;
    for (int k = 0; k < length; k++) begin
      frame_data[id][k] = 8'((k * 7 + id * 13) & 8'hff);
    end
    frame_data[id][0] = 8'h02;
    frame_data[id][5] = 8'(destination);
    frame_data[id][6] = 8'h02;
    frame_data[id][11] = 8'(source);
    if (vlan_tagged) begin
      frame_data[id][12] = 8'h81;
      frame_data[id][13] = 8'h00;
      frame_data[id][14] = 8'((pcp << 5) & 8'he0);
      frame_data[id][15] = 8'h01;
    end else begin
      frame_data[id][12] = 8'h08;
      frame_data[id][13] = 8'h00;
    end
    if (destination >= 256) begin
      frame_data[id][4] = 8'hee;
      frame_data[id][5] = 8'(destination & 8'h3f);
    end
    frame_data[id][16] = 8'(id >> 8);
    frame_data[id][17] = 8'(id & 8'hff);
    return id;
  endfunction

  // receive fifo model; stimulus writes at the falling edge
  logic [36:0] rx_ring [6][RING];
  int          rx_head [6];
  int          rx_tail [6];
  bit          rx_pause [6];
  bit          rx_abandon [6];
  bit          rx_clock_run [6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      rx_fifo_valid[p] = (rx_head[p] != rx_tail[p]);
      rx_fifo_rdata[p] = rx_ring[p][rx_head[p] % RING];
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (rx_fifo_read[p]) begin
        if (rx_head[p] == rx_tail[p]) begin
          fail($sformatf("rx_port %0d popped an empty fifo", p));
        end else begin
          rx_head[p] <= rx_head[p] + 1;
        end
      end
    end
  end

  int sends_running = 0;

  task automatic send_later(input int port, input int id, input bit error, input int interval);
    sends_running++;
    fork
      begin
        send_frame(port, id, error, interval);
        sends_running--;
      end
    join_none
  endtask

  task automatic wait_sends();
    while (sends_running != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic send_frame(input int port, input int id, input bit error, input int interval);
    int words;
    words = (frame_length[id] + 3) / 4;
    for (int w = 0; w < words; w++) begin
      logic [36:0] entry;
      int count;
      count = (w == words - 1) ? (frame_length[id] - 4 * w) : 4;
      entry = 37'd0;
      for (int b = 0; b < count; b++) begin
        entry[b*8 +: 8] = frame_data[id][4*w + b];
      end
      entry[33:32] = 2'(count - 1);
      entry[34] = (w == 0);
      entry[35] = (w == words - 1);
      entry[36] = (w == words - 1) && error;
      repeat (interval) @(negedge clk);
      while (rx_pause[port]) begin
        @(negedge clk);
      end
      if (rx_abandon[port]) begin
        return;
      end
      rx_ring[port][rx_tail[port] % RING] = entry;
      rx_tail[port] = rx_tail[port] + 1;
    end
  endtask

  // port clocks seen through their toggles
  bit tx_clock_run [6];
  int toggle_phase = 0;

  always @(posedge clk) begin
    toggle_phase <= (toggle_phase == 2) ? 0 : toggle_phase + 1;
    for (int p = 0; p < 6; p++) begin
      if (toggle_phase == 0 && rx_clock_run[p]) begin
        rx_toggle[p] <= ~rx_toggle[p];
      end
      if (toggle_phase == 0 && tx_clock_run[p]) begin
        tx_toggle[p] <= ~tx_toggle[p];
      end
    end
  end

  // header stage stand-in, popping one C-TAG word per cycle
  bit [5:0]   hdr_enable;
  logic [5:0] decision_egress [6];
  bit         decision_cut_allowed [6];
  int         decision_max_sdu [6];
  int         pop_cycle [6];

  logic       stage_valid [5];
  logic [2:0] stage_port [5];
  logic [5:0] stage_egress [5];
  logic [2:0] stage_class [5];
  logic       stage_cut [5];
  logic [10:0] stage_max_sdu [5];

  always_comb begin
    hdr_pop = 6'd0;
    for (int p = 5; p >= 0; p--) begin
      if (hdr_valid[p] && hdr_enable[p]) begin
        hdr_pop = 6'd1 << p;
      end
    end
  end

  always @(posedge clk) begin
    logic [31:0] tag;
    logic [2:0]  frame_class;
    stage_valid[0] <= 1'b0;
    for (int p = 0; p < 6; p++) begin
      if (hdr_pop[p]) begin
        tag = hdr_tag[p*32 +: 32];
        frame_class = ({tag[7:0], tag[15:8]} == 16'h8100) ? tag[23:21] : 3'd0;
        stage_valid[0] <= 1'b1;
        stage_port[0] <= 3'(p);
        stage_egress[0] <= (hdr_da[p*48 + 8 +: 8] == 8'hee) ? hdr_da[p*48 +: 6] : decision_egress[p];
        stage_class[0] <= frame_class;
        stage_cut[0] <= decision_cut_allowed[p] && (frame_class >= 3'd6);
        stage_max_sdu[0] <= 11'(decision_max_sdu[p]);
        pop_cycle[p] = cycle;
      end
    end
    for (int s = 1; s < 5; s++) begin
      stage_valid[s] <= stage_valid[s-1];
      stage_port[s] <= stage_port[s-1];
      stage_egress[s] <= stage_egress[s-1];
      stage_class[s] <= stage_class[s-1];
      stage_cut[s] <= stage_cut[s-1];
      stage_max_sdu[s] <= stage_max_sdu[s-1];
    end
  end

  assign dec_valid = stage_valid[4];
  assign dec_port = stage_port[4];
  assign dec_egress = stage_egress[4];
  assign dec_class = stage_class[4];
  assign dec_cut = stage_cut[4];
  assign dec_max_sdu = stage_max_sdu[4];

  // transmission selection stand-in
  bit select_enable;

  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      logic       found;
      logic [2:0] best;
      found = 1'b0;
      best = 3'd0;
      for (int k = 0; k < 8; k++) begin
        if (queue_nonempty[p*8 + k] && gate_ok[p*8 + k]) begin
          found = 1'b1;
          best = 3'(k);
        end
      end
      sel_valid[p] <= select_enable && found && !port_busy[p];
      sel_class[p*3 +: 3] <= best;
    end
  end

  // transmit fifo and mii_tx model
  localparam int TX_IDLE = 0;
  localparam int TX_PREAMBLE = 1;
  localparam int TX_SEND = 2;
  localparam int TX_DISCARD = 3;

  logic [36:0] tx_ring [6][8];
  int          tx_count [6];
  int          tx_rd [6];
  int          tx_state [6];
  int          tx_timer [6];
  int          tx_ack_timer [6];
  int          word_time = 27;
  bit          tx_drain [6];
  int          tx_manual_pops [6];
  int          align_cycle = -1;
  bit [5:0]    align_mask;

  logic [7:0]  tx_bytes [6][MAX_BYTES];
  int          tx_length [6];
  bit          tx_in_frame [6];
  int          tx_first_cycle [6];

  int          log_id [6][LOG_SIZE];
  int          log_length [6][LOG_SIZE];
  bit          log_abort [6][LOG_SIZE];
  bit          log_port_abort [6][LOG_SIZE];
  int          log_count [6];
  int          underruns [6];
  bit          underrun_allowed;

  // the model updates its own state at once and shows it to the design
  // through flops, so that no design flop samples a value from this edge
  int          tx_count_shown [6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      tx_fifo_free[p] = 4'(8 - tx_count_shown[p]);
    end
  end

  task automatic finish_frame(input int p, input bit aborted, input bit by_port);
    int id;
    id = (tx_length[p] >= 18) ? (int'(tx_bytes[p][16]) * 256 + int'(tx_bytes[p][17])) : 0;
    if (log_count[p] < LOG_SIZE) begin
      log_id[p][log_count[p]] = id;
      log_length[p][log_count[p]] = tx_length[p];
      log_abort[p][log_count[p]] = aborted;
      log_port_abort[p][log_count[p]] = by_port;
      log_count[p]++;
    end
    if (!aborted) begin
      if (id <= 0 || id >= MAX_FRAMES || tx_length[p] != frame_length[id]) begin
        fail($sformatf("port %0d sent a frame of %0d bytes with unknown id %0d", p, tx_length[p], id));
      end else begin
        for (int k = 0; k < tx_length[p]; k++) begin
          if (tx_bytes[p][k] != frame_data[id][k]) begin
            fail($sformatf("port %0d frame %0d byte %0d is %02x, expected %02x", p, id, k, tx_bytes[p][k], frame_data[id][k]));
            break;
          end
        end
      end
    end
    tx_in_frame[p] = 1'b0;
  endtask

  task automatic take_entry(input int p);
    logic [36:0] entry;
    entry = tx_ring[p][tx_rd[p]];
    tx_rd[p] = (tx_rd[p] + 1) % 8;
    tx_count[p]--;
    if (entry[34]) begin
      if (tx_in_frame[p]) begin
        fail($sformatf("port %0d got a first entry inside a frame", p));
      end
      tx_in_frame[p] = 1'b1;
      tx_length[p] = 0;
    end else if (!tx_in_frame[p]) begin
      fail($sformatf("port %0d got an entry outside a frame", p));
      return;
    end
    if (entry[36]) begin
      finish_frame(p, 1'b1, 1'b0);
      return;
    end
    for (int b = 0; b <= int'(entry[33:32]); b++) begin
      tx_bytes[p][tx_length[p]] = entry[b*8 +: 8];
      tx_length[p]++;
    end
    if (entry[35]) begin
      finish_frame(p, 1'b0, 1'b0);
    end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (tx_fifo_write[p]) begin
        if (tx_count[p] == 8) begin
          fail($sformatf("port %0d wrote a full transmit fifo", p));
        end else begin
          tx_ring[p][(tx_rd[p] + tx_count[p]) % 8] = tx_fifo_wdata[p];
          tx_count[p]++;
          if (tx_fifo_wdata[p][34]) begin
            tx_first_cycle[p] = cycle;
          end
        end
      end

      if (!tx_port_rst_n[p]) begin
        tx_count[p] = 0;
        tx_state[p] = TX_IDLE;
        tx_abort_ack[p] <= 1'b0;
        if (tx_in_frame[p]) begin
          finish_frame(p, 1'b1, 1'b1);
        end
      end else if (tx_clock_run[p]) begin
        if (tx_abort[p]) begin
          tx_count[p] = 0;
          tx_state[p] = TX_IDLE;
          if (tx_in_frame[p]) begin
            finish_frame(p, 1'b1, 1'b1);
          end
          if (tx_ack_timer[p] < 4) begin
            tx_ack_timer[p]++;
          end else begin
            tx_abort_ack[p] <= 1'b1;
          end
        end else begin
          tx_ack_timer[p] = 0;
          tx_abort_ack[p] <= 1'b0;

          if (align_cycle == cycle && align_mask[p] && tx_count[p] > 0) begin
            take_entry(p);
          end else if (tx_manual_pops[p] > 0 && tx_count[p] > 0) begin
            take_entry(p);
            tx_manual_pops[p]--;
          end else if (tx_drain[p]) begin
            if (tx_timer[p] > 0) begin
              tx_timer[p]--;
            end
            case (tx_state[p])
              TX_IDLE: begin
                if (tx_timer[p] == 0 && tx_count[p] > 0) begin
                  if (!tx_ring[p][tx_rd[p]][34]) begin
                    take_entry(p);
                  end else if (tx_count[p] >= 2 || tx_ring[p][tx_rd[p]][35]) begin
                    tx_state[p] = TX_PREAMBLE;
                    tx_timer[p] = 2 * word_time;
                  end
                end
              end
              TX_PREAMBLE: begin
                if (tx_timer[p] == 0) begin
                  tx_state[p] = TX_SEND;
                end
              end
              default: begin
              end
            endcase
            if (tx_state[p] == TX_SEND && tx_timer[p] == 0) begin
              if (tx_count[p] == 0) begin
                underruns[p]++;
                if (!underrun_allowed) begin
                  fail($sformatf("port %0d ran empty in the middle of a frame", p));
                end
                finish_frame(p, 1'b1, 1'b1);
                tx_state[p] = TX_IDLE;
              end else begin
                logic last;
                last = tx_ring[p][tx_rd[p]][35];
                take_entry(p);
                tx_timer[p] = last ? 3 * word_time : word_time;
                if (last) begin
                  tx_state[p] = TX_IDLE;
                end
              end
            end
          end
        end
      end
      tx_count_shown[p] <= tx_count[p];
    end
  end

  // register access
  // stimulus from the test sequence changes at the falling edge and is
  // sampled there, clear of the design's rising edge
  task automatic register_access(input bit write, input int offset, input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(negedge clk);
    cfg_addr = 16'(16'h4000 + offset);
    cfg_wdata = wdata;
    cfg_write = write;
    cfg_req = 1'b1;
    do begin
      @(negedge clk);
    end while (!cfg_ack);
    rdata = cfg_rdata;
    error = cfg_err;
    cfg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic register_read(input int offset, output logic [31:0] rdata);
    logic error;
    register_access(1'b0, offset, 32'd0, rdata, error);
    if (error) begin
      fail($sformatf("register read of offset %03x answered an error", offset));
    end
  endtask

  task automatic register_write(input int offset, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    register_access(1'b1, offset, wdata, rdata, error);
    if (error) begin
      fail($sformatf("register write of offset %03x answered an error", offset));
    end
  endtask

  // test control
  task automatic reset_all();
    @(negedge clk);
    rst_n <= 1'b0;
    stop_req <= 1'b0;
    cfg_req <= 1'b0;
    cfg_write <= 1'b0;
    cfg_addr <= 16'd0;
    cfg_wdata <= 32'd0;
    gate_ok <= {48{1'b1}};
    select_enable = 1'b1;
    hdr_enable = 6'h3f;
    word_time = 27;
    underrun_allowed = 1'b0;
    align_cycle = -1;
    align_mask = 6'd0;
    for (int s = 0; s < 5; s++) begin
      stage_valid[s] <= 1'b0;
    end
    for (int p = 0; p < 6; p++) begin
      rx_head[p] <= 0;
      rx_tail[p] = 0;
      rx_pause[p] = 1'b0;
      rx_abandon[p] = 1'b0;
      rx_clock_run[p] = 1'b1;
      tx_clock_run[p] = 1'b1;
      rx_port_rst_n[p] <= 1'b1;
      tx_port_rst_n[p] <= 1'b1;
      rx_toggle[p] <= 1'b0;
      tx_toggle[p] <= 1'b0;
      tx_count[p] = 0;
      tx_count_shown[p] <= 0;
      tx_rd[p] = 0;
      tx_state[p] = TX_IDLE;
      tx_timer[p] = 0;
      tx_ack_timer[p] = 0;
      tx_abort_ack[p] <= 1'b0;
      tx_drain[p] = 1'b1;
      tx_manual_pops[p] = 0;
      tx_in_frame[p] = 1'b0;
      tx_first_cycle[p] = -1;
      log_count[p] = 0;
      underruns[p] = 0;
      decision_egress[p] = 6'd0;
      decision_cut_allowed[p] = 1'b1;
      decision_max_sdu[p] = 1522;
      pop_cycle[p] = -1;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    for (int p = 0; p < 6; p++) begin
      if (!rx_up[p] || !tx_up[p]) begin
        fail($sformatf("port %0d is not up after reset", p));
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit transmit_empty();
    for (int p = 0; p < 6; p++) begin
      if (tx_count[p] != 0 || tx_in_frame[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit receive_empty();
    for (int p = 0; p < 6; p++) begin
      if (rx_head[p] != rx_tail[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_received(input int port);
    while (rx_head[port] != rx_tail[port] || !rx_idle[port]) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if ((u_qm.free_count == 8'd128) && (u_qm.node_free_count == 7'd64) && (&rx_idle) && (txq_active == 6'd0) && (u_qm.engine_state == 2'd0) && transmit_empty() && receive_empty()) begin
        break;
      end
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic check_accounting(input string name);
    logic [31:0] value;
    register_read(12'h020, value);
    if (value != 32'd128) begin
      fail($sformatf("%s: free cell count is %0d, expected 128", name, value));
    end
    register_read(12'h024, value);
    if (value != 32'd64) begin
      fail($sformatf("%s: free descriptor count is %0d, expected 64", name, value));
    end
    for (int p = 0; p < 6; p++) begin
      register_read(12'h040 + 4 * p, value);
      if (value != 32'd0) begin
        fail($sformatf("%s: port %0d still has %0d queued cells", name, p, value));
      end
    end
  endtask

  task automatic expect_frame(input int port, input int index, input int id, input bit aborted);
    if (log_count[port] <= index) begin
      fail($sformatf("port %0d sent %0d frames, expected frame %0d", port, log_count[port], id));
    end else begin
      if (log_id[port][index] != id) begin
        fail($sformatf("port %0d frame %0d has id %0d, expected %0d", port, index, log_id[port][index], id));
      end
      if (log_abort[port][index] != aborted) begin
        fail($sformatf("port %0d frame %0d abort flag %0d, expected %0d", port, index, log_abort[port][index], aborted));
      end
    end
  endtask

  task automatic expect_count(input int port, input int count);
    if (log_count[port] != count) begin
      fail($sformatf("port %0d sent %0d frames, expected %0d", port, log_count[port], count));
    end
  endtask

  task automatic begin_test(input string name);
    $display("---- %s", name);
    test_errors_at_start = errors;
    reset_all();
  endtask

  task automatic end_test(input string name);
    if (errors == test_errors_at_start) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  function automatic int latency(input int source, input int port);
    return tx_first_cycle[port] - pop_cycle[source];
  endfunction

  // the pop is cycle 0, and 12 cycles counted with both ends put the write
  // of word 0 in cycle 11 at the latest
  task automatic check_latency(input string name, input int source, input int port);
    int value;
    value = latency(source, port);
    $display("FIGURE %s_word0_cycle_port%0d %0d", name, port, value);
    if (tx_first_cycle[port] < 0 || pop_cycle[source] < 0 || value > 11 || value < 1) begin
      fail($sformatf("%s: word 0 reached the FIFO of port %0d in cycle %0d", name, port, value));
    end
  endtask

  // tests
  task automatic test_store_forward_unicast();
    int id;
    begin_test("store_forward_unicast");
    word_time = 4;
    decision_egress[0] = 6'b000100;
    id = make_frame(100, 2, 0, 1'b0, 0);
    send_frame(0, id, 1'b0, 4);
    wait_quiet(3000);
    expect_count(2, 1);
    expect_frame(2, 0, id, 1'b0);
    expect_count(1, 0);
    check_accounting("store_forward_unicast");
    end_test("store_forward_unicast");
  endtask

  task automatic test_store_forward_flood();
    int first;
    int second;
    begin_test("store_forward_flood");
    word_time = 4;
    decision_egress[1] = 6'b111101;
    first = make_frame(300, 255, 1, 1'b1, 3);
    second = make_frame(1500, 255, 1, 1'b1, 0);
    send_frame(1, first, 1'b0, 4);
    send_frame(1, second, 1'b0, 4);
    wait_quiet(20000);
    for (int p = 0; p < 6; p++) begin
      if (p != 1) begin
        expect_count(p, 2);
        expect_frame(p, 0, first, 1'b0);
        expect_frame(p, 1, second, 1'b0);
      end
    end
    expect_count(1, 0);
    check_accounting("store_forward_flood");
    end_test("store_forward_flood");
  endtask

  task automatic test_cut_through_unicast();
    int id;
    begin_test("cut_through_unicast");
    decision_egress[0] = 6'b000010;
    id = make_frame(200, 1, 0, 1'b1, 7);
    send_frame(0, id, 1'b0, word_time);
    wait_quiet(20000);
    expect_count(1, 1);
    expect_frame(1, 0, id, 1'b0);
    check_latency("cut_through_unicast", 0, 1);
    check_accounting("cut_through_unicast");
    end_test("cut_through_unicast");
  endtask

  task automatic test_cut_through_flood();
    int id;
    begin_test("cut_through_flood");
    decision_egress[0] = 6'b111110;
    id = make_frame(256, 255, 0, 1'b1, 6);
    send_frame(0, id, 1'b0, word_time);
    wait_quiet(20000);
    for (int p = 1; p < 6; p++) begin
      expect_count(p, 1);
      expect_frame(p, 0, id, 1'b0);
      check_latency("cut_through_flood", 0, p);
    end
    check_accounting("cut_through_flood");
    end_test("cut_through_flood");
  endtask

  // five ports are held full while refilling long frames, stored or cut
  // through, each waiting on a different SRAM 0 address, and are released so
  // that their reads meet the word-0 read of the cut-through frame in the
  // same cycle. The cut-through port is port 5, which is last in port order.
  int contenders = -1;
  int cut_contenders_seen = -1;

  always @(posedge clk) begin
    if ((txq_read_req & txq_read_first) != 6'd0) begin
      int count;
      int cut_count;
      count = 0;
      cut_count = 0;
      for (int p = 0; p < 6; p++) begin
        if (txq_read_req[p] && !txq_read_first[p] && (txq_read_index[p*4 +: 2] == 2'd0)) begin
          count++;
          if (txq_read_cut[p]) begin
            cut_count++;
          end
        end
      end
      contenders = count;
      cut_contenders_seen = cut_count;
    end
  end

  task automatic test_cut_through_contention(input bit cut_contenders);
    string name;
    int stored [5];
    int id;
    int ports [5];
    name = cut_contenders ? "cut_through_contention_cut" : "cut_through_contention_stored";
    begin_test(name);
    ports = '{0, 1, 2, 3, 4};
    for (int i = 0; i < 5; i++) begin
      tx_drain[ports[i]] = 1'b0;
    end
    if (cut_contenders) begin
      // five class 7 frames, received from ports 1 to 5 and cut through to
      // ports 0 to 4
      for (int i = 0; i < 5; i++) begin
        decision_egress[i + 1] = 6'b000001 << i;
        stored[i] = make_frame(1200, i, i + 1, 1'b1, 7);
        send_later(i + 1, stored[i], 1'b0, 2);
      end
    end else begin
      decision_egress[3] = 6'b011111;
      stored[0] = make_frame(1200, 255, 3, 1'b0, 0);
      send_frame(3, stored[0], 1'b0, 2);
      for (int i = 1; i < 5; i++) begin
        stored[i] = stored[0];
      end
    end
    wait_cycles(200);
    for (int i = 0; i < 5; i++) begin
      tx_manual_pops[ports[i]] = 4 * i;
    end
    wait_cycles(200);
    for (int i = 0; i < 5; i++) begin
      if (tx_word_probe[ports[i]] != 10'(8 + 4 * i) || tx_count[ports[i]] != 8) begin
        fail($sformatf("contention setup: port %0d waits at word %0d with %0d entries", ports[i], tx_word_probe[ports[i]], tx_count[ports[i]]));
      end
    end

    decision_egress[0] = 6'b100000;
    id = make_frame(128, 5, 0, 1'b1, 7);
    contenders = -1;
    for (int p = 0; p < 6; p++) begin
      pop_cycle[p] = -1;
    end
    send_later(0, id, 1'b0, word_time);
    while (pop_cycle[0] < 0) begin
      @(negedge clk);
    end
    align_mask = 6'b011111;
    align_cycle = pop_cycle[0] + 4;
    wait_cycles(20);
    $display("FIGURE %s_sram0_readers %0d", name, contenders);
    if (contenders != 5 || cut_contenders_seen != (cut_contenders ? 5 : 0)) begin
      fail($sformatf("contention setup: %0d other SRAM 0 reads (%0d cut-through) met the word-0 read", contenders, cut_contenders_seen));
    end
    check_latency(name, 0, 5);
    for (int i = 0; i < 5; i++) begin
      tx_drain[ports[i]] = 1'b1;
    end
    wait_sends();
    wait_quiet(40000);
    expect_count(5, 1);
    expect_frame(5, 0, id, 1'b0);
    for (int i = 0; i < 5; i++) begin
      expect_count(ports[i], 1);
      expect_frame(ports[i], 0, stored[i], 1'b0);
    end
    check_accounting(name);
    end_test(name);
  endtask

  task automatic test_cut_through_bad_fcs();
    int id;
    begin_test("cut_through_bad_fcs");
    decision_egress[0] = 6'b000110;
    id = make_frame(160, 1, 0, 1'b1, 6);
    send_frame(0, id, 1'b1, word_time);
    wait_quiet(20000);
    for (int p = 1; p < 3; p++) begin
      expect_count(p, 1);
      expect_frame(p, 0, id, 1'b1);
      if (log_count[p] > 0) begin
        $display("FIGURE cut_through_bad_fcs_sent_bytes_port%0d %0d of %0d", p, log_length[p][0], frame_length[id]);
        // word w is read once word w+2 is in the buffer, and reading stops
        // when the last word ends the frame bad, so at most n-3 of n words leave
        if (log_length[p][0] > 4 * ((frame_length[id] + 3) / 4 - 3)) begin
          fail($sformatf("bad frame on port %0d was sent with %0d of %0d bytes", p, log_length[p][0], frame_length[id]));
        end
      end
    end
    check_accounting("cut_through_bad_fcs");
    end_test("cut_through_bad_fcs");
  endtask

  task automatic test_store_forward_bad_fcs();
    int bad;
    int good;
    begin_test("store_forward_bad_fcs");
    word_time = 4;
    decision_egress[4] = 6'b000011;
    bad = make_frame(200, 1, 4, 1'b0, 0);
    good = make_frame(90, 1, 4, 1'b1, 2);
    send_frame(4, bad, 1'b1, 4);
    send_frame(4, good, 1'b0, 4);
    wait_quiet(5000);
    for (int p = 0; p < 2; p++) begin
      expect_count(p, 1);
      expect_frame(p, 0, good, 1'b0);
    end
    check_accounting("store_forward_bad_fcs");
    end_test("store_forward_bad_fcs");
  endtask

  task automatic test_oversize();
    int big;
    int good;
    begin_test("oversize");
    word_time = 4;
    decision_egress[2] = 6'b000001;
    decision_max_sdu[2] = 200;
    big = make_frame(300, 0, 2, 1'b0, 0);
    good = make_frame(200, 0, 2, 1'b0, 0);
    send_frame(2, big, 1'b0, 4);
    send_frame(2, good, 1'b0, 4);
    wait_quiet(5000);
    expect_count(0, 1);
    expect_frame(0, 0, good, 1'b0);
    check_accounting("oversize");
    end_test("oversize");
  endtask

  task automatic test_admission();
    int ids [60];
    int refused;
    int reserve;
    logic [31:0] value;
    int drops;
    begin_test("admission");
    word_time = 4;
    select_enable = 1'b0;
    register_write(12'h004, 32'd255);
    register_read(12'h004, value);
    if (value != 32'd255) begin
      fail($sformatf("cap of port 1 reads %0d after writing 255", value));
    end
    decision_egress[0] = 6'b000010;
    for (int i = 0; i < 57; i++) begin
      ids[i] = make_frame(100, 1, 0, 1'b0, 0);
      send_frame(0, ids[i], 1'b0, 1);
    end
    wait_received(0);

    // a four-cell frame with 14 cells free is refused its third cell
    drops = 0;
    refused = make_frame(200, 1, 0, 1'b0, 0);
    send_later(0, refused, 1'b0, 1);
    for (int waited = 0; waited < 1000; waited++) begin
      @(posedge clk);
      if (ev_drop_buffer[0]) begin
        drops++;
      end
    end
    wait_sends();
    wait_received(0);
    register_read(12'h020, value);
    if (drops != 1 || value != 32'd14) begin
      fail($sformatf("class 0 frame cut by the reserve: %0d drops, %0d cells free, expected 1 and 14", drops, value));
    end

    ids[57] = make_frame(100, 1, 0, 1'b0, 0);
    send_frame(0, ids[57], 1'b0, 1);
    wait_received(0);
    register_read(12'h020, value);
    if (value != 32'd12) begin
      fail($sformatf("free cell count is %0d after 58 two-cell frames, expected 12", value));
    end
    drops = 0;
    refused = make_frame(100, 1, 0, 1'b0, 5);
    send_later(0, refused, 1'b0, 1);
    for (int waited = 0; waited < 1000; waited++) begin
      @(posedge clk);
      if (ev_drop_buffer[0]) begin
        drops++;
      end
    end
    wait_sends();
    wait_cycles(100);
    register_read(12'h020, value);
    if (drops != 1 || value != 32'd12) begin
      fail($sformatf("class 0 frame with 12 cells free: %0d drops, %0d cells free", drops, value));
    end
    decision_egress[0] = 6'b000100;
    decision_cut_allowed[0] = 1'b0;
    reserve = make_frame(100, 2, 0, 1'b1, 7);
    send_frame(0, reserve, 1'b0, 1);
    wait_received(0);
    register_read(12'h020, value);
    if (value != 32'd10) begin
      fail($sformatf("class 7 frame in the reserve left %0d cells free, expected 10", value));
    end
    register_read(12'h044, value);
    if (value != 32'd116) begin
      fail($sformatf("port 1 has %0d queued cells, expected 116", value));
    end
    select_enable = 1'b1;
    wait_quiet(60000);
    expect_count(1, 58);
    for (int i = 0; i < 58; i++) begin
      expect_frame(1, i, ids[i], 1'b0);
    end
    expect_count(2, 1);
    expect_frame(2, 0, reserve, 1'b0);
    check_accounting("admission");
    end_test("admission");
  endtask

  task automatic test_receive_clock_stop();
    int cut;
    int stored;
    int next;
    begin_test("receive_clock_stop");
    decision_egress[0] = 6'b000010;
    cut = make_frame(400, 1, 0, 1'b1, 7);
    next = make_frame(100, 1, 0, 1'b1, 7);
    send_later(0, cut, 1'b0, word_time);
    wait_cycles(30 * word_time);
    rx_pause[0] = 1'b1;
    rx_clock_run[0] = 1'b0;
    wait_cycles(60);
    if (rx_up[0]) begin
      fail("receive port 0 still up with its clock stopped");
    end
    rx_clock_run[0] = 1'b1;
    rx_pause[0] = 1'b0;
    wait_sends();
    send_frame(0, next, 1'b0, word_time);
    wait_quiet(20000);
    expect_count(1, 2);
    expect_frame(1, 0, cut, 1'b1);
    expect_frame(1, 1, next, 1'b0);

    decision_egress[5] = 6'b000100;
    stored = make_frame(400, 2, 5, 1'b0, 1);
    next = make_frame(100, 2, 5, 1'b0, 1);
    send_later(5, stored, 1'b0, word_time);
    wait_cycles(30 * word_time);
    rx_pause[5] = 1'b1;
    rx_clock_run[5] = 1'b0;
    wait_cycles(60);
    rx_clock_run[5] = 1'b1;
    rx_pause[5] = 1'b0;
    wait_sends();
    send_frame(5, next, 1'b0, word_time);
    wait_quiet(20000);
    expect_count(2, 1);
    expect_frame(2, 0, next, 1'b0);
    check_accounting("receive_clock_stop");
    end_test("receive_clock_stop");
  endtask

  task automatic test_receive_reset_pulse();
    int cut;
    int stored;
    int next;
    begin_test("receive_reset_pulse");
    decision_egress[0] = 6'b000010;
    decision_egress[3] = 6'b000100;
    cut = make_frame(400, 1, 0, 1'b1, 6);
    stored = make_frame(400, 2, 3, 1'b1, 0);
    send_later(0, cut, 1'b0, word_time);
    send_later(3, stored, 1'b0, word_time);
    wait_cycles(30 * word_time);

    // one core cycle of receive reset: the toggle never stops long enough
    // for the clock detector, so only the reset indication can end the frame
    @(negedge clk);
    rx_abandon[0] = 1'b1;
    rx_abandon[3] = 1'b1;
    rx_port_rst_n[0] <= 1'b0;
    rx_port_rst_n[3] <= 1'b0;
    rx_head[0] <= rx_tail[0];
    rx_head[3] <= rx_tail[3];
    @(negedge clk);
    rx_port_rst_n[0] <= 1'b1;
    rx_port_rst_n[3] <= 1'b1;
    wait_sends();
    rx_abandon[0] = 1'b0;
    rx_abandon[3] = 1'b0;
    wait_cycles(100);
    next = make_frame(100, 1, 0, 1'b1, 6);
    send_frame(0, next, 1'b0, word_time);
    wait_quiet(20000);
    expect_count(1, 2);
    expect_frame(1, 0, cut, 1'b1);
    expect_frame(1, 1, next, 1'b0);
    expect_count(2, 0);
    check_accounting("receive_reset_pulse");
    end_test("receive_reset_pulse");
  endtask

  task automatic test_transmit_clock_stop();
    int first;
    int second;
    int third;
    int later;
    int returned;
    logic [31:0] value;
    begin_test("transmit_clock_stop");
    word_time = 8;
    decision_egress[1] = 6'b000100;
    first = make_frame(600, 2, 1, 1'b0, 0);
    second = make_frame(600, 2, 1, 1'b0, 0);
    third = make_frame(200, 2, 1, 1'b1, 4);
    send_frame(1, first, 1'b0, 2);
    send_frame(1, second, 1'b0, 2);
    send_frame(1, third, 1'b0, 2);
    wait_cycles(40 * word_time);
    if (log_count[2] != 0 || !tx_in_frame[2]) begin
      fail("transmit port 2 is not in the middle of its first frame");
    end
    register_read(12'h048, value);
    if (value == 32'd0) begin
      fail("no frames queued behind the first one on port 2");
    end

    tx_clock_run[2] = 1'b0;
    wait_cycles(100);
    if (tx_up[2] || !tx_abort[2]) begin
      fail("transmit port 2 is not down with its clock stopped");
    end
    register_read(12'h048, value);
    if (value != 32'd0) begin
      fail($sformatf("port 2 keeps %0d queued cells while down", value));
    end
    register_read(12'h020, value);
    if (value != 32'd128) begin
      fail($sformatf("%0d cells free while port 2 is down, expected 128", value));
    end

    tx_clock_run[2] = 1'b1;
    returned = cycle;
    while (!tx_up[2] && cycle < returned + 1000) begin
      @(posedge clk);
    end
    $display("FIGURE transmit_return_cycles %0d", cycle - returned);
    wait_cycles(300 - (cycle - returned));
    later = make_frame(100, 2, 1, 1'b0, 0);
    send_frame(1, later, 1'b0, 2);
    wait_quiet(20000);
    expect_count(2, 2);
    if (log_count[2] > 0 && !(log_abort[2][0] && log_port_abort[2][0])) begin
      fail("the frame on the wire was not ended by the port abort");
    end
    expect_frame(2, 1, later, 1'b0);
    check_accounting("transmit_clock_stop");
    end_test("transmit_clock_stop");
  endtask

  task automatic test_transmit_reset();
    int first;
    int later;
    begin_test("transmit_reset");
    word_time = 8;
    decision_egress[4] = 6'b001000;
    first = make_frame(600, 3, 4, 1'b0, 0);
    send_frame(4, first, 1'b0, 2);
    wait_cycles(30 * word_time);
    @(negedge clk);
    tx_port_rst_n[3] <= 1'b0;
    @(negedge clk);
    tx_port_rst_n[3] <= 1'b1;
    wait_cycles(300);
    later = make_frame(100, 3, 4, 1'b0, 0);
    send_frame(4, later, 1'b0, 2);
    wait_quiet(20000);
    expect_count(3, 2);
    expect_frame(3, 1, later, 1'b0);
    check_accounting("transmit_reset");
    end_test("transmit_reset");
  endtask

  task automatic test_core_stop();
    int id;
    int held;
    begin_test("core_stop");
    word_time = 4;
    decision_egress[2] = 6'b010000;
    id = make_frame(300, 4, 2, 1'b0, 0);
    held = make_frame(100, 4, 2, 1'b0, 0);
    send_later(2, id, 1'b0, 4);
    wait_cycles(40);
    @(negedge clk);
    stop_req <= 1'b1;
    wait_sends();
    send_frame(2, held, 1'b0, 4);
    wait_cycles(2000);
    if (!(&rx_idle) || !(&tx_idle)) begin
      fail($sformatf("not idle under stop: receive %b transmit %b", rx_idle, tx_idle));
    end
    expect_count(4, 0);
    if (!queue_nonempty[4*8]) begin
      fail("the stored frame is not kept queued under stop");
    end
    if (!rx_fifo_valid[2] || !rx_fifo_rdata[2][34]) begin
      fail("the frame after the stop request was taken");
    end
    @(negedge clk);
    stop_req <= 1'b0;
    wait_quiet(5000);
    expect_count(4, 2);
    expect_frame(4, 0, id, 1'b0);
    expect_frame(4, 1, held, 1'b0);
    check_accounting("core_stop");
    end_test("core_stop");
  endtask

  int drop_events = 0;
  int cut_starts = 0;
  int stored_starts = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (txq_start[p] && txq_start_cut[p]) begin
        cut_starts++;
      end
      if (txq_start[p] && !txq_start_cut[p]) begin
        stored_starts++;
      end
    end
    for (int p = 0; p < 6; p++) begin
      if (ev_drop_buffer[p]) begin
        drop_events++;
      end
    end
  end

  int mixed_first_id;
  int mixed_last_id;
  int mixed_mask [MAX_FRAMES];
  bit mixed_bad [MAX_FRAMES];

  task automatic mixed_sender(input int port, input int frames, input int seed, input int gap);
    int state;
    state = seed;
    for (int i = 0; i < frames; i++) begin
      int length;
      int pcp;
      int mask;
      int id;
      bit bad;
      length = 64 + int'($urandom(state) % 440);
      state = state + 1;
      pcp = int'($urandom(state) % 8);
      state = state + 1;
      if ($urandom(state) % 8 == 0) begin
        mask = 6'h3f & ~(1 << port);
      end else begin
        mask = 1 << ((port + 1 + int'($urandom(state + 7) % 5)) % 6);
      end
      state = state + 1;
      bad = ($urandom(state) % 10) == 0;
      state = state + 1;
      id = make_frame(length, 256 + mask, port, 1'b1, pcp);
      mixed_mask[id] = mask;
      mixed_bad[id] = bad;
      repeat (int'($urandom(state) % gap)) @(negedge clk);
      state = state + 1;
      send_frame(port, id, bad, word_time);
    end
  endtask

  task automatic clock_stops(input int seed, input int count);
    int state;
    state = seed;
    for (int i = 0; i < count; i++) begin
      int port;
      int length;
      repeat (500 + int'($urandom(state) % 2000)) @(negedge clk);
      state = state + 1;
      port = int'($urandom(state) % 6);
      state = state + 1;
      length = 20 + int'($urandom(state) % 200);
      state = state + 1;
      if ($urandom(state) % 2 == 0) begin
        rx_pause[port] = 1'b1;
        rx_clock_run[port] = 1'b0;
        repeat (length) @(negedge clk);
        rx_clock_run[port] = 1'b1;
        rx_pause[port] = 1'b0;
      end else begin
        tx_clock_run[port] = 1'b0;
        repeat (length) @(negedge clk);
        tx_clock_run[port] = 1'b1;
      end
      state = state + 1;
    end
  endtask

  task automatic test_mixed_traffic(input bit with_stops);
    string name;
    int delivered [MAX_FRAMES];
    int frames;
    int seed;
    int gap;
    int expected;
    int seen;
    int stops_done;
    name = with_stops ? "mixed_traffic_clock_stops" : "mixed_traffic";
    begin_test(name);
    underrun_allowed = with_stops;
    for (int p = 0; p < 6; p++) begin
      register_write(4 * p, 32'd255);
    end
    drop_events = 0;
    cut_starts = 0;
    stored_starts = 0;
    if (!$value$plusargs("mixed_frames=%d", frames)) begin
      frames = 10;
    end
    if (!$value$plusargs("mixed_seed=%d", seed)) begin
      seed = 1000;
    end
    if (!$value$plusargs("mixed_gap=%d", gap)) begin
      gap = 1200;
    end
    mixed_first_id = next_frame;
    for (int p = 0; p < 6; p++) begin
      sends_running++;
      fork
        automatic int port = p;
        begin
          mixed_sender(port, frames, seed + 77 * port, gap);
          sends_running--;
        end
      join_none
    end
    stops_done = 0;
    if (with_stops) begin
      fork
        begin
          clock_stops(seed + 5, frames);
          stops_done = 1;
        end
      join_none
    end else begin
      stops_done = 1;
    end
    wait_sends();
    while (!stops_done) begin
      @(negedge clk);
    end
    mixed_last_id = next_frame;
    wait_quiet(200000);
    for (int id = 0; id < MAX_FRAMES; id++) begin
      delivered[id] = 0;
    end
    expected = 0;
    seen = 0;
    for (int p = 0; p < 6; p++) begin
      for (int i = 0; i < log_count[p]; i++) begin
        int id;
        id = log_id[p][i];
        if (log_abort[p][i] && id == 0) begin
          // cut before its identifier was sent
        end else if (id < mixed_first_id || id >= mixed_last_id || ((mixed_mask[id] >> p) & 1) == 0) begin
          fail($sformatf("port %0d sent frame %0d, which was not for it", p, id));
        end else if (!log_abort[p][i]) begin
          if (mixed_bad[id]) begin
            fail($sformatf("port %0d sent bad frame %0d as good", p, id));
          end
          delivered[id] = delivered[id] + (1 << (4 * p));
          seen++;
        end
      end
    end

    // with clock stops a frame may be cut or lost, but never sent twice
    for (int id = mixed_first_id; id < mixed_last_id; id++) begin
      for (int p = 0; p < 6; p++) begin
        int copies;
        copies = (delivered[id] >> (4 * p)) & 15;
        if (!mixed_bad[id] && ((mixed_mask[id] >> p) & 1) != 0) begin
          expected++;
          if (copies > 1 || (copies == 0 && !with_stops)) begin
            fail($sformatf("good frame %0d reached port %0d %0d times", id, p, copies));
          end
        end
      end
    end
    $display("FIGURE %s_frames %0d delivered %0d of %0d, %0d drop events, %0d cut-through and %0d stored starts", name, mixed_last_id - mixed_first_id, seen, expected, drop_events, cut_starts, stored_starts);
    if (drop_events != 0 && !with_stops) begin
      fail($sformatf("%0d frames were dropped for lack of buffer under a load that should fit", drop_events));
    end
    for (int p = 0; p < 6; p++) begin
      if (!rx_up[p] || !tx_up[p]) begin
        fail($sformatf("port %0d is not up again after the clock stops", p));
      end
    end
    check_accounting(name);
    end_test(name);
  endtask

  int same_cycle_starts = 0;

  always @(posedge clk) begin
    if (dec_valid && dec_cut && dec_egress[5] && sel_valid[5]) begin
      same_cycle_starts++;
    end
  end

  task automatic test_start_arbiter();
    int first;
    int second;
    int queued;
    int cut;
    begin_test("start_arbiter");

    // two class 7 frames for idle port 5, decided one cycle apart
    decision_egress[0] = 6'b100000;
    decision_egress[1] = 6'b100000;
    first = make_frame(200, 5, 0, 1'b1, 7);
    second = make_frame(120, 5, 1, 1'b1, 7);
    cut_starts = 0;
    stored_starts = 0;
    hdr_enable = 6'b111100;
    send_later(0, first, 1'b0, word_time);
    send_later(1, second, 1'b0, word_time);
    while (hdr_valid[1:0] != 2'b11) begin
      @(negedge clk);
    end
    hdr_enable = 6'h3f;
    wait_sends();
    wait_quiet(20000);
    if (pop_cycle[1] - pop_cycle[0] != 1) begin
      fail($sformatf("the two headers were popped %0d cycles apart", pop_cycle[1] - pop_cycle[0]));
    end
    if (cut_starts != 1 || stored_starts != 1) begin
      fail($sformatf("%0d cut-through and %0d stored starts, expected one of each", cut_starts, stored_starts));
    end
    expect_count(5, 2);
    expect_frame(5, 0, first, 1'b0);
    expect_frame(5, 1, second, 1'b0);

    // a cut-through request and a queued start for port 5 in one cycle
    select_enable = 1'b0;
    decision_egress[2] = 6'b100000;
    queued = make_frame(100, 5, 2, 1'b0, 0);
    send_frame(2, queued, 1'b0, 4);
    wait_received(2);
    cut = make_frame(160, 5, 0, 1'b1, 6);
    for (int p = 0; p < 6; p++) begin
      pop_cycle[p] = -1;
    end
    same_cycle_starts = 0;
    send_later(0, cut, 1'b0, word_time);
    while (pop_cycle[0] < 0) begin
      @(negedge clk);
    end
    while (cycle < pop_cycle[0] + 4) begin
      @(negedge clk);
    end
    select_enable = 1'b1;
    wait_cycles(20);
    check_latency("start_arbiter", 0, 5);
    wait_sends();
    wait_quiet(20000);
    if (same_cycle_starts != 1) begin
      fail($sformatf("the cut-through request met %0d queued starts in its cycle, expected 1", same_cycle_starts));
    end
    expect_count(5, 4);
    expect_frame(5, 2, cut, 1'b0);
    expect_frame(5, 3, queued, 1'b0);
    check_accounting("start_arbiter");
    end_test("start_arbiter");
  endtask

  task automatic expect_register(input int offset, input logic [31:0] expected);
    logic [31:0] value;
    register_read(offset, value);
    if (value != expected) begin
      fail($sformatf("register %03x reads %08x, expected %08x", offset, value, expected));
    end
  endtask

  task automatic expect_refused(input bit write, input int offset);
    logic [31:0] value;
    logic error;
    register_access(write, offset, 32'h5a, value, error);
    if (!error) begin
      fail($sformatf("%s of offset %03x was not answered with an error", write ? "write" : "read", offset));
    end
  endtask

  task automatic test_registers();
    begin_test("registers");
    for (int p = 0; p < 6; p++) begin
      expect_register(4 * p, 32'd64);
      expect_register(12'h040 + 4 * p, 32'd0);
      expect_register(12'h060 + 4 * p, 32'd0);
    end
    expect_register(12'h020, 32'd128);
    expect_register(12'h024, 32'd64);
    register_write(12'h014, 32'hffff_ff21);
    expect_register(12'h014, 32'h21);
    expect_register(12'h010, 32'd64);
    expect_refused(1'b1, 12'h020);
    expect_refused(1'b1, 12'h044);
    expect_refused(1'b0, 12'h018);
    expect_refused(1'b0, 12'h002);
    expect_refused(1'b0, 12'h800);
    expect_register(12'h014, 32'h21);
    end_test("registers");
  endtask

  initial begin
    test_registers();
    test_store_forward_unicast();
    test_store_forward_flood();
    test_cut_through_unicast();
    test_cut_through_flood();
    test_cut_through_contention(1'b0);
    test_cut_through_contention(1'b1);
    test_start_arbiter();
    test_cut_through_bad_fcs();
    test_store_forward_bad_fcs();
    test_oversize();
    test_admission();
    test_receive_clock_stop();
    test_receive_reset_pulse();
    test_transmit_clock_stop();
    test_transmit_reset();
    test_core_stop();
    test_mixed_traffic(1'b0);
    test_mixed_traffic(1'b1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(12 * 1000000);
    $display("ERROR: simulation time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
