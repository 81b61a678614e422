module fdb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_pop,
  input  logic [47:0] lookup_mac,
  input  logic [3:0]  lookup_vlan,
  output logic        lookup_hit,
  output logic        lookup_static,
  output logic        lookup_way,
  output logic [5:0]  lookup_port_map,
  output logic [5:0]  lookup_stream,
  output logic [11:0] way_stream,

  input  logic        learn_valid,
  input  logic [47:0] learn_mac,
  input  logic [3:0]  learn_vlan,
  input  logic [2:0]  learn_port,
  output logic        learn_done,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_HASH = 4'd1;
  localparam logic [3:0] STATE_READ = 4'd2;
  localparam logic [3:0] STATE_READ_ACCESS = 4'd3;
  localparam logic [3:0] STATE_READ_WAIT = 4'd4;
  localparam logic [3:0] STATE_COMPARE = 4'd5;
  localparam logic [3:0] STATE_WRITE = 4'd6;
  localparam logic [3:0] STATE_WRITE_ACCESS = 4'd7;
  localparam logic [3:0] STATE_WRITE_WAIT = 4'd8;
  localparam logic [3:0] STATE_AGE = 4'd9;

  localparam logic [2:0] OP_LEARN = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ_KEY = 3'd2;
  localparam logic [2:0] OP_READ_INDEX = 3'd3;
  localparam logic [2:0] OP_DELETE = 3'd4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_FOUND = 2'd1;
  localparam logic [1:0] STATUS_FULL = 2'd2;

  localparam logic [9:0] REG_COMMAND = 10'h000;
  localparam logic [9:0] REG_MAC_HIGH = 10'h001;
  localparam logic [9:0] REG_MAC_LOW = 10'h002;
  localparam logic [9:0] REG_ENTRY = 10'h003;
  localparam logic [9:0] REG_INDEX = 10'h004;
  localparam logic [9:0] REG_CONTROL = 10'h005;
  localparam logic [9:0] REG_AGE_PERIOD = 10'h006;
  localparam logic [9:0] REG_LEARN_FULL = 10'h007;

  // 150 s in units of 65,536 cycles of 12 ns
  localparam logic [19:0] AGE_PERIOD_RESET = 20'd190735;
  localparam logic [5:0] NO_STREAM = 6'd63;

  // crc-8, polynomial 0x1d, over {vlan, mac} from the top bit, initial value 0
  function automatic logic [7:0] serial_crc(input logic [51:0] key);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 51; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ key[i]) ? 8'h1d : 8'h00);
    end
    return crc;
  endfunction

  // key bits that feed one crc bit, so that each bit is a balanced xor tree
  function automatic logic [51:0] crc_mask(input int crc_bit);
    logic [7:0] crc;
    for (int k = 0; k < 52; k++) begin
      crc = serial_crc(52'd1 << k);
      crc_mask[k] = crc[crc_bit];
    end
  endfunction

  localparam logic [8*52-1:0] CRC_MASK = {
    crc_mask(7), crc_mask(6), crc_mask(5), crc_mask(4),
    crc_mask(3), crc_mask(2), crc_mask(1), crc_mask(0)
  };

  // both hashes are linear, so the address part and the vlan part meet in a
  // final xor after the vlan match
  function automatic logic [7:0] mac_hash0(input logic [47:0] mac);
    return mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0];
  endfunction

  function automatic logic [7:0] vlan_hash0(input logic [3:0] vlan);
    return {4'd0, vlan};
  endfunction

  function automatic logic [7:0] mac_hash1(input logic [47:0] mac);
    logic [7:0] hash;
    for (int b = 0; b < 8; b++) begin
      hash[b] = ^({4'd0, mac} & CRC_MASK[b*52 +: 52]);
    end
    return hash;
  endfunction

  function automatic logic [7:0] vlan_hash1(input logic [3:0] vlan);
    logic [7:0] hash;
    for (int b = 0; b < 8; b++) begin
      hash[b] = ^({vlan, 48'd0} & CRC_MASK[b*52 +: 52]);
    end
    return hash;
  endfunction

  // sequencer and host registers
  logic [3:0]  state;
  logic [2:0]  operation;
  logic [7:0]  job_set [2];
  logic        job_way;
  logic [5:0]  job_stream;
  logic        command_pending;
  logic        host_busy;
  logic [2:0]  host_operation;
  logic [1:0]  host_status;
  logic [47:0] host_mac;
  logic [3:0]  host_vlan;
  logic [5:0]  host_port_map;
  logic [5:0]  host_stream;
  logic        host_static;
  logic        host_valid;
  logic        host_age;
  logic [8:0]  host_index;
  logic        learn_enable;
  logic [19:0] age_period;
  logic [15:0] learn_full_count;
  logic        aging_pending;
  logic [15:0] age_prescale;
  logic [19:0] age_remaining;

  // entry flags
  logic [255:0] entry_valid [2];
  logic [255:0] entry_static [2];
  logic [255:0] entry_age [2];

  // lookup key, one register per pipeline cycle
  logic        key1_clk;
  logic        key2_clk;
  logic        key3_clk;
  logic [51:0] key1;
  logic [51:0] key2;
  logic [51:0] key3;

  // sram ports
  logic [7:0]  lookup_set [2];
  logic        job_read;
  logic        job_write;
  logic [7:0]  way_set [2];
  logic [1:0]  way_enable;
  logic [1:0]  way_write;
  logic        way_read;
  logic        lookup_access;
  logic        lookup_read;
  logic [63:0] write_entry;
  logic [31:0] read_low [2];
  logic [31:0] read_high [2];

  // access cycle and capture
  logic        read_pending;
  logic [7:0]  read_set [2];
  logic        capture_clk;
  logic [31:0] capture_low [2];
  logic [31:0] capture_high [2];
  logic [1:0]  capture_valid;
  logic [1:0]  capture_static;
  logic [1:0]  capture_age;

  // compare
  logic        job_start;
  logic        job_clk;
  logic [47:0] job_mac;
  logic [3:0]  job_vlan;
  logic [51:0] key;
  logic [63:0] way_entry [2];
  logic [1:0]  way_hit;
  logic        any_hit;
  logic        hit_way;
  logic [63:0] hit_entry;
  logic        hit_static;
  logic        any_free;
  logic        free_way;
  logic        any_dynamic;
  logic        dynamic_way;
  logic [5:0]  learn_map;
  logic        compare_write;
  logic        compare_way;
  logic        compare_refresh;
  logic        compare_delete;
  logic        compare_full;
  logic        finish;
  logic        learn_finish;

  // flag update
  logic        flag_pending;
  logic        flag_pending_delete;
  logic        flag_update;
  logic        flag_way;
  logic [7:0]  flag_set;
  logic        flag_valid;
  logic        flag_static;
  logic        flag_age;

  // register access
  logic        cfg_done;
  logic        access;
  logic [9:0]  register;
  logic        mapped;
  logic        host_locked;
  logic        command_legal;
  logic        write_refused;
  logic        host_write;
  logic [31:0] read_value;

  // lookup addresses
  assign lookup_set[0] = mac_hash0(lookup_mac) ^ vlan_hash0(lookup_vlan);
  assign lookup_set[1] = mac_hash1(lookup_mac) ^ vlan_hash1(lookup_vlan);

  // lookup key pipeline
  clock_gate u_key1_gate (
    .clk       (clk),
    .enable    (lookup_pop || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (key1_clk)
  );

  clock_gate u_key2_gate (
    .clk       (clk),
    .enable    (lookup_access || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (key2_clk)
  );

  // the last key register also takes the sequencer's key before its
  // compare, so that the compare has a single key; the two never meet
  // because each holds the srams in its own access cycle
  clock_gate u_key3_gate (
    .clk       (clk),
    .enable    (lookup_read || state == STATE_READ_WAIT || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (key3_clk)
  );

  always_ff @(posedge key1_clk or negedge rst_n) begin
    if (!rst_n) begin
      key1 <= '0;
    end else begin
      key1 <= {lookup_vlan, lookup_mac};
    end
  end

  always_ff @(posedge key2_clk or negedge rst_n) begin
    if (!rst_n) begin
      key2 <= '0;
    end else begin
      key2 <= key1;
    end
  end

  always_ff @(posedge key3_clk or negedge rst_n) begin
    if (!rst_n) begin
      key3 <= '0;
    end else begin
      key3 <= lookup_read ? key2 : {job_vlan, job_mac};
    end
  end

  // the sram inputs are flops, so an access is chosen a cycle ahead; the
  // pipeline lookup owns the srams in every cycle after a pop
  assign job_read = (state == STATE_READ) && !lookup_pop;
  assign job_write = (state == STATE_WRITE) && !lookup_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_set[0] <= '0;
      way_set[1] <= '0;
      way_enable <= '0;
      way_write <= '0;
      way_read <= 1'b0;
      lookup_access <= 1'b0;
      lookup_read <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        way_set[w] <= lookup_pop ? lookup_set[w] : job_set[w];
        way_enable[w] <= lookup_pop || job_read || (job_write && job_way == w[0]);
        way_write[w] <= job_write && job_way == w[0];
      end
      way_read <= lookup_pop || job_read;
      lookup_access <= lookup_pop;
      lookup_read <= lookup_access;
    end
  end

  // job key, held from the start of a command or learn
  assign job_start = state == STATE_IDLE && !aging_pending && (command_pending || (learn_valid && learn_enable && !learn_done));

  clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_start || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_mac <= '0;
      job_vlan <= '0;
    end else begin
      job_mac <= command_pending ? host_mac : learn_mac;
      job_vlan <= command_pending ? host_vlan : learn_vlan;
    end
  end
  assign learn_map = 6'd1 << learn_port;

  always_comb begin
    write_entry[47:0] = job_mac;
    write_entry[51:48] = job_vlan;
    write_entry[57:52] = (operation == OP_LEARN) ? learn_map : host_port_map;
    write_entry[63:58] = (operation == OP_LEARN) ? job_stream : host_stream;
  end

  // way 0 in fdb0 and fdb1, way 1 in fdb2 and fdb3
  sram_256x32 u_fdb0 (
    .clk    (clk),
    .enable (way_enable[0]),
    .write  (way_write[0]),
    .addr   (way_set[0]),
    .wdata  (write_entry[31:0]),
    .rdata  (read_low[0])
  );

  sram_256x32 u_fdb1 (
    .clk    (clk),
    .enable (way_enable[0]),
    .write  (way_write[0]),
    .addr   (way_set[0]),
    .wdata  (write_entry[63:32]),
    .rdata  (read_high[0])
  );

  sram_256x32 u_fdb2 (
    .clk    (clk),
    .enable (way_enable[1]),
    .write  (way_write[1]),
    .addr   (way_set[1]),
    .wdata  (write_entry[31:0]),
    .rdata  (read_low[1])
  );

  sram_256x32 u_fdb3 (
    .clk    (clk),
    .enable (way_enable[1]),
    .write  (way_write[1]),
    .addr   (way_set[1]),
    .wdata  (write_entry[63:32]),
    .rdata  (read_high[1])
  );

  // access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_set[0] <= '0;
      read_set[1] <= '0;
    end else begin
      read_pending <= way_read;
      read_set[0] <= way_set[0];
      read_set[1] <= way_set[1];
    end
  end

  // capture beside the srams
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  // flags are sampled in the access cycle, so they match the data read in
  // that cycle: entry writes change data and flags at the same edge
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        capture_low[w] <= '0;
        capture_high[w] <= '0;
      end
      capture_valid <= '0;
      capture_static <= '0;
      capture_age <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        capture_low[w] <= read_low[w];
        capture_high[w] <= read_high[w];
        capture_valid[w] <= entry_valid[w][read_set[w]];
        capture_static[w] <= entry_static[w][read_set[w]];
        capture_age[w] <= entry_age[w][read_set[w]];
      end
    end
  end

  // way compare, shared by the pipeline and the sequencer
  assign key = key3;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_entry[w] = {capture_high[w], capture_low[w]};
      way_hit[w] = capture_valid[w] && way_entry[w][51:0] == key;
    end
  end

  assign any_hit = way_hit[0] || way_hit[1];
  assign hit_way = !way_hit[0];
  assign hit_entry = way_hit[0] ? way_entry[0] : way_entry[1];
  assign hit_static = way_hit[0] ? capture_static[0] : capture_static[1];

  assign lookup_hit = any_hit;
  assign lookup_static = hit_static;
  assign lookup_way = hit_way;
  assign lookup_port_map = hit_entry[57:52];
  assign lookup_stream = hit_entry[63:58];
  assign way_stream = {capture_high[1][31:26], capture_high[0][31:26]};

  // job decision on the captured set
  assign any_free = !capture_valid[0] || !capture_valid[1];
  assign free_way = capture_valid[0];
  assign any_dynamic = !capture_static[0] || !capture_static[1];
  assign dynamic_way = capture_static[0];

  always_comb begin
    compare_write = 1'b0;
    compare_way = 1'b0;
    compare_refresh = 1'b0;
    compare_delete = 1'b0;
    compare_full = 1'b0;
    case (operation)
      OP_LEARN: begin
        if (any_hit) begin
          if (!hit_static && hit_entry[57:52] != learn_map) begin
            compare_write = 1'b1;
            compare_way = hit_way;
          end else if (!hit_static) begin
            compare_refresh = 1'b1;
          end
        end else if (any_free) begin
          compare_write = 1'b1;
          compare_way = free_way;
        end else begin
          compare_full = 1'b1;
        end
      end
      OP_WRITE: begin
        if (any_hit) begin
          compare_write = 1'b1;
          compare_way = hit_way;
        end else if (any_free) begin
          compare_write = 1'b1;
          compare_way = free_way;
        end else if (host_static && any_dynamic) begin
          compare_write = 1'b1;
          compare_way = dynamic_way;
        end else begin
          compare_full = 1'b1;
        end
      end
      OP_DELETE: begin
        compare_delete = any_hit;
      end
      default: begin
      end
    endcase
  end

  assign finish = (state == STATE_COMPARE && !compare_write) || state == STATE_WRITE_WAIT;

  // learn_done is a flop, so the learn that it ends is still asked for in
  // its cycle and must not start again; a disabled learn is answered at once
  assign learn_finish = (operation == OP_LEARN && finish)
                     || (state == STATE_IDLE && !aging_pending && !command_pending && learn_valid && !learn_enable && !learn_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_done <= 1'b0;
    end else begin
      learn_done <= learn_finish;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      operation <= OP_LEARN;
      job_set[0] <= '0;
      job_set[1] <= '0;
      job_way <= 1'b0;
      job_stream <= NO_STREAM;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (aging_pending) begin
            state <= STATE_AGE;
          end else if (command_pending) begin
            operation <= host_operation;
            state <= STATE_HASH;
          end else if (learn_valid && learn_enable && !learn_done) begin
            operation <= OP_LEARN;
            state <= STATE_HASH;
          end
        end
        STATE_HASH: begin
          if (operation == OP_READ_INDEX) begin
            job_set[0] <= host_index[7:0];
            job_set[1] <= host_index[7:0];
          end else begin
            job_set[0] <= mac_hash0(job_mac) ^ vlan_hash0(job_vlan);
            job_set[1] <= mac_hash1(job_mac) ^ vlan_hash1(job_vlan);
          end
          state <= STATE_READ;
        end
        STATE_READ: begin
          if (job_read) begin
            state <= STATE_READ_ACCESS;
          end
        end
        STATE_READ_ACCESS: begin
          state <= STATE_READ_WAIT;
        end
        STATE_READ_WAIT: begin
          state <= STATE_COMPARE;
        end
        STATE_COMPARE: begin
          job_way <= compare_way;
          job_stream <= any_hit ? hit_entry[63:58] : NO_STREAM;
          state <= compare_write ? STATE_WRITE : STATE_IDLE;
        end
        STATE_WRITE: begin
          if (job_write) begin
            state <= STATE_WRITE_ACCESS;
          end
        end
        STATE_WRITE_ACCESS: begin
          state <= STATE_WRITE_WAIT;
        end
        STATE_WRITE_WAIT: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // flag update
  // a refresh or delete changes flags only, so it is applied a cycle after
  // the compare, before the next job can read; the place of a written entry
  // is registered in its sram write cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
      flag_way <= 1'b0;
      flag_set <= '0;
      flag_pending_delete <= 1'b0;
    end else begin
      flag_pending <= state == STATE_COMPARE && (compare_refresh || compare_delete);
      flag_way <= (state == STATE_COMPARE) ? hit_way : job_way;
      flag_set <= (state == STATE_COMPARE) ? job_set[hit_way] : job_set[job_way];
      flag_pending_delete <= compare_delete;
    end
  end

  assign flag_update = flag_pending || state == STATE_WRITE_WAIT;
  assign flag_valid = !(flag_pending && flag_pending_delete);
  assign flag_static = !flag_pending && operation != OP_LEARN && host_static;
  assign flag_age = !(flag_pending && flag_pending_delete);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        entry_valid[w] <= '0;
        entry_static[w] <= '0;
        entry_age[w] <= '0;
      end
    end else if (state == STATE_AGE) begin
      for (int w = 0; w < 2; w++) begin
        entry_valid[w] <= entry_valid[w] & (entry_static[w] | entry_age[w]);
        entry_age[w] <= '0;
      end
    end else if (flag_update) begin
      entry_valid[flag_way][flag_set] <= flag_valid;
      entry_static[flag_way][flag_set] <= flag_static;
      entry_age[flag_way][flag_set] <= flag_age;
    end
  end

  // aging period, counted down in units of 65,536 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_prescale <= '0;
      age_remaining <= AGE_PERIOD_RESET;
      aging_pending <= 1'b0;
    end else begin
      if (state == STATE_AGE) begin
        aging_pending <= 1'b0;
      end
      if (host_write && register == REG_AGE_PERIOD) begin
        age_prescale <= '0;
        age_remaining <= cfg_wdata[19:0];
      end else begin
        age_prescale <= age_prescale + 16'd1;
        if (age_prescale == 16'hffff && age_period != '0) begin
          if (age_remaining <= 20'd1) begin
            age_remaining <= age_period;
            aging_pending <= 1'b1;
          end else begin
            age_remaining <= age_remaining - 20'd1;
          end
        end
      end
    end
  end

  // register access
  assign access = cfg_req && !cfg_ack && !cfg_done;
  assign register = cfg_addr[11:2];
  assign mapped = register <= REG_LEARN_FULL;
  assign host_locked = register <= REG_INDEX && host_busy;
  assign command_legal = cfg_wdata[2:0] >= OP_WRITE && cfg_wdata[2:0] <= OP_DELETE;
  assign write_refused = cfg_write && (host_locked || (register == REG_COMMAND && !command_legal));
  assign host_write = access && cfg_write && mapped && !write_refused;

  always_comb begin
    read_value = '0;
    case (register)
      REG_COMMAND: begin
        read_value[2:0] = host_operation;
        read_value[17:16] = host_status;
        read_value[31] = host_busy;
      end
      REG_MAC_HIGH: read_value[15:0] = host_mac[47:32];
      REG_MAC_LOW: read_value = host_mac[31:0];
      REG_ENTRY: begin
        read_value[3:0] = host_vlan;
        read_value[13:8] = host_port_map;
        read_value[21:16] = host_stream;
        read_value[24] = host_static;
        read_value[25] = host_age;
        read_value[31] = host_valid;
      end
      REG_INDEX: read_value[8:0] = host_index;
      REG_CONTROL: read_value[0] = learn_enable;
      REG_AGE_PERIOD: read_value[19:0] = age_period;
      REG_LEARN_FULL: read_value[15:0] = learn_full_count;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      cfg_done <= 1'b0;
    end else begin
      cfg_ack <= access;
      cfg_err <= access && (!mapped || write_refused);
      cfg_rdata <= (access && !cfg_write && mapped) ? read_value : '0;
      cfg_done <= cfg_req && (cfg_done || cfg_ack);
    end
  end

  // host registers, written by the host while idle and by its own command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      host_busy <= 1'b0;
      host_operation <= '0;
      host_status <= STATUS_OK;
      host_mac <= '0;
      host_vlan <= '0;
      host_port_map <= '0;
      host_stream <= NO_STREAM;
      host_static <= 1'b0;
      host_valid <= 1'b0;
      host_age <= 1'b0;
      host_index <= '0;
      learn_enable <= 1'b1;
      age_period <= AGE_PERIOD_RESET;
      learn_full_count <= '0;
    end else begin
      if (state == STATE_IDLE && !aging_pending && command_pending) begin
        command_pending <= 1'b0;
      end

      if (state == STATE_COMPARE && operation != OP_LEARN) begin
        case (operation)
          OP_WRITE: begin
            if (compare_full) begin
              host_status <= STATUS_FULL;
            end
          end
          OP_READ_KEY: begin
            host_status <= any_hit ? STATUS_OK : STATUS_NOT_FOUND;
            host_valid <= any_hit;
            if (any_hit) begin
              host_port_map <= hit_entry[57:52];
              host_stream <= hit_entry[63:58];
              host_static <= hit_static;
              host_age <= hit_way ? capture_age[1] : capture_age[0];
              host_index <= {hit_way, job_set[hit_way]};
            end
          end
          OP_READ_INDEX: begin
            host_status <= STATUS_OK;
            host_mac <= way_entry[host_index[8]][47:0];
            host_vlan <= way_entry[host_index[8]][51:48];
            host_port_map <= way_entry[host_index[8]][57:52];
            host_stream <= way_entry[host_index[8]][63:58];
            host_valid <= capture_valid[host_index[8]];
            host_static <= capture_static[host_index[8]];
            host_age <= capture_age[host_index[8]];
          end
          OP_DELETE: begin
            host_status <= any_hit ? STATUS_OK : STATUS_NOT_FOUND;
            host_valid <= 1'b0;
            if (any_hit) begin
              host_index <= {hit_way, job_set[hit_way]};
            end
          end
          default: begin
          end
        endcase
      end

      if (state == STATE_WRITE_WAIT && operation != OP_LEARN) begin
        host_status <= STATUS_OK;
        host_valid <= 1'b1;
        host_age <= 1'b1;
        host_index <= {job_way, job_set[job_way]};
      end

      if (finish && operation != OP_LEARN) begin
        host_busy <= 1'b0;
      end

      if (state == STATE_COMPARE && operation == OP_LEARN && compare_full && learn_full_count != 16'hffff) begin
        learn_full_count <= learn_full_count + 16'd1;
      end

      // a host write wins over a learn count in the same cycle
      if (host_write) begin
        case (register)
          REG_COMMAND: begin
            host_operation <= cfg_wdata[2:0];
            command_pending <= 1'b1;
            host_busy <= 1'b1;
          end
          REG_MAC_HIGH: host_mac[47:32] <= cfg_wdata[15:0];
          REG_MAC_LOW: host_mac[31:0] <= cfg_wdata;
          REG_ENTRY: begin
            host_vlan <= cfg_wdata[3:0];
            host_port_map <= cfg_wdata[13:8];
            host_stream <= cfg_wdata[21:16];
            host_static <= cfg_wdata[24];
          end
          REG_INDEX: host_index <= cfg_wdata[8:0];
          REG_CONTROL: learn_enable <= cfg_wdata[0];
          REG_AGE_PERIOD: age_period <= cfg_wdata[19:0];
          REG_LEARN_FULL: learn_full_count <= cfg_wdata[15:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
