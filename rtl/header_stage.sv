module header_stage #(
  parameter int NUM_STREAMS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [5:0]   hdr_valid,
  input  logic [287:0] hdr_da,
  input  logic [287:0] hdr_sa,
  input  logic [191:0] hdr_tag,
  output logic [5:0]   hdr_pop,

  input  logic [5:0]   end_valid,
  input  logic [5:0]   end_good,
  input  logic [65:0]  end_bytes,

  output logic         dec_valid,
  output logic [2:0]   dec_port,
  output logic [5:0]   dec_egress,
  output logic [2:0]   dec_class,
  output logic         dec_cut,
  output logic [10:0]  dec_max_sdu,
  output logic [5:0]   ev_drop_filter,

  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_write,
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata
);

  localparam logic [1:0] STATE_LEARNING = 2'd2;
  localparam logic [1:0] STATE_FORWARDING = 2'd3;

  localparam logic [5:0] NO_STREAM = 6'd63;
  localparam logic [15:0] TPID_CTAG = 16'h8100;

  function automatic logic [5:0] lowest(input logic [5:0] request);
    logic [5:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 6; i++) begin
      below[i] = below[i-1] || request[i-1];
    end
    lowest = request & ~below;
  endfunction

  function automatic logic [5:0] pick_next(input logic [5:0] request, input logic [2:0] last);
    logic [5:0] after_last;
    logic [5:0] first_after;
    for (int i = 0; i < 6; i++) begin
      after_last[i] = i > last;
    end
    first_after = lowest(request & after_last);
    pick_next = (first_after != '0) ? first_after : lowest(request);
  endfunction

  function automatic logic [2:0] port_number(input logic [5:0] one_hot);
    port_number = '0;
    for (int i = 0; i < 6; i++) begin
      if (one_hot[i]) begin
        port_number = 3'(i);
      end
    end
  endfunction

  // port configuration and vlan table
  logic [1:0]  port_state [6];
  logic [11:0] port_pvid [6];
  logic [2:0]  port_priority [6];
  logic [15:0] vlan_valid;
  logic [11:0] vlan_id [16];
  logic [5:0]  vlan_members [16];
  logic [5:0]  forwarding_ports;

  // per-port context of the last decision
  logic [47:0] context_sa [6];
  logic [3:0]  context_vlan [6];
  logic [5:0]  context_stream [6];
  logic [5:0]  context_metered;
  logic [5:0]  context_pass;
  logic [5:0]  context_learn;
  logic [5:0]  in_flight;
  logic [5:0]  end_pending;
  logic [5:0]  end_good_held;
  logic [10:0] end_bytes_held [6];
  logic [5:0]  learn_pending;

  // choice of the next pop
  logic [5:0]  hdr_valid_held;
  logic [11:0] held_vid [6];
  logic [2:0]  held_priority [6];
  logic [5:0]  choice_ready;
  logic [5:0]  choice_after;
  logic [5:0]  choice;
  logic [2:0]  choice_port;
  logic        choice_made;
  logic [5:0]  after_last;
  logic [47:0] choice_da;
  logic [11:0] choice_vid;
  logic [2:0]  choice_priority;
  logic        stage0_clk;

  // cycle 0
  logic [5:0]  pop_select;
  logic        pop_selected;
  logic [5:0]  pop_grant;
  logic        pop;
  logic [2:0]  s0_port;
  logic [47:0] s0_da;
  logic [11:0] s0_vid;
  logic [2:0]  s0_priority;
  logic [15:0] vlan_match;
  logic        vlan_known;
  logic [3:0]  vlan_index;
  logic        stage1_clk;

  // cycle 1
  logic        s1_valid;
  logic [2:0]  s1_port;
  logic        s1_group;
  logic [3:0]  s1_vlan_index;
  logic        s1_vlan_known;
  logic [2:0]  s1_priority;
  logic        stage2_clk;

  // cycle 2
  logic        s2_valid;
  logic [2:0]  s2_port;
  logic        s2_group;
  logic        s2_vlan_known;
  logic [5:0]  s2_members;
  logic [2:0]  s2_priority;
  logic        stage3_clk;

  // cycle 3
  logic        s3_valid;
  logic [2:0]  s3_port;
  logic        s3_group;
  logic        s3_vlan_known;
  logic [5:0]  s3_members;
  logic [2:0]  s3_priority;
  logic        lookup_hit;
  logic        lookup_static;
  logic        lookup_way;
  logic [5:0]  lookup_port_map;
  logic [5:0]  lookup_stream;
  logic [11:0] way_stream;
  logic        use_entry;
  logic [1:0]  verdict_way_select;
  logic        source_member;
  logic [1:0]  source_state;

  // cycle 4
  logic        s4_valid;
  logic [2:0]  s4_port;
  logic [5:0]  s4_forward;
  logic [5:0]  s4_members;
  logic [5:0]  s4_stream;
  logic        s4_ingress_pass;
  logic        s4_learn;
  logic [2:0]  s4_priority;
  logic [5:0]  filtered;
  logic        verdict_valid;
  logic        verdict_drop;
  logic [10:0] verdict_max_sdu;
  logic        verdict_ipv_valid;
  logic [2:0]  verdict_ipv;
  logic [5:0]  egress;
  logic [2:0]  traffic_class;

  // frame ends
  logic [5:0]  end_ready;
  logic [5:0]  end_grant;
  logic [2:0]  end_port;
  logic [2:0]  last_end;
  logic        end_take;
  logic        charge_valid;
  logic [5:0]  charge_stream;
  logic        charge_pass;
  logic [10:0] charge_bytes;
  logic        charge_ready;
  logic        learn_active;
  logic [2:0]  learn_port;
  logic        learn_done;

  // register access
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        window_local;
  logic        fdb_req;
  logic        psfp_req;
  logic        local_req;
  logic        local_done;
  logic        local_ack;
  logic        local_err;
  logic [31:0] local_rdata;
  logic        local_access;
  logic        local_mapped;
  logic        port_register;
  logic        vlan_register;
  logic [2:0]  register_port;
  logic [3:0]  register_vlan;
  logic [31:0] read_value;
  logic        fdb_ack;
  logic        fdb_err;
  logic [31:0] fdb_rdata;
  logic        psfp_ack;
  logic        psfp_err;
  logic [31:0] psfp_rdata;

  // every header is classified as it is held, so the choice of the next pop
  // only selects; a priority-tagged frame (vid 0) belongs to the vlan of its
  // port
  for (genvar p = 0; p < 6; p++) begin : g_classify
    logic [31:0] tag;
    logic        tag_present;
    logic [11:0] tag_vid;

    assign tag = hdr_tag[p*32 +: 32];
    assign tag_present = {tag[7:0], tag[15:8]} == TPID_CTAG;
    assign tag_vid = {tag[19:16], tag[31:24]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hdr_valid_held[p] <= 1'b0;
        held_vid[p] <= '0;
        held_priority[p] <= '0;
      end else begin
        hdr_valid_held[p] <= hdr_valid[p];
        held_vid[p] <= (tag_present && tag_vid != '0) ? tag_vid : port_pvid[p];
        held_priority[p] <= tag_present ? tag[23:21] : port_priority[p];
      end
    end
  end

  // the next pop is chosen a cycle ahead from the held requests, leaving out
  // the port popped now and every port with a frame still in the pipeline
  assign choice_ready = hdr_valid_held & ~pop_select & ~in_flight & ~end_pending & ~learn_pending;
  assign choice_after = lowest(choice_ready & after_last);
  assign choice = (choice_after != '0) ? choice_after : lowest(choice_ready);
  assign choice_made = choice_ready != '0;
  assign choice_port = port_number(choice);

  always_comb begin
    choice_da = '0;
    choice_vid = '0;
    choice_priority = '0;
    for (int p = 0; p < 6; p++) begin
      choice_da = choice_da | (hdr_da[p*48 +: 48] & {48{choice[p]}});
      choice_vid = choice_vid | (held_vid[p] & {12{choice[p]}});
      choice_priority = choice_priority | (held_priority[p] & {3{choice[p]}});
    end
  end

  // every clock gate is open in reset, so that a reset held from time zero
  // also reaches the gated flops in simulation
  clock_gate u_stage0_gate (
    .clk       (clk),
    .enable    (choice_made || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (stage0_clk)
  );

  // after_last marks the ports above the last choice
  always_ff @(posedge stage0_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_port <= '0;
      s0_da <= '0;
      s0_vid <= '0;
      s0_priority <= '0;
      after_last <= '0;
    end else begin
      s0_port <= choice_port;
      s0_da <= choice_da;
      s0_vid <= choice_vid;
      s0_priority <= choice_priority;
      for (int i = 0; i < 6; i++) begin
        after_last[i] <= (choice & ((6'd1 << i) - 6'd1)) != '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_select <= '0;
    end else begin
      pop_select <= choice;
    end
  end

  // cycle 0: pop; a choice whose port has lost hdr_valid is not popped
  assign pop_grant = pop_select & hdr_valid;
  assign pop = pop_grant != '0;
  assign pop_selected = pop_select != '0;
  assign hdr_pop = pop_grant;

  // vlan match
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      vlan_match[i] = vlan_valid[i] && vlan_id[i] == s0_vid;
    end
    vlan_known = vlan_match != '0;
    vlan_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (vlan_match[i]) begin
        vlan_index = 4'(i);
      end
    end
  end

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (pop || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_port <= '0;
      s1_group <= 1'b0;
      s1_vlan_index <= '0;
      s1_vlan_known <= 1'b0;
      s1_priority <= '0;
    end else begin
      s1_port <= s0_port;
      s1_group <= s0_da[40];
      s1_vlan_index <= vlan_index;
      s1_vlan_known <= vlan_known;
      s1_priority <= s0_priority;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_context
    logic sa_clk;

    clock_gate u_sa_gate (
      .clk       (clk),
      .enable    (pop_select[p] || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (sa_clk)
    );

    always_ff @(posedge sa_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_sa[p] <= '0;
      end else begin
        context_sa[p] <= hdr_sa[p*48 +: 48];
      end
    end
  end

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (s1_valid || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_port <= '0;
      s2_group <= 1'b0;
      s2_vlan_known <= 1'b0;
      s2_members <= '0;
      s2_priority <= '0;
    end else begin
      s2_port <= s1_port;
      s2_group <= s1_group;
      s2_vlan_known <= s1_vlan_known;
      s2_members <= s1_vlan_known ? vlan_members[s1_vlan_index] : 6'd0;
      s2_priority <= s1_priority;
    end
  end

  // cycle 2: fdb read
  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (s2_valid || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_port <= '0;
      s3_group <= 1'b0;
      s3_vlan_known <= 1'b0;
      s3_members <= '0;
      s3_priority <= '0;
    end else begin
      s3_port <= s2_port;
      s3_group <= s2_group;
      s3_vlan_known <= s2_vlan_known;
      s3_members <= s2_members;
      s3_priority <= s2_priority;
    end
  end

  // cycle 3: port map or flood set, ingress filtering
  assign use_entry = lookup_hit && (!s3_group || lookup_static);
  assign verdict_way_select = use_entry ? (lookup_way ? 2'b10 : 2'b01) : 2'b00;
  assign source_member = s3_members[s3_port];
  assign source_state = port_state[s3_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_port <= '0;
      s4_forward <= '0;
      s4_members <= '0;
      s4_stream <= NO_STREAM;
      s4_ingress_pass <= 1'b0;
      s4_learn <= 1'b0;
      s4_priority <= '0;
    end else begin
      s1_valid <= pop;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_port <= s3_port;
        s4_forward <= use_entry ? lookup_port_map : s3_members;
        s4_members <= s3_members;
        s4_stream <= use_entry ? lookup_stream : NO_STREAM;
        s4_ingress_pass <= s3_vlan_known && source_member && source_state == STATE_FORWARDING;
        s4_learn <= s3_vlan_known && source_member && (source_state == STATE_LEARNING || source_state == STATE_FORWARDING) && !context_sa[s3_port][40];
        s4_priority <= s3_priority;
      end
    end
  end

  // cycle 4: egress filtering, psfp verdict, traffic class
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      forwarding_ports[p] = port_state[p] == STATE_FORWARDING;
    end
  end

  assign filtered = s4_ingress_pass ? (s4_forward & s4_members & forwarding_ports & ~(6'd1 << s4_port)) : 6'd0;
  assign egress = verdict_drop ? 6'd0 : filtered;
  assign traffic_class = verdict_ipv_valid ? verdict_ipv : s4_priority;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_port <= '0;
      dec_egress <= '0;
      dec_class <= '0;
      dec_cut <= 1'b0;
      dec_max_sdu <= '0;
      ev_drop_filter <= '0;
    end else begin
      dec_valid <= s4_valid;
      ev_drop_filter <= (s4_valid && egress == '0) ? (6'd1 << s4_port) : 6'd0;
      if (s4_valid) begin
        dec_port <= s4_port;
        dec_egress <= egress;
        dec_class <= traffic_class;
        dec_cut <= traffic_class[2:1] == 2'b11;
        dec_max_sdu <= verdict_max_sdu;
      end
    end
  end

  // context of the decision, used at the frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 6; p++) begin
        context_vlan[p] <= '0;
        context_stream[p] <= NO_STREAM;
      end
      context_metered <= '0;
      context_pass <= '0;
      context_learn <= '0;
    end else begin
      if (s1_valid) begin
        context_vlan[s1_port] <= s1_vlan_index;
      end
      if (s4_valid) begin
        context_stream[s4_port] <= s4_stream;
        context_metered[s4_port] <= verdict_valid && filtered != '0;
        context_pass[s4_port] <= !verdict_drop;
        context_learn[s4_port] <= s4_learn;
      end
    end
  end

  // frame ends go to the psfp one at a time, once their decision is made
  assign end_ready = end_pending & ~in_flight;
  assign end_take = end_ready != '0 && (!charge_valid || charge_ready);
  assign end_grant = pick_next(end_ready, last_end);
  assign end_port = port_number(end_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      end_pending <= '0;
      end_good_held <= '0;
      for (int p = 0; p < 6; p++) begin
        end_bytes_held[p] <= '0;
      end
      learn_pending <= '0;
      last_end <= 3'd5;
      charge_valid <= 1'b0;
      charge_stream <= NO_STREAM;
      charge_pass <= 1'b0;
      charge_bytes <= '0;
      learn_active <= 1'b0;
      learn_port <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        if (pop_grant[p]) begin
          in_flight[p] <= 1'b1;
        end else if (s4_valid && s4_port == 3'(p)) begin
          in_flight[p] <= 1'b0;
        end
        if (end_valid[p]) begin
          end_pending[p] <= 1'b1;
          end_good_held[p] <= end_good[p];
          end_bytes_held[p] <= end_bytes[p*11 +: 11];
        end
      end

      if (charge_ready) begin
        charge_valid <= 1'b0;
      end

      if (end_take) begin
        last_end <= end_port;
        end_pending[end_port] <= 1'b0;
        learn_pending[end_port] <= end_good_held[end_port] && context_learn[end_port];
        charge_valid <= context_metered[end_port];
        charge_stream <= context_stream[end_port];
        charge_pass <= context_pass[end_port];
        charge_bytes <= end_bytes_held[end_port];
      end

      if (learn_active && learn_done) begin
        learn_active <= 1'b0;
        learn_pending[learn_port] <= 1'b0;
      end else if (!learn_active && learn_pending != '0) begin
        learn_active <= 1'b1;
        learn_port <= port_number(pick_next(learn_pending, learn_port));
      end
    end
  end

  fdb u_fdb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_pop      (pop_selected),
    .lookup_mac      (s0_da),
    .lookup_vlan     (vlan_index),
    .lookup_hit      (lookup_hit),
    .lookup_static   (lookup_static),
    .lookup_way      (lookup_way),
    .lookup_port_map (lookup_port_map),
    .lookup_stream   (lookup_stream),
    .way_stream      (way_stream),
    .learn_valid     (learn_active),
    .learn_mac       (context_sa[learn_port]),
    .learn_vlan      (context_vlan[learn_port]),
    .learn_port      (learn_port),
    .learn_done      (learn_done),
    .cfg_req         (fdb_req),
    .cfg_write       (request_write),
    .cfg_addr        (request_address[11:0]),
    .cfg_wdata       (request_data),
    .cfg_ack         (fdb_ack),
    .cfg_err         (fdb_err),
    .cfg_rdata       (fdb_rdata)
  );

  psfp #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_psfp (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .verdict_way_stream (way_stream),
    .verdict_way_select (verdict_way_select),
    .verdict_valid     (verdict_valid),
    .verdict_drop      (verdict_drop),
    .verdict_max_sdu   (verdict_max_sdu),
    .verdict_ipv_valid (verdict_ipv_valid),
    .verdict_ipv       (verdict_ipv),
    .charge_valid      (charge_valid),
    .charge_stream     (charge_stream),
    .charge_pass       (charge_pass),
    .charge_bytes      (charge_bytes),
    .charge_ready      (charge_ready),
    .cfg_req           (psfp_req),
    .cfg_write         (request_write),
    .cfg_addr          (request_address[11:0]),
    .cfg_wdata         (request_data),
    .cfg_ack           (psfp_ack),
    .cfg_err           (psfp_err),
    .cfg_rdata         (psfp_rdata)
  );

  // register windows, behind one register stage for the bus from the csr
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= cfg_req;
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  assign fdb_req = request_valid && request_address[15:12] == 4'h2;
  assign psfp_req = request_valid && request_address[15:12] == 4'h3;
  assign local_req = request_valid && !fdb_req && !psfp_req;
  assign window_local = request_address[15:12] == 4'h1;

  assign cfg_ack = local_ack || fdb_ack || psfp_ack;
  assign cfg_err = local_err || fdb_err || psfp_err;
  assign cfg_rdata = local_rdata | fdb_rdata | psfp_rdata;

  // port configuration and vlan table
  assign local_access = local_req && !local_ack && !local_done;
  assign port_register = window_local && request_address[11:8] == 4'h0 && request_address[7:2] < 6'd6;
  assign vlan_register = window_local && request_address[11:8] == 4'h1 && request_address[7:6] == 2'b00;
  assign register_port = request_address[4:2];
  assign register_vlan = request_address[5:2];
  assign local_mapped = port_register || vlan_register;

  always_comb begin
    read_value = '0;
    if (port_register) begin
      read_value[1:0] = port_state[register_port];
      read_value[6:4] = port_priority[register_port];
      read_value[27:16] = port_pvid[register_port];
    end
    if (vlan_register) begin
      read_value[11:0] = vlan_id[register_vlan];
      read_value[21:16] = vlan_members[register_vlan];
      read_value[31] = vlan_valid[register_vlan];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_ack <= 1'b0;
      local_err <= 1'b0;
      local_rdata <= '0;
      local_done <= 1'b0;
      for (int p = 0; p < 6; p++) begin
        port_state[p] <= STATE_FORWARDING;
        port_pvid[p] <= 12'd1;
        port_priority[p] <= '0;
      end
      vlan_valid <= 16'h0001;
      for (int i = 0; i < 16; i++) begin
        vlan_id[i] <= (i == 0) ? 12'd1 : 12'd0;
        vlan_members[i] <= (i == 0) ? 6'h3f : 6'h00;
      end
    end else begin
      local_ack <= local_access;
      local_err <= local_access && !local_mapped;
      local_rdata <= (local_access && !request_write && local_mapped) ? read_value : '0;
      local_done <= local_req && (local_done || local_ack);
      if (local_access && request_write && port_register) begin
        port_state[register_port] <= request_data[1:0];
        port_priority[register_port] <= request_data[6:4];
        port_pvid[register_port] <= request_data[27:16];
      end
      if (local_access && request_write && vlan_register) begin
        vlan_id[register_vlan] <= request_data[11:0];
        vlan_members[register_vlan] <= request_data[21:16];
        vlan_valid[register_vlan] <= request_data[31];
      end
    end
  end

endmodule
