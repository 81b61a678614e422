module queue_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stop_req,
  input  logic         dec_valid,
  input  logic [2:0]   dec_port,
  input  logic [5:0]   dec_egress,
  input  logic [2:0]   dec_class,
  input  logic         dec_cut,
  output logic [47:0]  queue_nonempty,
  output logic [5:0]   port_busy,
  input  logic [5:0]   sel_valid,
  input  logic [17:0]  sel_class,
  input  logic [47:0]  gate_ok,
  output logic [5:0]   ev_drop_buffer,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_write,
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  input  logic [5:0]   rxq_alloc_req,
  input  logic [5:0]   rxq_alloc_first,
  input  logic [17:0]  rxq_alloc_class,
  output logic [5:0]   rxq_alloc_grant,
  output logic [5:0]   rxq_alloc_refuse,
  output logic [6:0]   rxq_alloc_cell,
  input  logic [5:0]   rxq_write_req,
  input  logic [41:0]  rxq_write_cell,
  input  logic [23:0]  rxq_write_index,
  input  logic [191:0] rxq_write_data,
  output logic [5:0]   rxq_write_grant,
  input  logic [5:0]   rx_end_valid,
  input  logic [5:0]   rx_end_good,
  input  logic [65:0]  rx_end_bytes,
  input  logic [5:0]   tx_port_up,
  input  logic [5:0]   txq_active,
  output logic [5:0]   txq_start,
  output logic [5:0]   txq_start_cut,
  output logic [41:0]  txq_start_cell,
  output logic [17:0]  txq_start_source,
  output logic [65:0]  txq_start_bytes,
  input  logic [5:0]   txq_read_req,
  input  logic [5:0]   txq_read_first,
  input  logic [5:0]   txq_read_cut,
  input  logic [41:0]  txq_read_cell,
  input  logic [23:0]  txq_read_index,
  output logic [5:0]   txq_read_grant,
  output logic [127:0] txq_read_data,
  input  logic [5:0]   txq_link_req,
  input  logic [41:0]  txq_link_cell,
  output logic [5:0]   txq_link_grant,
  output logic [6:0]   txq_link_next,
  input  logic [5:0]   txq_release_req,
  input  logic [41:0]  txq_release_cell,
  output logic [5:0]   txq_release_grant
);

  // every frame starts with one reference for its receiver and one for each
  // transmit port it may reach, so the count can only reach zero once the
  // receiver has handed out or returned all of them
  localparam logic [2:0] FULL_REFERENCE = 3'd7;
  localparam logic [7:0] RESERVED_CELLS = 8'd12;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_EXECUTE
  } engine_state_t;

  typedef enum logic [1:0] {
    OP_DEQUEUE,
    OP_FLUSH,
    OP_ENQUEUE
  } engine_op_t;

  function automatic logic [5:0] cells_of(input logic [10:0] bytes);
    logic [11:0] rounded;
    rounded = {1'b0, bytes} + 12'd63;
    return rounded[11:6];
  endfunction

  function automatic logic [2:0] lowest_set_6(input logic [5:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int b = 5; b >= 0; b--) begin
      if (bits[b]) begin
        index = 3'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [6:0] first_set_128(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [2:0]  group_index [16];
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[g*8 + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {group, group_index[group]};
  endfunction

  function automatic logic [5:0] first_set_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_index [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[g*8 + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, group_index[group]};
  endfunction

  // cell pool
  logic [127:0] cell_free;
  logic [7:0]   free_count;
  logic [6:0]   candidate;
  logic         candidate_valid;
  logic         allocated;
  logic [6:0]   allocated_cell;
  logic [2:0]   allocated_port;
  logic         allocated_first;
  logic [6:0]   link [128];
  logic [127:0] link_valid;
  logic [2:0]   reference [128];

  // receive records
  logic [5:0]   record_busy;
  logic [5:0]   record_decided;
  logic [5:0]   record_ended;
  logic [5:0]   record_good;
  logic [6:0]   record_head [6];
  logic [6:0]   record_tail [6];
  logic [10:0]  record_bytes [6];
  logic [2:0]   record_class [6];
  logic [5:0]   record_pending [6];
  logic [2:0]   record_taken [6];

  // queues and descriptors
  logic [5:0]   queue_head [48];
  logic [5:0]   queue_tail [48];
  logic [6:0]   node_cell [64];
  logic [10:0]  node_bytes [64];
  logic [5:0]   node_next [64];
  logic [63:0]  node_free;
  logic [6:0]   node_free_count;
  logic [5:0]   node_candidate;
  logic         node_candidate_valid;
  logic [7:0]   queued_cells [6];
  logic [7:0]   cap [6];
  logic [5:0]   flushing;

  // start arbiters
  logic [5:0]   busy;
  logic [5:0]   start_ready;
  logic [5:0]   cut_grant;
  logic [5:0]   select_grant;
  logic [5:0]   dequeue_pending;
  logic [2:0]   dequeue_class [6];
  logic         decision_open;
  logic [2:0]   cut_count;

  // allocation
  logic         alloc_any;
  logic [2:0]   alloc_port;
  logic [2:0]   alloc_class;
  logic         alloc_first;
  logic         alloc_allowed;
  logic         alloc_grant;
  logic         alloc_refuse;

  // release engine and walker
  logic         walk_active;
  logic [6:0]   walk_cell;
  logic [6:0]   link_address;
  logic [6:0]   link_data;
  logic         link_more;
  logic         link_any;
  logic [2:0]   link_port;
  logic         release_valid;
  logic [6:0]   release_cell;
  logic [2:0]   release_amount;
  logic [2:0]   release_remaining;
  logic         release_execute;
  logic         release_accept;
  logic         release_choose;
  logic [6:0]   release_next_cell;
  logic [2:0]   release_next_amount;
  logic [5:0]   record_final_ready;
  logic [5:0]   record_release_grant;
  logic         engine_release_grant;

  // queue engine
  engine_state_t engine_state;
  engine_op_t    engine_op;
  logic [2:0]    engine_port;
  logic [2:0]    engine_class;
  logic [2:0]    engine_record;
  logic [5:0]    engine_head;
  logic [5:0]    engine_tail;
  logic          engine_nonempty;
  logic [6:0]    engine_cell;
  logic [10:0]   engine_bytes;
  logic          engine_release_pending;
  logic [6:0]    engine_release_cell;
  logic [5:0]    engine_queue;
  logic [5:0]    flush_wanted;
  logic [5:0]    record_enqueue_ready;
  logic          engine_pick;
  engine_op_t    pick_op;
  logic [2:0]    pick_port;
  logic [2:0]    pick_class;
  logic [2:0]    pick_record;
  logic [6:0]    node_cell_read;
  logic [10:0]   node_bytes_read;
  logic [5:0]    node_next_read;
  logic          execute_remove;
  logic          execute_enqueue;
  logic          enqueue_allowed;
  logic [8:0]    enqueue_total;

  // buffer banks
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [8:0]   bank_address [4];
  logic [31:0]  bank_wdata [4];
  logic [31:0]  bank_rdata [4];
  logic [3:0]   bank_read_stage;
  logic [3:0]   win_valid;
  logic [3:0]   win_write;
  logic [8:0]   win_address [4];
  logic [31:0]  win_wdata [4];
  logic [5:0]   read_hit [4];
  logic [5:0]   write_hit [4];
  logic [2:0]   read_winner [4];
  logic [2:0]   write_winner [4];
  logic [3:0]   clk_wdata;
  logic [3:0]   clk_capture;

  logic [5:0]   drop_ingress;
  logic [5:0]   drop_egress;

  // cell allocation
  always_comb begin
    alloc_any = 1'b0;
    alloc_port = 3'd0;
    for (int r = 5; r >= 0; r--) begin
      if (rxq_alloc_req[r] && (!rxq_alloc_first[r] || !record_busy[r]) && !(allocated && (allocated_port == 3'(r)))) begin
        alloc_any = 1'b1;
        alloc_port = 3'(r);
      end
    end
  end

  assign alloc_class = rxq_alloc_class[alloc_port*3 +: 3];
  assign alloc_first = rxq_alloc_first[alloc_port];
  assign alloc_allowed = (alloc_class[2] && alloc_class[1]) ? (free_count != 8'd0) : (free_count > RESERVED_CELLS);
  assign alloc_grant = alloc_any && alloc_allowed && candidate_valid;
  assign alloc_refuse = alloc_any && !alloc_allowed;
  assign rxq_alloc_grant = alloc_grant ? (6'b000001 << alloc_port) : 6'd0;
  assign rxq_alloc_refuse = alloc_refuse ? (6'b000001 << alloc_port) : 6'd0;
  assign rxq_alloc_cell = candidate;

  // a grant is recorded one cycle later, off the arbitration path, so the
  // registered candidate is withheld for two cycles after each grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 7'd0;
      candidate_valid <= 1'b0;
      allocated <= 1'b0;
      allocated_cell <= 7'd0;
      allocated_port <= 3'd0;
      allocated_first <= 1'b0;
      cell_free <= {128{1'b1}};
      free_count <= 8'd128;
    end else begin
      candidate <= first_set_128(cell_free);
      candidate_valid <= (|cell_free) && !alloc_grant && !allocated;
      allocated <= alloc_grant;
      allocated_cell <= candidate;
      allocated_port <= alloc_port;
      allocated_first <= alloc_first;
      if (allocated) begin
        cell_free[allocated_cell] <= 1'b0;
      end
      if (walk_active) begin
        cell_free[walk_cell] <= 1'b1;
      end
      free_count <= free_count + {7'd0, walk_active} - {7'd0, allocated};
    end
  end

  // links
  always_ff @(posedge clk) begin
    if (allocated) begin
      link_valid[allocated_cell] <= 1'b0;
      if (!allocated_first) begin
        link[record_tail[allocated_port]] <= allocated_cell;
        link_valid[record_tail[allocated_port]] <= 1'b1;
      end
    end
  end

  // link lookups, the walker first
  always_comb begin
    link_any = 1'b0;
    link_port = 3'd0;
    for (int p = 5; p >= 0; p--) begin
      if (txq_link_req[p]) begin
        link_any = 1'b1;
        link_port = 3'(p);
      end
    end
  end

  assign link_address = walk_active ? walk_cell : txq_link_cell[link_port*7 +: 7];
  assign link_data = link[link_address];
  assign link_more = link_valid[link_address];
  assign txq_link_grant = (link_any && !walk_active) ? (6'b000001 << link_port) : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_link_next <= 7'd0;
    end else if (link_any && !walk_active) begin
      txq_link_next <= link_data;
    end
  end

  // release arbitration
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      record_final_ready[r] = record_busy[r] && record_decided[r] && record_ended[r] && (!record_good[r] || (record_pending[r] == 6'd0));
    end
  end

  assign release_execute = release_valid && !walk_active;
  assign release_accept = !release_valid || release_execute;

  always_comb begin
    release_choose = 1'b0;
    release_next_cell = 7'd0;
    release_next_amount = 3'd0;
    txq_release_grant = 6'd0;
    record_release_grant = 6'd0;
    engine_release_grant = 1'b0;
    for (int r = 5; r >= 0; r--) begin
      if (record_final_ready[r]) begin
        release_choose = 1'b1;
        release_next_cell = record_head[r];
        release_next_amount = FULL_REFERENCE - record_taken[r];
        record_release_grant = 6'b000001 << r;
      end
    end
    if (engine_release_pending) begin
      release_choose = 1'b1;
      release_next_cell = engine_release_cell;
      release_next_amount = 3'd1;
      record_release_grant = 6'd0;
      engine_release_grant = 1'b1;
    end
    for (int p = 5; p >= 0; p--) begin
      if (txq_release_req[p]) begin
        release_choose = 1'b1;
        release_next_cell = txq_release_cell[p*7 +: 7];
        release_next_amount = 3'd1;
        record_release_grant = 6'd0;
        engine_release_grant = 1'b0;
        txq_release_grant = 6'b000001 << p;
      end
    end
    if (!release_accept) begin
      release_choose = 1'b0;
      txq_release_grant = 6'd0;
      record_release_grant = 6'd0;
      engine_release_grant = 1'b0;
    end
  end

  assign release_remaining = reference[release_cell] - release_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_cell <= 7'd0;
      release_amount <= 3'd0;
      walk_active <= 1'b0;
      walk_cell <= 7'd0;
    end else begin
      if (release_accept) begin
        release_valid <= release_choose;
        release_cell <= release_next_cell;
        release_amount <= release_next_amount;
      end

      if (walk_active) begin
        walk_cell <= link_data;
        if (!link_more) begin
          walk_active <= 1'b0;
        end
      end else if (release_execute && (release_remaining == 3'd0)) begin
        walk_active <= 1'b1;
        walk_cell <= release_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocated && allocated_first) begin
      reference[allocated_cell] <= FULL_REFERENCE;
    end
    if (release_execute) begin
      reference[release_cell] <= release_remaining;
    end
  end

  // start arbiters
  always_comb begin
    decision_open = record_busy[dec_port] && !record_decided[dec_port] && !record_ended[dec_port] && !rx_end_valid[dec_port];
    cut_count = 3'd0;
    for (int p = 0; p < 6; p++) begin
      busy[p] = txq_start[p] || dequeue_pending[p] || txq_active[p];
      start_ready[p] = tx_port_up[p] && !flushing[p] && !busy[p] && !stop_req;
      cut_grant[p] = dec_valid && dec_cut && decision_open && dec_egress[p] && start_ready[p] && gate_ok[p*8 + int'(dec_class)] && ((queue_nonempty[p*8 +: 8] & (8'hff << dec_class)) == 8'd0);
      select_grant[p] = sel_valid[p] && start_ready[p] && !cut_grant[p] && queue_nonempty[p*8 + int'(sel_class[p*3 +: 3])];
      cut_count = cut_count + {2'd0, cut_grant[p]};
    end
  end

  assign port_busy = busy | ~tx_port_up | flushing;

  // receive records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_busy <= 6'd0;
      record_decided <= 6'd0;
      record_ended <= 6'd0;
      record_good <= 6'd0;
      for (int r = 0; r < 6; r++) begin
        record_head[r] <= 7'd0;
        record_tail[r] <= 7'd0;
        record_bytes[r] <= 11'd0;
        record_class[r] <= 3'd0;
        record_pending[r] <= 6'd0;
        record_taken[r] <= 3'd0;
      end
    end else begin
      if (allocated && allocated_first) begin
        record_busy[allocated_port] <= 1'b1;
        record_decided[allocated_port] <= 1'b0;
        record_ended[allocated_port] <= 1'b0;
        record_head[allocated_port] <= allocated_cell;
        record_pending[allocated_port] <= 6'd0;
        record_taken[allocated_port] <= 3'd0;
      end
      if (allocated) begin
        record_tail[allocated_port] <= allocated_cell;
      end

      if (dec_valid && record_busy[dec_port] && !record_decided[dec_port]) begin
        record_decided[dec_port] <= 1'b1;
        record_class[dec_port] <= dec_class;
        record_pending[dec_port] <= dec_egress & ~cut_grant & tx_port_up & ~flushing;
        record_taken[dec_port] <= cut_count;
      end

      for (int r = 0; r < 6; r++) begin
        if (rx_end_valid[r] && record_busy[r] && !record_ended[r]) begin
          record_ended[r] <= 1'b1;
          record_good[r] <= rx_end_good[r];
          record_bytes[r] <= rx_end_bytes[r*11 +: 11];
        end
        if (record_release_grant[r]) begin
          record_busy[r] <= 1'b0;
        end
      end

      if (engine_state == ENGINE_EXECUTE && engine_op == OP_ENQUEUE) begin
        record_pending[engine_record][engine_port] <= 1'b0;
        if (enqueue_allowed) begin
          record_taken[engine_record] <= record_taken[engine_record] + 3'd1;
        end
      end
    end
  end

  // queue engine, one operation every three cycles
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      flush_wanted[p] = flushing[p] && (queue_nonempty[p*8 +: 8] != 8'd0);
    end
    for (int r = 0; r < 6; r++) begin
      record_enqueue_ready[r] = record_busy[r] && record_decided[r] && record_ended[r] && record_good[r] && (record_pending[r] != 6'd0);
    end

    engine_pick = 1'b0;
    pick_op = OP_ENQUEUE;
    pick_port = 3'd0;
    pick_class = 3'd0;
    pick_record = 3'd0;

    for (int r = 5; r >= 0; r--) begin
      if (record_enqueue_ready[r]) begin
        engine_pick = 1'b1;
        pick_op = OP_ENQUEUE;
        pick_record = 3'(r);
        pick_class = record_class[r];
      end
    end
    for (int p = 5; p >= 0; p--) begin
      if (record_pending[pick_record][p]) begin
        pick_port = 3'(p);
      end
    end

    if (!engine_release_pending) begin
      for (int p = 5; p >= 0; p--) begin
        if (flush_wanted[p]) begin
          engine_pick = 1'b1;
          pick_op = OP_FLUSH;
          pick_port = 3'(p);
        end
      end
      if (pick_op == OP_FLUSH) begin
        for (int k = 7; k >= 0; k--) begin
          if (queue_nonempty[pick_port*8 + k]) begin
            pick_class = 3'(k);
          end
        end
      end
    end

    for (int p = 5; p >= 0; p--) begin
      if (dequeue_pending[p]) begin
        engine_pick = 1'b1;
        pick_op = OP_DEQUEUE;
        pick_port = 3'(p);
        pick_class = dequeue_class[p];
      end
    end
  end

  assign engine_queue = {engine_port, engine_class};
  assign node_cell_read = node_cell[engine_head];
  assign node_bytes_read = node_bytes[engine_head];
  assign node_next_read = node_next[engine_head];
  assign execute_remove = (engine_state == ENGINE_EXECUTE) && (engine_op != OP_ENQUEUE) && engine_nonempty;
  assign enqueue_total = {1'b0, queued_cells[engine_port]} + {3'd0, cells_of(engine_bytes)};
  assign enqueue_allowed = tx_port_up[engine_port] && !flushing[engine_port] && node_candidate_valid && (enqueue_total <= {1'b0, cap[engine_port]});
  assign execute_enqueue = (engine_state == ENGINE_EXECUTE) && (engine_op == OP_ENQUEUE) && enqueue_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_op <= OP_ENQUEUE;
      engine_port <= 3'd0;
      engine_class <= 3'd0;
      engine_record <= 3'd0;
      engine_head <= 6'd0;
      engine_tail <= 6'd0;
      engine_nonempty <= 1'b0;
      engine_cell <= 7'd0;
      engine_bytes <= 11'd0;
      engine_release_pending <= 1'b0;
      engine_release_cell <= 7'd0;
      queue_nonempty <= 48'd0;
      node_free <= {64{1'b1}};
      node_free_count <= 7'd64;
      node_candidate <= 6'd0;
      node_candidate_valid <= 1'b0;
      flushing <= 6'd0;
      dequeue_pending <= 6'd0;
      drop_egress <= 6'd0;
      for (int q = 0; q < 48; q++) begin
        queue_head[q] <= 6'd0;
        queue_tail[q] <= 6'd0;
      end
      for (int p = 0; p < 6; p++) begin
        queued_cells[p] <= 8'd0;
        dequeue_class[p] <= 3'd0;
      end
    end else begin
      node_candidate <= first_set_64(node_free);
      node_candidate_valid <= (|node_free) && !execute_enqueue;
      drop_egress <= 6'd0;

      for (int p = 0; p < 6; p++) begin
        flushing[p] <= !tx_port_up[p] || (flushing[p] && (queue_nonempty[p*8 +: 8] != 8'd0));
        if (select_grant[p]) begin
          dequeue_pending[p] <= 1'b1;
          dequeue_class[p] <= sel_class[p*3 +: 3];
        end
      end

      if (engine_release_grant) begin
        engine_release_pending <= 1'b0;
      end

      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_pick) begin
            engine_state <= ENGINE_READ;
            engine_op <= pick_op;
            engine_port <= pick_port;
            engine_class <= pick_class;
            engine_record <= pick_record;
            engine_cell <= record_head[pick_record];
            engine_bytes <= record_bytes[pick_record];
          end
        end

        ENGINE_READ: begin
          engine_state <= ENGINE_EXECUTE;
          engine_head <= queue_head[engine_queue];
          engine_tail <= queue_tail[engine_queue];
          engine_nonempty <= queue_nonempty[engine_queue];
        end

        default: begin
          engine_state <= ENGINE_IDLE;

          if (engine_op == OP_DEQUEUE) begin
            dequeue_pending[engine_port] <= 1'b0;
          end

          if (execute_remove) begin
            if (engine_head == engine_tail) begin
              queue_nonempty[engine_queue] <= 1'b0;
            end else begin
              queue_head[engine_queue] <= node_next_read;
            end
            node_free[engine_head] <= 1'b1;
            queued_cells[engine_port] <= queued_cells[engine_port] - {2'd0, cells_of(node_bytes_read)};
            if (engine_op == OP_FLUSH) begin
              engine_release_pending <= 1'b1;
              engine_release_cell <= node_cell_read;
            end
          end

          if (execute_enqueue) begin
            if (!engine_nonempty) begin
              queue_head[engine_queue] <= node_candidate;
            end
            queue_tail[engine_queue] <= node_candidate;
            queue_nonempty[engine_queue] <= 1'b1;
            node_free[node_candidate] <= 1'b0;
            queued_cells[engine_port] <= enqueue_total[7:0];
          end

          if ((engine_op == OP_ENQUEUE) && !enqueue_allowed && tx_port_up[engine_port] && !flushing[engine_port]) begin
            drop_egress[engine_port] <= 1'b1;
          end
        end
      endcase

      node_free_count <= node_free_count + {6'd0, execute_remove} - {6'd0, execute_enqueue};
    end
  end

  always_ff @(posedge clk) begin
    if (execute_enqueue) begin
      node_cell[node_candidate] <= engine_cell;
      node_bytes[node_candidate] <= engine_bytes;
      if (engine_nonempty) begin
        node_next[engine_tail] <= node_candidate;
      end
    end
  end

  // transmit starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_start <= 6'd0;
      txq_start_cut <= 6'd0;
      txq_start_cell <= 42'd0;
      txq_start_source <= 18'd0;
      txq_start_bytes <= 66'd0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        txq_start[p] <= cut_grant[p] || (execute_remove && (engine_op == OP_DEQUEUE) && (engine_port == 3'(p)));
        txq_start_cut[p] <= cut_grant[p];
        if (cut_grant[p]) begin
          txq_start_cell[p*7 +: 7] <= record_head[dec_port];
          txq_start_source[p*3 +: 3] <= dec_port;
        end else if (execute_remove && (engine_op == OP_DEQUEUE) && (engine_port == 3'(p))) begin
          txq_start_cell[p*7 +: 7] <= node_cell_read;
          txq_start_bytes[p*11 +: 11] <= node_bytes_read;
        end
      end
    end
  end

  // buffer arbiter
  // every read of the winning address in an SRAM is granted with it, so
  // that one captured word serves all ports that asked in that cycle
  always_comb begin
    txq_read_grant = 6'd0;
    rxq_write_grant = 6'd0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 6; p++) begin
        read_hit[s][p] = txq_read_req[p] && (txq_read_index[p*4 +: 2] == 2'(s));
        write_hit[s][p] = rxq_write_req[p] && (rxq_write_index[p*4 +: 2] == 2'(s));
      end

      if ((read_hit[s] & txq_read_first) != 6'd0) begin
        read_winner[s] = lowest_set_6(read_hit[s] & txq_read_first);
      end else if ((read_hit[s] & txq_read_cut) != 6'd0) begin
        read_winner[s] = lowest_set_6(read_hit[s] & txq_read_cut);
      end else begin
        read_winner[s] = lowest_set_6(read_hit[s]);
      end
      write_winner[s] = lowest_set_6(write_hit[s]);

      win_valid[s] = (read_hit[s] != 6'd0) || (write_hit[s] != 6'd0);
      win_write[s] = (read_hit[s] == 6'd0) && (write_hit[s] != 6'd0);
      if (win_write[s]) begin
        win_address[s] = {rxq_write_cell[write_winner[s]*7 +: 7], rxq_write_index[write_winner[s]*4 + 2 +: 2]};
      end else begin
        win_address[s] = {txq_read_cell[read_winner[s]*7 +: 7], txq_read_index[read_winner[s]*4 + 2 +: 2]};
      end
      win_wdata[s] = rxq_write_data[write_winner[s]*32 +: 32];

      for (int p = 0; p < 6; p++) begin
        if (read_hit[s][p] && ({txq_read_cell[p*7 +: 7], txq_read_index[p*4 + 2 +: 2]} == win_address[s])) begin
          txq_read_grant[p] = 1'b1;
        end
      end
      if (win_write[s]) begin
        rxq_write_grant[write_winner[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      bank_read_stage <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        bank_address[s] <= 9'd0;
      end
    end else begin
      bank_enable <= win_valid;
      bank_write <= win_write;
      bank_read_stage <= bank_enable & ~bank_write;
      for (int s = 0; s < 4; s++) begin
        if (win_valid[s]) begin
          bank_address[s] <= win_address[s];
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_bank
    logic [31:0] wdata_held;
    logic [31:0] captured;

    clock_gate u_gate_wdata (
      .clk       (clk),
      .enable    (win_write[s]),
      .scan_en   (scan_en),
      .clk_gated (clk_wdata[s])
    );

    always_ff @(posedge clk_wdata[s]) begin
      wdata_held <= win_wdata[s];
    end

    // read data arrives after the falling edge, so it is held in flops
    // placed beside the macro
    clock_gate u_gate_capture (
      .clk       (clk),
      .enable    (bank_read_stage[s]),
      .scan_en   (scan_en),
      .clk_gated (clk_capture[s])
    );

    always_ff @(posedge clk_capture[s]) begin
      captured <= bank_rdata[s];
    end

    assign bank_wdata[s] = wdata_held;
    assign txq_read_data[s*32 +: 32] = captured;
  end

  sram_512x32 u_buf0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  sram_512x32 u_buf1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  sram_512x32 u_buf2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  sram_512x32 u_buf3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_address[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  // drop events
  assign drop_ingress = alloc_refuse ? (6'b000001 << alloc_port) : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_buffer <= 6'd0;
    end else begin
      ev_drop_buffer <= drop_ingress | drop_egress;
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
      for (int p = 0; p < 6; p++) begin
        cap[p] <= 8'd64;
      end
    end else begin
      cfg_ack <= 1'b0;
      if (cfg_req && !cfg_ack) begin
        cfg_ack <= 1'b1;
        cfg_err <= 1'b1;
        cfg_rdata <= 32'd0;
        if (cfg_addr[1:0] == 2'd0) begin
          for (int p = 0; p < 6; p++) begin
            if (cfg_addr[11:0] == 12'(p*4)) begin
              cfg_err <= 1'b0;
              cfg_rdata <= {24'd0, cap[p]};
              if (cfg_write) begin
                cap[p] <= cfg_wdata[7:0];
              end
            end
            if (!cfg_write && (cfg_addr[11:0] == 12'(12'h040 + p*4))) begin
              cfg_err <= 1'b0;
              cfg_rdata <= {24'd0, queued_cells[p]};
            end
            if (!cfg_write && (cfg_addr[11:0] == 12'(12'h060 + p*4))) begin
              cfg_err <= 1'b0;
              cfg_rdata <= {24'd0, queue_nonempty[p*8 +: 8]};
            end
          end
          if (!cfg_write && (cfg_addr[11:0] == 12'h020)) begin
            cfg_err <= 1'b0;
            cfg_rdata <= {24'd0, free_count};
          end
          if (!cfg_write && (cfg_addr[11:0] == 12'h024)) begin
            cfg_err <= 1'b0;
            cfg_rdata <= {25'd0, node_free_count};
          end
        end
      end
    end
  end

endmodule
