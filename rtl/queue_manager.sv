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
    ENGINE_FETCH,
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
  logic [7:0]   allocated_row;
  logic [7:0]   allocated_first_row;
  logic [15:0]  allocated_column;
  logic [7:0]   link_row;
  logic [15:0]  link_column;
  logic [6:0]   link_value;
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
  logic [5:0]   record_cells [6];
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
  logic [5:0]   record_open;
  logic [5:0]   record_take;
  logic [7:0]   class_clear [6];
  logic [5:0]   select_ready;
  logic         decision_taken;
  logic [2:0]   decision_port;
  logic [2:0]   cut_count;

  // allocation
  logic         alloc_any;
  logic [2:0]   alloc_port;
  logic [5:0]   alloc_ask;
  logic [5:0]   alloc_pick;
  logic [5:0]   alloc_top;
  logic         alloc_first;
  logic         alloc_allowed;
  logic         alloc_grant;
  logic         alloc_refuse;
  logic         free_any;
  logic         free_above_reserve;

  // release engine and walker
  logic         walk_active;
  logic [6:0]   walk_cell;
  logic [6:0]   walk_next;
  logic         walk_more;
  logic         link_any;
  logic [2:0]   link_port;
  logic [6:0]   link_cell;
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
  logic [5:0]    engine_cells;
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
  logic          enqueue_port_open;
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
  logic [8:0]   read_address [6];
  logic [8:0]   write_address [6];
  logic [5:0]   read_bit;
  logic [5:0]   write_bit;
  logic [5:0]   same_address [6];
  logic [5:0]   read_hit [4];
  logic [5:0]   write_hit [4];
  logic [5:0]   read_above [6];
  logic [5:0]   read_winner [4];
  logic [5:0]   write_winner [4];
  logic [5:0]   read_grant;
  logic [5:0]   read_won;
  logic [5:0]   write_grant;
  logic [3:0]   clk_wdata;
  logic [3:0]   clk_capture;

  logic [5:0]   drop_ingress;

  logic [19:0]  cfg_select;
  logic [7:0]   cfg_source [20];
  logic [19:0]  cfg_bit;
  logic         cfg_decoded;
  logic [19:0]  cfg_decoded_select;
  logic         cfg_refused;
  logic [31:0]  cfg_value;
  logic [5:0]   drop_egress;

  // cell allocation
  always_comb begin
    alloc_port = 3'd0;
    for (int r = 0; r < 6; r++) begin
      alloc_ask[r] = rxq_alloc_req[r] && (!rxq_alloc_first[r] || !record_busy[r]) && !rxq_alloc_grant[r] && !rxq_alloc_refuse[r];
      alloc_top[r] = rxq_alloc_class[r*3 + 2] && rxq_alloc_class[r*3 + 1];
    end
    for (int r = 0; r < 6; r++) begin
      alloc_pick[r] = alloc_ask[r];
      for (int q = 0; q < r; q++) begin
        if (alloc_ask[q]) begin
          alloc_pick[r] = 1'b0;
        end
      end
      if (alloc_pick[r]) begin
        alloc_port = alloc_port | 3'(r);
      end
    end
  end

  assign alloc_any = alloc_ask != 6'd0;
  assign alloc_first = (alloc_pick & rxq_alloc_first) != 6'd0;
  assign alloc_allowed = ((alloc_pick & alloc_top) != 6'd0) ? free_any : free_above_reserve;
  assign alloc_grant = alloc_any && alloc_allowed && candidate_valid;
  assign alloc_refuse = alloc_any && !alloc_allowed;
  assign rxq_alloc_cell = allocated_cell;

  // the answer reaches rx_port one cycle after the arbitration and the pool
  // is updated in that cycle, so the candidate is withheld for two cycles
  // after each grant. A port is left out of the arbitration while its answer
  // is out, because its request is still raised in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 7'd0;
      candidate_valid <= 1'b0;
      allocated <= 1'b0;
      allocated_cell <= 7'd0;
      allocated_port <= 3'd0;
      allocated_first <= 1'b0;
      allocated_row <= 8'd0;
      allocated_first_row <= 8'd0;
      allocated_column <= 16'd0;
      link_row <= 8'd0;
      link_column <= 16'd0;
      link_value <= 7'd0;
      rxq_alloc_grant <= 6'd0;
      rxq_alloc_refuse <= 6'd0;
      cell_free <= {128{1'b1}};
      free_count <= 8'd128;
      free_any <= 1'b1;
      free_above_reserve <= 1'b1;
    end else begin
      candidate <= first_set_128(cell_free);
      candidate_valid <= (|cell_free) && !alloc_grant && !allocated;
      allocated <= alloc_grant;
      rxq_alloc_grant <= alloc_grant ? alloc_pick : 6'd0;
      rxq_alloc_refuse <= alloc_refuse ? alloc_pick : 6'd0;
      allocated_cell <= candidate;
      allocated_port <= alloc_port;
      allocated_first <= alloc_first;

      // granted cell as row and column selects
      allocated_row <= alloc_grant ? (8'd1 << candidate[6:4]) : 8'd0;
      allocated_first_row <= (alloc_grant && alloc_first) ? (8'd1 << candidate[6:4]) : 8'd0;
      allocated_column <= 16'd1 << candidate[3:0];

      // the link to a new cell is written one cycle after the grant is seen,
      // which is long before word 16 of the frame can be read
      link_row <= (allocated && !allocated_first) ? (8'd1 << record_tail[allocated_port][6:4]) : 8'd0;
      link_column <= 16'd1 << record_tail[allocated_port][3:0];
      link_value <= allocated_cell;

      for (int c = 0; c < 128; c++) begin
        if (allocated_row[c / 16] && allocated_column[c % 16]) begin
          cell_free[c] <= 1'b0;
        end
      end
      if (walk_active) begin
        cell_free[walk_cell] <= 1'b1;
      end
      free_count <= free_count + {7'd0, walk_active} - {7'd0, allocated};
      free_any <= (free_count + {7'd0, walk_active} - {7'd0, allocated}) != 8'd0;
      free_above_reserve <= (free_count + {7'd0, walk_active} - {7'd0, allocated}) > RESERVED_CELLS;
    end
  end

  // links
  always_ff @(posedge clk) begin
    for (int c = 0; c < 128; c++) begin
      if (allocated_row[c / 16] && allocated_column[c % 16]) begin
        link_valid[c] <= 1'b0;
      end
      if (link_row[c / 16] && link_column[c % 16]) begin
        link[c] <= link_value;
        link_valid[c] <= 1'b1;
      end
    end
  end

  // link lookups
  // the walker has its own read of the link table, so a transmit port's
  // lookup is answered in the cycle after its grant even during a walk
  always_comb begin
    link_any = 1'b0;
    link_port = 3'd0;
    for (int p = 5; p >= 0; p--) begin
      if (txq_link_req[p] && !txq_link_grant[p]) begin
        link_any = 1'b1;
        link_port = 3'(p);
      end
    end
  end

  assign walk_next = link[walk_cell];
  assign walk_more = link_valid[walk_cell];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_link_grant <= 6'd0;
      link_cell <= 7'd0;
      txq_link_next <= 7'd0;
    end else begin
      txq_link_grant <= link_any ? (6'b000001 << link_port) : 6'd0;
      if (link_any) begin
        link_cell <= txq_link_cell[link_port*7 +: 7];
      end
      if (txq_link_grant != 6'd0) begin
        txq_link_next <= link[link_cell];
      end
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
        walk_cell <= walk_next;
        if (!walk_more) begin
          walk_active <= 1'b0;
        end
      end else if (release_execute && (release_remaining == 3'd0)) begin
        walk_active <= 1'b1;
        walk_cell <= release_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 128; c++) begin
      if (allocated_first_row[c / 16] && allocated_column[c % 16]) begin
        reference[c] <= FULL_REFERENCE;
      end
    end
    // every count takes its own difference, so the table read stays off the
    // write data
    for (int c = 0; c < 128; c++) begin
      if (release_execute && (release_cell == 7'(c))) begin
        reference[c] <= reference[c] - release_amount;
      end
    end
  end

  // start arbiters
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      record_open[r] = record_busy[r] && !record_decided[r] && !record_ended[r] && !rx_end_valid[r];
    end
    decision_open = record_open[dec_port];
    for (int r = 0; r < 6; r++) begin
      record_take[r] = dec_valid && (dec_port == 3'(r)) && record_busy[r] && !record_decided[r];
    end
    for (int p = 0; p < 6; p++) begin
      busy[p] = txq_start[p] || dequeue_pending[p] || txq_active[p];
      start_ready[p] = tx_port_up[p] && !flushing[p] && !busy[p] && !stop_req;
      for (int c = 0; c < 8; c++) begin
        class_clear[p][c] = gate_ok[p*8 + c] && ((queue_nonempty[p*8 +: 8] >> c) == 8'd0);
      end
      cut_grant[p] = dec_valid && dec_cut && decision_open && dec_egress[p] && start_ready[p] && class_clear[p][dec_class];
      select_ready[p] = sel_valid[p] && start_ready[p] && queue_nonempty[p*8 + int'(sel_class[p*3 +: 3])];
      select_grant[p] = select_ready[p] && !cut_grant[p];
    end
  end

  // the cut-through grants of a decision are taken a cycle later from the
  // registered starts, and the record counts as decided only from then on
  always_comb begin
    cut_count = 3'd0;
    for (int p = 0; p < 6; p++) begin
      cut_count = cut_count + {2'd0, txq_start_cut[p]};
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
      decision_taken <= 1'b0;
      decision_port <= 3'd0;
      for (int r = 0; r < 6; r++) begin
        record_head[r] <= 7'd0;
        record_tail[r] <= 7'd0;
        record_bytes[r] <= 11'd0;
        record_cells[r] <= 6'd0;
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

      decision_taken <= record_take != 6'd0;
      decision_port <= dec_port;
      for (int r = 0; r < 6; r++) begin
        if (record_take[r]) begin
          record_class[r] <= dec_class;
          record_pending[r] <= dec_egress & tx_port_up & ~flushing;
        end
      end
      if (decision_taken) begin
        record_decided[decision_port] <= 1'b1;
        record_pending[decision_port] <= record_pending[decision_port] & ~txq_start_cut;
        record_taken[decision_port] <= cut_count;
      end

      for (int r = 0; r < 6; r++) begin
        if (rx_end_valid[r] && record_busy[r] && !record_ended[r]) begin
          record_ended[r] <= 1'b1;
          record_good[r] <= rx_end_good[r];
          record_bytes[r] <= rx_end_bytes[r*11 +: 11];
          record_cells[r] <= cells_of(rx_end_bytes[r*11 +: 11]);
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

  // queue engine, one operation every four cycles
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
  assign execute_remove = (engine_state == ENGINE_EXECUTE) && (engine_op != OP_ENQUEUE) && engine_nonempty;
  assign enqueue_total = {1'b0, queued_cells[engine_port]} + {3'd0, engine_cells};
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
      engine_cells <= 6'd0;
      node_cell_read <= 7'd0;
      node_bytes_read <= 11'd0;
      node_next_read <= 6'd0;
      engine_release_pending <= 1'b0;
      engine_release_cell <= 7'd0;
      enqueue_allowed <= 1'b0;
      enqueue_port_open <= 1'b0;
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
        end
        if (select_ready[p]) begin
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
            engine_cells <= record_cells[pick_record];
          end
        end

        // admission is judged here, two cycles ahead of the enqueue, because
        // nothing but a port loss or a cap write can change it in between
        ENGINE_READ: begin
          engine_state <= ENGINE_FETCH;
          enqueue_port_open <= tx_port_up[engine_port] && !flushing[engine_port];
          enqueue_allowed <= tx_port_up[engine_port] && !flushing[engine_port] && node_candidate_valid && (enqueue_total <= {1'b0, cap[engine_port]});
          engine_head <= queue_head[engine_queue];
          engine_tail <= queue_tail[engine_queue];
          engine_nonempty <= queue_nonempty[engine_queue];
        end

        // head descriptor
        ENGINE_FETCH: begin
          engine_state <= ENGINE_EXECUTE;
          node_cell_read <= node_cell[engine_head];
          node_bytes_read <= node_bytes[engine_head];
          node_next_read <= node_next[engine_head];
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

          if ((engine_op == OP_ENQUEUE) && !enqueue_allowed && enqueue_port_open) begin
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
        // cell and source are loaded in every cycle without a dequeue and
        // matter only with txq_start, which keeps the cut-through grant off
        // these flops. A port with a pending dequeue gets no cut-through
        // grant, so the two loads never meet.
        txq_start_source[p*3 +: 3] <= dec_port;
        if (execute_remove && (engine_op == OP_DEQUEUE) && (engine_port == 3'(p))) begin
          txq_start_cell[p*7 +: 7] <= node_cell_read;
          txq_start_bytes[p*11 +: 11] <= node_bytes_read;
        end else begin
          txq_start_cell[p*7 +: 7] <= record_head[dec_port];
        end
      end
    end
  end

  // buffer arbiter
  // every read of the winning address in an SRAM is granted with it, so
  // that one captured word serves all ports that asked in that cycle. The
  // grants are registered with the SRAM pins and seen by the ports a cycle
  // later, so a port is left out while its grant is on the way.
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      read_address[p] = {txq_read_cell[p*7 +: 7], txq_read_index[p*4 + 2 +: 2]};
      write_address[p] = {rxq_write_cell[p*7 +: 7], rxq_write_index[p*4 + 2 +: 2]};
    end
    for (int p = 0; p < 6; p++) begin
      for (int q = 0; q < 6; q++) begin
        same_address[p][q] = ({read_address[p], txq_read_index[p*4 +: 2]} == {read_address[q], txq_read_index[q*4 +: 2]});
        read_above[p][q] = (txq_read_first[p] && !txq_read_first[q]) || (txq_read_cut[p] && !txq_read_cut[q]);
      end
    end

    read_won = 6'd0;
    write_grant = 6'd0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 6; p++) begin
        read_hit[s][p] = txq_read_req[p] && !txq_read_grant[p] && (txq_read_index[p*4 +: 2] == 2'(s));
        write_hit[s][p] = rxq_write_req[p] && !rxq_write_grant[p] && (rxq_write_index[p*4 +: 2] == 2'(s));
      end

      // one-hot winner by level, then port
      for (int p = 0; p < 6; p++) begin
        read_winner[s][p] = read_hit[s][p];
        for (int q = 0; q < 6; q++) begin
          if ((q < p) && read_hit[s][q] && !read_above[p][q]) begin
            read_winner[s][p] = 1'b0;
          end
          if ((q > p) && read_hit[s][q] && read_above[q][p]) begin
            read_winner[s][p] = 1'b0;
          end
        end
      end
      for (int p = 0; p < 6; p++) begin
        write_winner[s][p] = write_hit[s][p];
        for (int q = 0; q < p; q++) begin
          if (write_hit[s][q]) begin
            write_winner[s][p] = 1'b0;
          end
        end
      end

      win_valid[s] = (read_hit[s] != 6'd0) || (write_hit[s] != 6'd0);
      win_write[s] = (read_hit[s] == 6'd0) && (write_hit[s] != 6'd0);
      for (int b = 0; b < 9; b++) begin
        for (int p = 0; p < 6; p++) begin
          read_bit[p] = read_winner[s][p] && read_address[p][b];
          write_bit[p] = write_winner[s][p] && write_address[p][b];
        end
        win_address[s][b] = win_write[s] ? (write_bit != 6'd0) : (read_bit != 6'd0);
      end
      for (int b = 0; b < 32; b++) begin
        for (int p = 0; p < 6; p++) begin
          write_bit[p] = write_winner[s][p] && rxq_write_data[p*32 + b];
        end
        win_wdata[s][b] = write_bit != 6'd0;
      end

      read_won = read_won | read_winner[s];
      if (win_write[s]) begin
        write_grant = write_grant | write_winner[s];
      end
    end

    // merged read grants
    for (int p = 0; p < 6; p++) begin
      read_grant[p] = txq_read_req[p] && !txq_read_grant[p] && ((read_won & same_address[p]) != 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      bank_read_stage <= 4'd0;
      txq_read_grant <= 6'd0;
      rxq_write_grant <= 6'd0;
      for (int s = 0; s < 4; s++) begin
        bank_address[s] <= 9'd0;
      end
    end else begin
      bank_enable <= win_valid;
      bank_write <= win_write;
      bank_read_stage <= bank_enable & ~bank_write;
      txq_read_grant <= read_grant;
      rxq_write_grant <= write_grant;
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
  assign drop_ingress = alloc_refuse ? alloc_pick : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_buffer <= 6'd0;
    end else begin
      ev_drop_buffer <= drop_ingress | drop_egress;
    end
  end

  // registers
  // the address is decoded into flops in the first cycle of cfg_req and the
  // access is answered in the next, because the bus comes from csr across
  // the die
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      cfg_select[p] = cfg_addr[11:0] == 12'(p*4);
      cfg_select[6 + p] = cfg_addr[11:0] == 12'(12'h040 + p*4);
      cfg_select[12 + p] = cfg_addr[11:0] == 12'(12'h060 + p*4);
      cfg_source[p] = cap[p];
      cfg_source[6 + p] = queued_cells[p];
      cfg_source[12 + p] = queue_nonempty[p*8 +: 8];
    end
    cfg_select[18] = cfg_addr[11:0] == 12'h020;
    cfg_select[19] = cfg_addr[11:0] == 12'h024;
    cfg_source[18] = free_count;
    cfg_source[19] = {1'b0, node_free_count};

    cfg_value = 32'd0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 20; i++) begin
        cfg_bit[i] = cfg_decoded_select[i] && cfg_source[i][b];
      end
      cfg_value[b] = cfg_bit != 20'd0;
    end
  end

  assign cfg_refused = (cfg_decoded_select == 20'd0) || (cfg_write && (cfg_decoded_select[5:0] == 6'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
      cfg_decoded <= 1'b0;
      cfg_decoded_select <= 20'd0;
      for (int p = 0; p < 6; p++) begin
        cap[p] <= 8'd64;
      end
    end else begin
      cfg_ack <= 1'b0;
      cfg_decoded <= 1'b0;
      if (cfg_req && !cfg_ack && !cfg_decoded) begin
        cfg_decoded <= 1'b1;
        cfg_decoded_select <= cfg_select;
      end

      if (cfg_decoded) begin
        cfg_ack <= 1'b1;
        cfg_err <= cfg_refused;
        cfg_rdata <= cfg_refused ? 32'd0 : cfg_value;
        for (int p = 0; p < 6; p++) begin
          if (cfg_write && cfg_decoded_select[p]) begin
            cap[p] <= cfg_wdata[7:0];
          end
        end
      end
    end
  end

endmodule
