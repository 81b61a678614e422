module galeras_tsw #(
  parameter int NUM_STREAMS = 16
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  // mii ports
  input  logic         mii0_rx_clk,
  input  logic         mii0_rx_rst_n,
  input  logic [3:0]   mii0_rxd,
  input  logic         mii0_rx_dv,
  input  logic         mii0_rx_er,
  input  logic         mii0_tx_clk,
  input  logic         mii0_tx_rst_n,
  output logic [3:0]   mii0_txd,
  output logic         mii0_tx_en,
  input  logic         mii1_rx_clk,
  input  logic         mii1_rx_rst_n,
  input  logic [3:0]   mii1_rxd,
  input  logic         mii1_rx_dv,
  input  logic         mii1_rx_er,
  input  logic         mii1_tx_clk,
  input  logic         mii1_tx_rst_n,
  output logic [3:0]   mii1_txd,
  output logic         mii1_tx_en,
  input  logic         mii2_rx_clk,
  input  logic         mii2_rx_rst_n,
  input  logic [3:0]   mii2_rxd,
  input  logic         mii2_rx_dv,
  input  logic         mii2_rx_er,
  input  logic         mii2_tx_clk,
  input  logic         mii2_tx_rst_n,
  output logic [3:0]   mii2_txd,
  output logic         mii2_tx_en,
  input  logic         mii3_rx_clk,
  input  logic         mii3_rx_rst_n,
  input  logic [3:0]   mii3_rxd,
  input  logic         mii3_rx_dv,
  input  logic         mii3_rx_er,
  input  logic         mii3_tx_clk,
  input  logic         mii3_tx_rst_n,
  output logic [3:0]   mii3_txd,
  output logic         mii3_tx_en,
  input  logic         mii4_rx_clk,
  input  logic         mii4_rx_rst_n,
  input  logic [3:0]   mii4_rxd,
  input  logic         mii4_rx_dv,
  input  logic         mii4_rx_er,
  input  logic         mii4_tx_clk,
  input  logic         mii4_tx_rst_n,
  output logic [3:0]   mii4_txd,
  output logic         mii4_tx_en,
  input  logic         mii5_rx_clk,
  input  logic         mii5_rx_rst_n,
  input  logic [3:0]   mii5_rxd,
  input  logic         mii5_rx_dv,
  input  logic         mii5_rx_er,
  input  logic         mii5_tx_clk,
  input  logic         mii5_tx_rst_n,
  output logic [3:0]   mii5_txd,
  output logic         mii5_tx_en,
  // register port and clock stop
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,
  input  logic         core_stop_req,
  output logic         core_stop_ack,
  // pass-through bus
  input  logic [127:0] pt_wr_in,
  output logic [127:0] pt_wr_out,
  input  logic [127:0] pt_rd_in,
  output logic [127:0] pt_rd_out
);

  localparam int PORTS = 6;

  // port pins as vectors
  logic [PORTS-1:0]   rx_clk_pin;
  logic [PORTS-1:0]   rx_rst_pin_n;
  logic [4*PORTS-1:0] rxd_pin;
  logic [PORTS-1:0]   rx_dv_pin;
  logic [PORTS-1:0]   rx_er_pin;
  logic [PORTS-1:0]   tx_clk_pin;
  logic [PORTS-1:0]   tx_rst_pin_n;
  logic [4*PORTS-1:0] txd_out;
  logic [PORTS-1:0]   tx_en_out;

  assign rx_clk_pin[0] = mii0_rx_clk;
  assign rx_rst_pin_n[0] = mii0_rx_rst_n;
  assign rxd_pin[3:0] = mii0_rxd;
  assign rx_dv_pin[0] = mii0_rx_dv;
  assign rx_er_pin[0] = mii0_rx_er;
  assign tx_clk_pin[0] = mii0_tx_clk;
  assign tx_rst_pin_n[0] = mii0_tx_rst_n;
  assign mii0_txd = txd_out[3:0];
  assign mii0_tx_en = tx_en_out[0];

  assign rx_clk_pin[1] = mii1_rx_clk;
  assign rx_rst_pin_n[1] = mii1_rx_rst_n;
  assign rxd_pin[7:4] = mii1_rxd;
  assign rx_dv_pin[1] = mii1_rx_dv;
  assign rx_er_pin[1] = mii1_rx_er;
  assign tx_clk_pin[1] = mii1_tx_clk;
  assign tx_rst_pin_n[1] = mii1_tx_rst_n;
  assign mii1_txd = txd_out[7:4];
  assign mii1_tx_en = tx_en_out[1];

  assign rx_clk_pin[2] = mii2_rx_clk;
  assign rx_rst_pin_n[2] = mii2_rx_rst_n;
  assign rxd_pin[11:8] = mii2_rxd;
  assign rx_dv_pin[2] = mii2_rx_dv;
  assign rx_er_pin[2] = mii2_rx_er;
  assign tx_clk_pin[2] = mii2_tx_clk;
  assign tx_rst_pin_n[2] = mii2_tx_rst_n;
  assign mii2_txd = txd_out[11:8];
  assign mii2_tx_en = tx_en_out[2];

  assign rx_clk_pin[3] = mii3_rx_clk;
  assign rx_rst_pin_n[3] = mii3_rx_rst_n;
  assign rxd_pin[15:12] = mii3_rxd;
  assign rx_dv_pin[3] = mii3_rx_dv;
  assign rx_er_pin[3] = mii3_rx_er;
  assign tx_clk_pin[3] = mii3_tx_clk;
  assign tx_rst_pin_n[3] = mii3_tx_rst_n;
  assign mii3_txd = txd_out[15:12];
  assign mii3_tx_en = tx_en_out[3];

  assign rx_clk_pin[4] = mii4_rx_clk;
  assign rx_rst_pin_n[4] = mii4_rx_rst_n;
  assign rxd_pin[19:16] = mii4_rxd;
  assign rx_dv_pin[4] = mii4_rx_dv;
  assign rx_er_pin[4] = mii4_rx_er;
  assign tx_clk_pin[4] = mii4_tx_clk;
  assign tx_rst_pin_n[4] = mii4_tx_rst_n;
  assign mii4_txd = txd_out[19:16];
  assign mii4_tx_en = tx_en_out[4];

  assign rx_clk_pin[5] = mii5_rx_clk;
  assign rx_rst_pin_n[5] = mii5_rx_rst_n;
  assign rxd_pin[23:20] = mii5_rxd;
  assign rx_dv_pin[5] = mii5_rx_dv;
  assign rx_er_pin[5] = mii5_rx_er;
  assign tx_clk_pin[5] = mii5_tx_clk;
  assign tx_rst_pin_n[5] = mii5_tx_rst_n;
  assign mii5_txd = txd_out[23:20];
  assign mii5_tx_en = tx_en_out[5];

  // clock roots
  logic                core_clk_root;
  logic                host_clk_root;
  logic [PORTS-1:0]    rx_clk_root;
  logic [PORTS-1:0]    tx_clk_root;

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux u_host_clk_mux (
    .clk_func  (host_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (host_clk_root)
  );

  // core and host resets
  logic core_rst_sync_n;
  logic host_rst_sync_n;
  logic core_rst_host_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk_root),
    .arst_n    (host_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_rst_sync_n)
  );

  // core reset as seen by the register port
  reset_sync u_core_reset_host_sync (
    .clk       (host_clk_root),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_host_n)
  );

  // registered core reset stage of each core unit
  logic header_stage_rst_n;
  logic queue_manager_rst_n;
  logic tx_select_rst_n;
  logic csr_rst_n;
  logic clock_stop_rst_n;

  reset_stage u_header_stage_reset (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_sync_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (header_stage_rst_n)
  );

  reset_stage u_queue_manager_reset (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_sync_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (queue_manager_rst_n)
  );

  reset_stage u_tx_select_reset (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_sync_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (tx_select_rst_n)
  );

  reset_stage u_csr_reset (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_sync_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (csr_rst_n)
  );

  reset_stage u_clock_stop_reset (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_sync_n),
    .ready     (1'b1),
    .test_mode (test_mode),
    .rst_pin_n (core_rst_n),
    .rst_n     (clock_stop_rst_n)
  );

  // port slices: clocks, resets, mii and both fifos
  logic [PORTS-1:0]    rx_rst_n;
  logic [PORTS-1:0]    rx_core_rst_n;
  logic [PORTS-1:0]    rx_core_reset_done;
  logic [PORTS-1:0]    rx_fifo_pin_rst_n;
  logic [PORTS-1:0]    rx_fifo_wr_ready;
  logic [PORTS-1:0]    rx_fifo_wr_rst_n;
  logic [PORTS-1:0]    rx_fifo_rd_ready;
  logic [PORTS-1:0]    rx_fifo_rd_rst_n;
  logic [PORTS-1:0]    rx_port_rst_n;
  logic [PORTS-1:0]    rx_port_reset_done;
  logic [PORTS-1:0]    rx_port_unit_rst_n;
  logic [PORTS-1:0]    rx_monitor_rst_n;
  logic [PORTS-1:0]    tx_rst_n;
  logic [PORTS-1:0]    tx_core_rst_n;
  logic [PORTS-1:0]    tx_core_reset_done;
  logic [PORTS-1:0]    tx_fifo_pin_rst_n;
  logic [PORTS-1:0]    tx_fifo_rd_ready;
  logic [PORTS-1:0]    tx_fifo_rd_rst_n;
  logic [PORTS-1:0]    tx_fifo_wr_ready;
  logic [PORTS-1:0]    tx_fifo_wr_rst_n;
  logic [PORTS-1:0]    tx_port_rst_n;
  logic [PORTS-1:0]    tx_port_reset_done;
  logic [PORTS-1:0]    tx_port_unit_rst_n;
  logic [PORTS-1:0]    tx_monitor_rst_n;

  logic [PORTS-1:0]    rxf_write;
  logic [37*PORTS-1:0] rxf_wdata;
  logic [4*PORTS-1:0]  rxf_free;
  logic [PORTS-1:0]    rxf_read;
  logic [PORTS-1:0]    rxf_valid;
  logic [37*PORTS-1:0] rxf_rdata;
  logic [PORTS-1:0]    rx_alive_toggle;

  logic [PORTS-1:0]    txf_write;
  logic [37*PORTS-1:0] txf_wdata;
  logic [4*PORTS-1:0]  txf_free;
  logic [PORTS-1:0]    txf_read;
  logic [PORTS-1:0]    txf_valid;
  logic [37*PORTS-1:0] txf_rdata;
  logic [PORTS-1:0]    tx_alive_toggle;
  logic [PORTS-1:0]    tx_abort;
  logic [PORTS-1:0]    tx_abort_ack;

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    clock_mux u_rx_clk_mux (
      .clk_func  (rx_clk_pin[p]),
      .clk_test  (test_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clk_root[p])
    );

    clock_mux u_tx_clk_mux (
      .clk_func  (tx_clk_pin[p]),
      .clk_test  (test_clk),
      .test_mode (test_mode),
      .clk_out   (tx_clk_root[p])
    );

    // receive side resets
    reset_sync u_rx_reset_sync (
      .clk       (rx_clk_root[p]),
      .arst_n    (rx_rst_pin_n[p]),
      .test_mode (test_mode),
      .rst_n     (rx_rst_n[p])
    );

    reset_sync u_rx_fifo_wr_reset_sync (
      .clk       (rx_clk_root[p]),
      .arst_n    (rx_rst_pin_n[p]),
      .test_mode (test_mode),
      .rst_n     (rx_fifo_pin_rst_n[p])
    );

    // core reset on the receive clock
    // mii_rx reads the free count of the write side, so a core reset clears
    // that side only at a receive clock edge
    reset_sync #(.SYNC_ASSERTION(1'b1), .REPORT(1'b1)) u_rx_core_reset_sync (
      .clk       (rx_clk_root[p]),
      .arst_n    (core_rst_n),
      .test_mode (test_mode),
      .rst_n     (rx_core_rst_n[p]),
      .completed (rx_core_reset_done[p])
    );

    reset_sync #(.SYNC_ASSERTION(1'b1), .REPORT(1'b1)) u_rx_port_reset_sync (
      .clk       (core_clk_root),
      .arst_n    (rx_rst_pin_n[p]),
      .test_mode (test_mode),
      .rst_n     (rx_port_rst_n[p]),
      .completed (rx_port_reset_done[p])
    );

    // The write side leaves a port reset only after the core side has been
    // cleared by it, which may wait for a stopped core clock.
    sync_2ff u_rx_fifo_wr_ready_sync (
      .clk   (rx_clk_root[p]),
      .rst_n (rx_fifo_pin_rst_n[p]),
      .d     (rx_port_reset_done[p]),
      .q     (rx_fifo_wr_ready[p])
    );

    reset_stage u_rx_fifo_wr_reset (
      .clk       (rx_clk_root[p]),
      .rst_in_n  (rx_fifo_pin_rst_n[p] & rx_core_rst_n[p]),
      .ready     (rx_fifo_wr_ready[p]),
      .test_mode (test_mode),
      .rst_pin_n (rx_rst_pin_n[p] & core_rst_n),
      .rst_n     (rx_fifo_wr_rst_n[p])
    );

    // The core side leaves a core reset only after the write side has been
    // cleared by it, which may wait for a stopped receive clock.
    sync_2ff u_rx_fifo_ready_sync (
      .clk   (core_clk_root),
      .rst_n (core_rst_sync_n),
      .d     (rx_core_reset_done[p]),
      .q     (rx_fifo_rd_ready[p])
    );

    reset_stage u_rx_fifo_rd_reset (
      .clk       (core_clk_root),
      .rst_in_n  (core_rst_sync_n & rx_port_rst_n[p]),
      .ready     (rx_fifo_rd_ready[p]),
      .test_mode (test_mode),
      .rst_pin_n (core_rst_n & rx_rst_pin_n[p]),
      .rst_n     (rx_fifo_rd_rst_n[p])
    );

    reset_stage u_rx_port_reset (
      .clk       (core_clk_root),
      .rst_in_n  (core_rst_sync_n),
      .ready     (1'b1),
      .test_mode (test_mode),
      .rst_pin_n (core_rst_n),
      .rst_n     (rx_port_unit_rst_n[p])
    );

    // The clock detector is also held in the core's view of the port reset,
    // which clears the alive flop without a clock edge.
    reset_stage u_rx_monitor_reset (
      .clk       (core_clk_root),
      .rst_in_n  (core_rst_sync_n & rx_port_rst_n[p]),
      .ready     (1'b1),
      .test_mode (test_mode),
      .rst_pin_n (core_rst_n & rx_rst_pin_n[p]),
      .rst_n     (rx_monitor_rst_n[p])
    );

    // transmit side resets
    reset_sync u_tx_reset_sync (
      .clk       (tx_clk_root[p]),
      .arst_n    (tx_rst_pin_n[p]),
      .test_mode (test_mode),
      .rst_n     (tx_rst_n[p])
    );

    reset_sync u_tx_fifo_rd_reset_sync (
      .clk       (tx_clk_root[p]),
      .arst_n    (tx_rst_pin_n[p]),
      .test_mode (test_mode),
      .rst_n     (tx_fifo_pin_rst_n[p])
    );

    // core reset on the transmit clock
    // mii_tx reads the head entry of the read side, so a core reset clears
    // that side only at a transmit clock edge
    reset_sync #(.SYNC_ASSERTION(1'b1), .REPORT(1'b1)) u_tx_core_reset_sync (
      .clk       (tx_clk_root[p]),
      .arst_n    (core_rst_n),
      .test_mode (test_mode),
      .rst_n     (tx_core_rst_n[p]),
      .completed (tx_core_reset_done[p])
    );

    reset_sync #(.SYNC_ASSERTION(1'b1), .REPORT(1'b1)) u_tx_port_reset_sync (
      .clk       (core_clk_root),
      .arst_n    (tx_rst_pin_n[p]),
      .test_mode (test_mode),
      .rst_n     (tx_port_rst_n[p]),
      .completed (tx_port_reset_done[p])
    );

    // The read side leaves a port reset only after the core side has been
    // cleared by it, which may wait for a stopped core clock.
    sync_2ff u_tx_fifo_rd_ready_sync (
      .clk   (tx_clk_root[p]),
      .rst_n (tx_fifo_pin_rst_n[p]),
      .d     (tx_port_reset_done[p]),
      .q     (tx_fifo_rd_ready[p])
    );

    reset_stage u_tx_fifo_rd_reset (
      .clk       (tx_clk_root[p]),
      .rst_in_n  (tx_fifo_pin_rst_n[p] & tx_core_rst_n[p]),
      .ready     (tx_fifo_rd_ready[p]),
      .test_mode (test_mode),
      .rst_pin_n (tx_rst_pin_n[p] & core_rst_n),
      .rst_n     (tx_fifo_rd_rst_n[p])
    );

    sync_2ff u_tx_fifo_ready_sync (
      .clk   (core_clk_root),
      .rst_n (core_rst_sync_n),
      .d     (tx_core_reset_done[p]),
      .q     (tx_fifo_wr_ready[p])
    );

    reset_stage u_tx_fifo_wr_reset (
      .clk       (core_clk_root),
      .rst_in_n  (core_rst_sync_n & tx_port_rst_n[p]),
      .ready     (tx_fifo_wr_ready[p]),
      .test_mode (test_mode),
      .rst_pin_n (core_rst_n & tx_rst_pin_n[p]),
      .rst_n     (tx_fifo_wr_rst_n[p])
    );

    reset_stage u_tx_port_reset (
      .clk       (core_clk_root),
      .rst_in_n  (core_rst_sync_n),
      .ready     (1'b1),
      .test_mode (test_mode),
      .rst_pin_n (core_rst_n),
      .rst_n     (tx_port_unit_rst_n[p])
    );

    // The clock detector is also held in the core's view of the port reset,
    // which clears the alive flop without a clock edge.
    reset_stage u_tx_monitor_reset (
      .clk       (core_clk_root),
      .rst_in_n  (core_rst_sync_n & tx_port_rst_n[p]),
      .ready     (1'b1),
      .test_mode (test_mode),
      .rst_pin_n (core_rst_n & tx_rst_pin_n[p]),
      .rst_n     (tx_monitor_rst_n[p])
    );

    // receive
    mii_rx u_mii_rx (
      .clk          (rx_clk_root[p]),
      .rst_n        (rx_rst_n[p]),
      .scan_en      (scan_en),
      .rxd          (rxd_pin[4*p +: 4]),
      .rx_dv        (rx_dv_pin[p]),
      .rx_er        (rx_er_pin[p]),
      .fifo_write   (rxf_write[p]),
      .fifo_wdata   (rxf_wdata[37*p +: 37]),
      .fifo_free    (rxf_free[4*p +: 4]),
      .alive_toggle (rx_alive_toggle[p])
    );

    async_fifo #(.WIDTH(37)) u_rx_fifo (
      .wr_clk   (rx_clk_root[p]),
      .wr_rst_n (rx_fifo_wr_rst_n[p]),
      .scan_en  (scan_en),
      .write    (rxf_write[p]),
      .wdata    (rxf_wdata[37*p +: 37]),
      .wr_free  (rxf_free[4*p +: 4]),
      .rd_clk   (core_clk_root),
      .rd_rst_n (rx_fifo_rd_rst_n[p]),
      .read     (rxf_read[p]),
      .rd_valid (rxf_valid[p]),
      .rdata    (rxf_rdata[37*p +: 37])
    );

    // transmit
    async_fifo #(.WIDTH(37)) u_tx_fifo (
      .wr_clk   (core_clk_root),
      .wr_rst_n (tx_fifo_wr_rst_n[p]),
      .scan_en  (scan_en),
      .write    (txf_write[p]),
      .wdata    (txf_wdata[37*p +: 37]),
      .wr_free  (txf_free[4*p +: 4]),
      .rd_clk   (tx_clk_root[p]),
      .rd_rst_n (tx_fifo_rd_rst_n[p]),
      .read     (txf_read[p]),
      .rd_valid (txf_valid[p]),
      .rdata    (txf_rdata[37*p +: 37])
    );

    mii_tx u_mii_tx (
      .clk          (tx_clk_root[p]),
      .rst_n        (tx_rst_n[p]),
      .scan_en      (scan_en),
      .txd          (txd_out[4*p +: 4]),
      .tx_en        (tx_en_out[p]),
      .fifo_read    (txf_read[p]),
      .fifo_valid   (txf_valid[p]),
      .fifo_rdata   (txf_rdata[37*p +: 37]),
      .abort        (tx_abort[p]),
      .abort_ack    (tx_abort_ack[p]),
      .alive_toggle (tx_alive_toggle[p])
    );

  end

  // register port, crossing and clock stop
  logic        stop_req_pass;
  logic        stop_core;
  logic        core_idle;
  logic        hc_req;
  logic        hc_write;
  logic [15:0] hc_addr;
  logic [31:0] hc_wdata;
  logic        ch_ack;
  logic        ch_err;
  logic [31:0] ch_rdata;

  reg_port u_reg_port (
    .clk           (host_clk_root),
    .rst_n         (host_rst_sync_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .core_stop_req (core_stop_req),
    .core_stop_ack (core_stop_ack),
    .stop_req_pass (stop_req_pass),
    .core_rst_n    (core_rst_host_n),
    .hc_req        (hc_req),
    .hc_write      (hc_write),
    .hc_addr       (hc_addr),
    .hc_wdata      (hc_wdata),
    .ch_ack        (ch_ack),
    .ch_err        (ch_err),
    .ch_rdata      (ch_rdata)
  );

  clock_stop u_clock_stop (
    .host_clk      (host_clk_root),
    .host_rst_n    (host_rst_sync_n),
    .core_clk      (core_clk_root),
    .core_rst_n    (clock_stop_rst_n),
    .stop_req      (stop_req_pass),
    .core_stop_ack (core_stop_ack),
    .stop_core     (stop_core),
    .core_idle     (core_idle)
  );

  // configuration bus
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_req_hs;
  logic        cfg_req_qm;
  logic        cfg_req_ts;
  logic        cfg_ack_hs;
  logic        cfg_ack_qm;
  logic        cfg_ack_ts;
  logic        cfg_err_hs;
  logic        cfg_err_qm;
  logic        cfg_err_ts;
  logic [31:0] cfg_rdata_hs;
  logic [31:0] cfg_rdata_qm;
  logic [31:0] cfg_rdata_ts;

  // events and status
  logic [PORTS-1:0] ev_rx_good;
  logic [PORTS-1:0] ev_rx_bad;
  logic [PORTS-1:0] ev_tx_frame;
  logic [PORTS-1:0] ev_tx_abort;
  logic [PORTS-1:0] ev_drop_filter;
  logic [PORTS-1:0] ev_drop_buffer;
  logic [PORTS-1:0] rx_up;
  logic [PORTS-1:0] tx_up;
  logic [PORTS-1:0] rx_idle;
  logic [PORTS-1:0] tx_idle;

  csr u_csr (
    .clk            (core_clk_root),
    .rst_n          (csr_rst_n),
    .scan_en        (scan_en),
    .hc_req         (hc_req),
    .hc_write       (hc_write),
    .hc_addr        (hc_addr),
    .hc_wdata       (hc_wdata),
    .ch_ack         (ch_ack),
    .ch_err         (ch_err),
    .ch_rdata       (ch_rdata),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_req_hs     (cfg_req_hs),
    .cfg_req_qm     (cfg_req_qm),
    .cfg_req_ts     (cfg_req_ts),
    .cfg_ack_hs     (cfg_ack_hs),
    .cfg_ack_qm     (cfg_ack_qm),
    .cfg_ack_ts     (cfg_ack_ts),
    .cfg_err_hs     (cfg_err_hs),
    .cfg_err_qm     (cfg_err_qm),
    .cfg_err_ts     (cfg_err_ts),
    .cfg_rdata_hs   (cfg_rdata_hs),
    .cfg_rdata_qm   (cfg_rdata_qm),
    .cfg_rdata_ts   (cfg_rdata_ts),
    .ev_rx_good     (ev_rx_good),
    .ev_rx_bad      (ev_rx_bad),
    .ev_tx_frame    (ev_tx_frame),
    .ev_tx_abort    (ev_tx_abort),
    .ev_drop_filter (ev_drop_filter),
    .ev_drop_buffer (ev_drop_buffer),
    .rx_up          (rx_up),
    .tx_up          (tx_up)
  );

  // forwarding decision
  logic [PORTS-1:0]    hdr_valid;
  logic [48*PORTS-1:0] hdr_da;
  logic [48*PORTS-1:0] hdr_sa;
  logic [32*PORTS-1:0] hdr_tag;
  logic [PORTS-1:0]    hdr_pop;
  logic [PORTS-1:0]    end_valid;
  logic [PORTS-1:0]    end_good;
  logic [11*PORTS-1:0] end_bytes;
  logic                dec_valid;
  logic [2:0]          dec_port;
  logic [PORTS-1:0]    dec_egress;
  logic [2:0]          dec_class;
  logic                dec_cut;
  logic [10:0]         dec_max_sdu;

  header_stage #(.NUM_STREAMS(NUM_STREAMS)) u_header_stage (
    .clk            (core_clk_root),
    .rst_n          (header_stage_rst_n),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_da         (hdr_da),
    .hdr_sa         (hdr_sa),
    .hdr_tag        (hdr_tag),
    .hdr_pop        (hdr_pop),
    .end_valid      (end_valid),
    .end_good       (end_good),
    .end_bytes      (end_bytes),
    .dec_valid      (dec_valid),
    .dec_port       (dec_port),
    .dec_egress     (dec_egress),
    .dec_class      (dec_class),
    .dec_cut        (dec_cut),
    .dec_max_sdu    (dec_max_sdu),
    .ev_drop_filter (ev_drop_filter),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_req        (cfg_req_hs),
    .cfg_ack        (cfg_ack_hs),
    .cfg_err        (cfg_err_hs),
    .cfg_rdata      (cfg_rdata_hs)
  );

  // transmission selection
  logic [8*PORTS-1:0] queue_nonempty;
  logic [PORTS-1:0]   port_busy;
  logic [PORTS-1:0]   sel_valid;
  logic [3*PORTS-1:0] sel_class;
  logic [8*PORTS-1:0] gate_ok;
  logic [6*PORTS-1:0] words_ahead;

  tx_select u_tx_select (
    .clk            (core_clk_root),
    .rst_n          (tx_select_rst_n),
    .scan_en        (scan_en),
    .queue_nonempty (queue_nonempty),
    .port_busy      (port_busy),
    .words_ahead    (words_ahead),
    .sel_valid      (sel_valid),
    .sel_class      (sel_class),
    .gate_ok        (gate_ok),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_write      (cfg_write),
    .cfg_req        (cfg_req_ts),
    .cfg_ack        (cfg_ack_ts),
    .cfg_err        (cfg_err_ts),
    .cfg_rdata      (cfg_rdata_ts)
  );

  // relay datapath
  logic [PORTS-1:0]    rxq_alloc_req;
  logic [PORTS-1:0]    rxq_alloc_first;
  logic [3*PORTS-1:0]  rxq_alloc_class;
  logic [PORTS-1:0]    rxq_alloc_grant;
  logic [PORTS-1:0]    rxq_alloc_refuse;
  logic [6:0]          rxq_alloc_cell;
  logic [PORTS-1:0]    rxq_write_req;
  logic [7*PORTS-1:0]  rxq_write_cell;
  logic [4*PORTS-1:0]  rxq_write_index;
  logic [32*PORTS-1:0] rxq_write_data;
  logic [PORTS-1:0]    rxq_write_grant;
  logic [10*PORTS-1:0] rx_words;

  logic [PORTS-1:0]    txq_active;
  logic [PORTS-1:0]    txq_start;
  logic [PORTS-1:0]    txq_start_cut;
  logic [7*PORTS-1:0]  txq_start_cell;
  logic [3*PORTS-1:0]  txq_start_source;
  logic [11*PORTS-1:0] txq_start_bytes;
  logic [PORTS-1:0]    txq_read_req;
  logic [PORTS-1:0]    txq_read_first;
  logic [PORTS-1:0]    txq_read_cut;
  logic [7*PORTS-1:0]  txq_read_cell;
  logic [4*PORTS-1:0]  txq_read_index;
  logic [PORTS-1:0]    txq_read_grant;
  logic [127:0]        txq_read_data;
  logic [PORTS-1:0]    txq_link_req;
  logic [7*PORTS-1:0]  txq_link_cell;
  logic [PORTS-1:0]    txq_link_grant;
  logic [6:0]          txq_link_next;
  logic [PORTS-1:0]    txq_release_req;
  logic [7*PORTS-1:0]  txq_release_cell;
  logic [PORTS-1:0]    txq_release_grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_rx_port
    rx_port #(.PORT(p)) u_rx_port (
      .clk              (core_clk_root),
      .rst_n            (rx_port_unit_rst_n[p]),
      .scan_en          (scan_en),
      .fifo_valid       (rxf_valid[p]),
      .fifo_rdata       (rxf_rdata[37*p +: 37]),
      .fifo_read        (rxf_read[p]),
      .alive_toggle     (rx_alive_toggle[p]),
      .port_rst_n       (rx_port_rst_n[p]),
      .monitor_rst_n    (rx_monitor_rst_n[p]),
      .port_up          (rx_up[p]),
      .stop_req         (stop_core),
      .idle             (rx_idle[p]),
      .hdr_valid        (hdr_valid[p]),
      .hdr_da           (hdr_da[48*p +: 48]),
      .hdr_sa           (hdr_sa[48*p +: 48]),
      .hdr_tag          (hdr_tag[32*p +: 32]),
      .hdr_pop          (hdr_pop[p]),
      .end_valid        (end_valid[p]),
      .end_good         (end_good[p]),
      .end_bytes        (end_bytes[11*p +: 11]),
      .dec_valid        (dec_valid),
      .dec_port         (dec_port),
      .dec_class        (dec_class),
      .dec_max_sdu      (dec_max_sdu),
      .ev_rx_good       (ev_rx_good[p]),
      .ev_rx_bad        (ev_rx_bad[p]),
      .rxq_alloc_req    (rxq_alloc_req[p]),
      .rxq_alloc_first  (rxq_alloc_first[p]),
      .rxq_alloc_class  (rxq_alloc_class[3*p +: 3]),
      .rxq_alloc_grant  (rxq_alloc_grant[p]),
      .rxq_alloc_refuse (rxq_alloc_refuse[p]),
      .rxq_alloc_cell   (rxq_alloc_cell),
      .rxq_write_req    (rxq_write_req[p]),
      .rxq_write_cell   (rxq_write_cell[7*p +: 7]),
      .rxq_write_index  (rxq_write_index[4*p +: 4]),
      .rxq_write_data   (rxq_write_data[32*p +: 32]),
      .rxq_write_grant  (rxq_write_grant[p]),
      .rxq_words        (rx_words[10*p +: 10])
    );
  end

  queue_manager u_queue_manager (
    .clk               (core_clk_root),
    .rst_n             (queue_manager_rst_n),
    .scan_en           (scan_en),
    .stop_req          (stop_core),
    .dec_valid         (dec_valid),
    .dec_port          (dec_port),
    .dec_egress        (dec_egress),
    .dec_class         (dec_class),
    .dec_cut           (dec_cut),
    .queue_nonempty    (queue_nonempty),
    .port_busy         (port_busy),
    .sel_valid         (sel_valid),
    .sel_class         (sel_class),
    .gate_ok           (gate_ok),
    .ev_drop_buffer    (ev_drop_buffer),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_write         (cfg_write),
    .cfg_req           (cfg_req_qm),
    .cfg_ack           (cfg_ack_qm),
    .cfg_err           (cfg_err_qm),
    .cfg_rdata         (cfg_rdata_qm),
    .rxq_alloc_req     (rxq_alloc_req),
    .rxq_alloc_first   (rxq_alloc_first),
    .rxq_alloc_class   (rxq_alloc_class),
    .rxq_alloc_grant   (rxq_alloc_grant),
    .rxq_alloc_refuse  (rxq_alloc_refuse),
    .rxq_alloc_cell    (rxq_alloc_cell),
    .rxq_write_req     (rxq_write_req),
    .rxq_write_cell    (rxq_write_cell),
    .rxq_write_index   (rxq_write_index),
    .rxq_write_data    (rxq_write_data),
    .rxq_write_grant   (rxq_write_grant),
    .rx_end_valid      (end_valid),
    .rx_end_good       (end_good),
    .rx_end_bytes      (end_bytes),
    .tx_port_up        (tx_up),
    .txq_active        (txq_active),
    .txq_start         (txq_start),
    .txq_start_cut     (txq_start_cut),
    .txq_start_cell    (txq_start_cell),
    .txq_start_source  (txq_start_source),
    .txq_start_bytes   (txq_start_bytes),
    .txq_read_req      (txq_read_req),
    .txq_read_first    (txq_read_first),
    .txq_read_cut      (txq_read_cut),
    .txq_read_cell     (txq_read_cell),
    .txq_read_index    (txq_read_index),
    .txq_read_grant    (txq_read_grant),
    .txq_read_data     (txq_read_data),
    .txq_link_req      (txq_link_req),
    .txq_link_cell     (txq_link_cell),
    .txq_link_grant    (txq_link_grant),
    .txq_link_next     (txq_link_next),
    .txq_release_req   (txq_release_req),
    .txq_release_cell  (txq_release_cell),
    .txq_release_grant (txq_release_grant)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_port
    tx_port u_tx_port (
      .clk               (core_clk_root),
      .rst_n             (tx_port_unit_rst_n[p]),
      .scan_en           (scan_en),
      .fifo_write        (txf_write[p]),
      .fifo_wdata        (txf_wdata[37*p +: 37]),
      .fifo_free         (txf_free[4*p +: 4]),
      .alive_toggle      (tx_alive_toggle[p]),
      .abort             (tx_abort[p]),
      .abort_ack         (tx_abort_ack[p]),
      .port_rst_n        (tx_port_rst_n[p]),
      .monitor_rst_n     (tx_monitor_rst_n[p]),
      .port_up           (tx_up[p]),
      .idle              (tx_idle[p]),
      .ev_tx_frame       (ev_tx_frame[p]),
      .ev_tx_abort       (ev_tx_abort[p]),
      .words_ahead       (words_ahead[6*p +: 6]),
      .rx_words          (rx_words),
      .rx_end_valid      (end_valid),
      .rx_end_good       (end_good),
      .rx_end_bytes      (end_bytes),
      .txq_start         (txq_start[p]),
      .txq_start_cut     (txq_start_cut[p]),
      .txq_start_cell    (txq_start_cell[7*p +: 7]),
      .txq_start_source  (txq_start_source[3*p +: 3]),
      .txq_start_bytes   (txq_start_bytes[11*p +: 11]),
      .txq_active        (txq_active[p]),
      .txq_read_req      (txq_read_req[p]),
      .txq_read_first    (txq_read_first[p]),
      .txq_read_cut      (txq_read_cut[p]),
      .txq_read_cell     (txq_read_cell[7*p +: 7]),
      .txq_read_index    (txq_read_index[4*p +: 4]),
      .txq_read_grant    (txq_read_grant[p]),
      .txq_read_data     (txq_read_data),
      .txq_link_req      (txq_link_req[p]),
      .txq_link_cell     (txq_link_cell[7*p +: 7]),
      .txq_link_grant    (txq_link_grant[p]),
      .txq_link_next     (txq_link_next),
      .txq_release_req   (txq_release_req[p]),
      .txq_release_cell  (txq_release_cell[7*p +: 7]),
      .txq_release_grant (txq_release_grant[p])
    );
  end

  assign core_idle = &rx_idle & &tx_idle;

  // pass-through bus of the cpu subsystem
  pass_through u_pass_through (
    .clk    (host_clk_root),
    .rst_n  (host_rst_sync_n),
    .wr_in  (pt_wr_in),
    .rd_in  (pt_rd_in),
    .wr_out (pt_wr_out),
    .rd_out (pt_rd_out)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
