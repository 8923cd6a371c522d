// Receive lanes, data link layer and receive queues of one x8 PCIe Gen5 root port.
// Lane words cross from the eight recovered clocks into core_clk, are deskewed and framed, checked by
// LCRC and sequence number, and stored per VC until the fabric takes them. TLPs from the fabric are
// credit-gated, numbered, kept for replay, framed and scrambled, and cross into tx_clk toward the PHY.
module pcie_port #(
  parameter int ELASTIC_DEPTH = 16,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_clk0,
  input  logic                   rx_clk1,
  input  logic                   rx_clk2,
  input  logic                   rx_clk3,
  input  logic                   rx_clk4,
  input  logic                   rx_clk5,
  input  logic                   rx_clk6,
  input  logic                   rx_clk7,
  input  logic                   rx_rst_n,
  input  logic                   tx_clk,
  input  logic                   tx_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  input  logic [255:0]           pipe_rx_data,
  input  logic [7:0]             pipe_rx_valid,
  output logic [255:0]           pipe_tx_data,

  output logic                   fab_rx_valid,
  input  logic                   fab_rx_ready,
  output logic                   fab_rx_sop,
  output logic                   fab_rx_eop,
  output logic                   fab_rx_vc,
  output logic [127:0]           fab_rx_hdr,
  output logic [255:0]           fab_rx_data,

  input  logic                   fab_tx_valid,
  output logic [5:0]             fab_tx_ready,
  input  logic                   fab_tx_sop,
  input  logic                   fab_tx_eop,
  input  logic                   fab_tx_vc,
  input  logic [127:0]           fab_tx_hdr,
  input  logic [255:0]           fab_tx_data,

  input  logic                   ltssm_link_up,
  input  logic                   ltssm_l0,
  output logic                   ltssm_retrain,
  output logic                   ltssm_link_down,
  output logic [7:0]             ltssm_lane_locked,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // Core reset
  logic core_rst_n_early;
  logic core_rst_n_late;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .arst_n      (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (core_rst_n_early),
    .rst_n_late  (core_rst_n_late)
  );

  // Receive lanes
  logic [7:0]        rx_clk;
  logic [7:0]        lane_valid;
  logic [7:0]        lane_rd_en;
  logic [7:0][1:0]   lane_kind;
  logic [7:0][31:0]  lane_data;
  logic [7:0]        lane_locked;
  logic [7:0]        lane_lock_lost;

  assign rx_clk = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lane_rx #(
      .LANE  (lane),
      .DEPTH (ELASTIC_DEPTH)
    ) u_lane_rx (
      .rx_clk      (rx_clk[lane]),
      .rx_arst_n   (rx_rst_n),
      .core_clk    (core_clk),
      .core_arst_n (core_rst_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .pipe_data   (pipe_rx_data[32*lane +: 32]),
      .pipe_valid  (pipe_rx_valid[lane]),
      .rd_en       (lane_rd_en[lane]),
      .rd_valid    (lane_valid[lane]),
      .rd_kind     (lane_kind[lane]),
      .rd_data     (lane_data[lane]),
      .lane_locked (lane_locked[lane]),
      .lock_lost   (lane_lock_lost[lane])
    );
  end

  assign ltssm_lane_locked = lane_locked;

  // Deskew
  logic         rxw_valid;
  logic [255:0] rxw_data;
  logic         link_aligned;
  logic         deskew_error;

  lane_deskew u_lane_deskew (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n_late),
    .lane_valid   (lane_valid),
    .lane_kind    (lane_kind),
    .lane_data    (lane_data),
    .lane_rd_en   (lane_rd_en),
    .lane_locked  (lane_locked),
    .rxw_valid    (rxw_valid),
    .rxw_data     (rxw_data),
    .link_aligned (link_aligned),
    .deskew_error (deskew_error)
  );

  // Receive link layer
  logic [1:0]        rq_valid;
  logic [1:0]        rq_sop;
  logic [1:0]        rq_eop;
  logic [1:0]        rq_ok;
  logic [1:0][127:0] rq_hdr;
  logic [1:0][255:0] rq_data;
  logic [1:0][3:0]   rq_dwcnt;
  logic [6:0]        txd_req;
  logic [6:0][31:0]  txd_payload;
  logic [6:0]        txd_taken;
  logic              rx_ack_valid;
  logic              rx_ack_nak;
  logic [11:0]       rx_ack_seq;
  logic [5:0]        rx_fc_update;
  logic [5:0][7:0]   rx_fc_hdr;
  logic [5:0][11:0]  rx_fc_data;
  logic [1:0]        dl_state;
  logic [5:0][7:0]   fc_hdr_alloc;
  logic [5:0][11:0]  fc_data_alloc;
  logic [5:0]        fc_freed;
  logic              layout_ready;
  logic              queues_drained;
  logic              rx_drained;
  logic              fc_init;
  logic              rx_retrain_req;
  logic [1:0]        bad_tlp;
  logic [2:0]        bad_dllp;
  logic              framing_error;
  logic              nak_sent;
  logic [1:0]        dup_tlp;
  logic [7:0]        cfg_ack_timer;

  rx_link u_rx_link (
    .clk             (core_clk),
    .rst_n           (core_rst_n_late),
    .rxw_valid       (rxw_valid),
    .rxw_data        (rxw_data),
    .link_aligned    (link_aligned),
    .ltssm_l0        (ltssm_l0),
    .ltssm_link_up   (ltssm_link_up),
    .ltssm_link_down (ltssm_link_down),
    .retrain_req     (rx_retrain_req),
    .cfg_ack_timer   (cfg_ack_timer),
    .rq_valid        (rq_valid),
    .rq_sop          (rq_sop),
    .rq_eop          (rq_eop),
    .rq_ok           (rq_ok),
    .rq_hdr          (rq_hdr),
    .rq_data         (rq_data),
    .rq_dwcnt        (rq_dwcnt),
    .txd_req         (txd_req),
    .txd_payload     (txd_payload),
    .txd_taken       (txd_taken),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_nak      (rx_ack_nak),
    .rx_ack_seq      (rx_ack_seq),
    .rx_fc_update    (rx_fc_update),
    .rx_fc_hdr       (rx_fc_hdr),
    .rx_fc_data      (rx_fc_data),
    .dl_state        (dl_state),
    .fc_hdr_alloc    (fc_hdr_alloc),
    .fc_data_alloc   (fc_data_alloc),
    .fc_freed        (fc_freed),
    .layout_ready    (layout_ready),
    .queues_drained  (rx_drained),
    .fc_init         (fc_init),
    .bad_tlp         (bad_tlp),
    .bad_dllp        (bad_dllp),
    .framing_error   (framing_error),
    .nak_sent        (nak_sent),
    .dup_tlp         (dup_tlp)
  );

  // Receive queues
  logic [5:0][7:0]   cfg_hdr_limit;
  logic [5:0][11:0]  cfg_data_limit;
  logic [7:0]        cfg_tcvc_map;
  logic [15:0]       cfg_wrr;
  logic [1:0]        rx_overflow;
  logic [1:0]        malformed;
  logic [1:0]        pub_valid;
  logic [1:0]        pub_vc;
  logic [1:0][1:0]   pub_type;
  logic              rd_ready;
  logic              rd_start;
  logic              rd_vc;
  logic [1:0]        rd_type;
  logic              beat_valid;
  logic              beat_sop;
  logic              beat_eop;
  logic              beat_vc;
  logic [127:0]      beat_hdr;
  logic [255:0]      beat_data;
  logic              beat_take;

  rx_queue u_rx_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n_late),
    .scan_en        (scan_en),
    .rq_valid       (rq_valid),
    .rq_sop         (rq_sop),
    .rq_eop         (rq_eop),
    .rq_ok          (rq_ok),
    .rq_hdr         (rq_hdr),
    .rq_data        (rq_data),
    .rq_dwcnt       (rq_dwcnt),
    .cfg_hdr_limit  (cfg_hdr_limit),
    .cfg_data_limit (cfg_data_limit),
    .cfg_tcvc_map   (cfg_tcvc_map),
    .fc_init        (fc_init),
    .layout_ready   (layout_ready),
    .queues_drained (queues_drained),
    .fc_hdr_alloc   (fc_hdr_alloc),
    .fc_data_alloc  (fc_data_alloc),
    .fc_freed       (fc_freed),
    .rx_overflow    (rx_overflow),
    .malformed      (malformed),
    .pub_valid      (pub_valid),
    .pub_vc         (pub_vc),
    .pub_type       (pub_type),
    .rd_ready       (rd_ready),
    .rd_start       (rd_start),
    .rd_vc          (rd_vc),
    .rd_type        (rd_type),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_vc        (beat_vc),
    .beat_hdr       (beat_hdr),
    .beat_data      (beat_data),
    .beat_take      (beat_take)
  );

  // Port handshakes close at the early reset output, a cycle before the logic behind them resets.
  // The held flops alone would fall only at the edge where the late output resets that logic.
  logic       rx_valid_held;
  logic [5:0] tx_ready_held;
  logic       apb_ready_held;

  assign fab_rx_valid = rx_valid_held & core_rst_n_early;

  // Nothing committed left in the queues or in the fab_rx output and skid registers
  assign rx_drained = queues_drained & ~rx_valid_held;
  assign fab_tx_ready = tx_ready_held & {6{core_rst_n_early}};

  // Ordering within each VC
  logic [1:0]      order_valid;
  logic [1:0][1:0] order_type;
  logic [1:0]      order_pop;

  for (genvar vc = 0; vc < 2; vc++) begin : g_order
    logic [1:0] push;

    assign push[0] = pub_valid[0] && (pub_vc[0] == 1'(vc));
    assign push[1] = pub_valid[1] && (pub_vc[1] == 1'(vc));

    rx_order u_rx_order (
      .clk        (core_clk),
      .rst_n      (core_rst_n_late),
      .push       (push),
      .push_type  (pub_type),
      .head_valid (order_valid[vc]),
      .head_type  (order_type[vc]),
      .pop        (order_pop[vc])
    );
  end

  vc_arbiter u_vc_arbiter (
    .clk          (core_clk),
    .rst_n        (core_rst_n_late),
    .rst_n_early  (core_rst_n_early),
    .cfg_wrr      (cfg_wrr),
    .order_valid  (order_valid),
    .order_type   (order_type),
    .order_pop    (order_pop),
    .rd_ready     (rd_ready),
    .rd_start     (rd_start),
    .rd_vc        (rd_vc),
    .rd_type      (rd_type),
    .beat_valid   (beat_valid),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_vc      (beat_vc),
    .beat_hdr     (beat_hdr),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .fab_rx_valid (rx_valid_held),
    .fab_rx_ready (fab_rx_ready),
    .fab_rx_sop   (fab_rx_sop),
    .fab_rx_eop   (fab_rx_eop),
    .fab_rx_vc    (fab_rx_vc),
    .fab_rx_hdr   (fab_rx_hdr),
    .fab_rx_data  (fab_rx_data)
  );

  // Transmit credit gate
  logic         ti_valid;
  logic         ti_whole;
  logic         ti_ready;
  logic         ti_sop;
  logic         ti_eop;
  logic [127:0] ti_hdr;
  logic [255:0] ti_data;
  logic         ti_hdr4;
  logic [6:0]   ti_lc;
  logic [3:0]   ti_words;
  logic [19:0]  ti_stp;

  tx_ingress u_tx_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n_late),
    .rst_n_early  (core_rst_n_early),
    .scan_en      (scan_en),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (tx_ready_held),
    .fab_tx_sop   (fab_tx_sop),
    .fab_tx_eop   (fab_tx_eop),
    .fab_tx_vc    (fab_tx_vc),
    .fab_tx_hdr   (fab_tx_hdr),
    .fab_tx_data  (fab_tx_data),
    .rx_fc_update (rx_fc_update),
    .rx_fc_hdr    (rx_fc_hdr),
    .rx_fc_data   (rx_fc_data),
    .dl_state     (dl_state),
    .ltssm_l0     (ltssm_l0),
    .ti_valid     (ti_valid),
    .ti_whole     (ti_whole),
    .ti_ready     (ti_ready),
    .ti_sop       (ti_sop),
    .ti_eop       (ti_eop),
    .ti_hdr       (ti_hdr),
    .ti_data      (ti_data),
    .ti_hdr4      (ti_hdr4),
    .ti_lc        (ti_lc),
    .ti_words     (ti_words),
    .ti_stp       (ti_stp)
  );

  // Transmit link layer
  logic [15:0]  cfg_replay_timer;
  logic         tl_valid;
  logic         tl_ready;
  logic [255:0] tl_data;
  logic         tl_start;
  logic         tl_busy;
  logic [10:0]  tl_eds_left;
  logic         replay_timeout;
  logic         replay_rollover;
  logic         tx_retrain_req;

  tx_dll u_tx_dll (
    .clk              (core_clk),
    .rst_n            (core_rst_n_late),
    .scan_en          (scan_en),
    .dl_state         (dl_state),
    .ltssm_l0         (ltssm_l0),
    .cfg_replay_timer (cfg_replay_timer),
    .ti_valid         (ti_valid),
    .ti_whole         (ti_whole),
    .ti_ready         (ti_ready),
    .ti_sop           (ti_sop),
    .ti_eop           (ti_eop),
    .ti_hdr           (ti_hdr),
    .ti_data          (ti_data),
    .ti_hdr4          (ti_hdr4),
    .ti_lc            (ti_lc),
    .ti_words         (ti_words),
    .ti_stp           (ti_stp),
    .txd_req          (txd_req),
    .txd_payload      (txd_payload),
    .txd_taken        (txd_taken),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_nak       (rx_ack_nak),
    .rx_ack_seq       (rx_ack_seq),
    .tl_valid         (tl_valid),
    .tl_ready         (tl_ready),
    .tl_data          (tl_data),
    .tl_start         (tl_start),
    .tl_busy          (tl_busy),
    .tl_eds_left      (tl_eds_left),
    .replay_timeout   (replay_timeout),
    .replay_rollover  (replay_rollover),
    .retrain_req      (tx_retrain_req)
  );

  // Transmit lanes
  logic         cfg_sris;
  logic         fifo_room;
  logic         fifo_write;
  logic [255:0] fifo_wdata;

  tx_lanes u_tx_lanes (
    .clk           (core_clk),
    .rst_n         (core_rst_n_late),
    .ltssm_l0      (ltssm_l0),
    .cfg_skp_short (cfg_sris),
    .tl_valid      (tl_valid),
    .tl_ready      (tl_ready),
    .tl_data       (tl_data),
    .tl_start      (tl_start),
    .tl_busy       (tl_busy),
    .tl_eds_left   (tl_eds_left),
    .fifo_room     (fifo_room),
    .fifo_write    (fifo_write),
    .fifo_wdata    (fifo_wdata)
  );

  tx_fifo u_tx_fifo (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .wr_en        (fifo_write),
    .wr_data      (fifo_wdata),
    .wr_room      (fifo_room),
    .pipe_tx_data (pipe_tx_data)
  );

  // Link control
  logic retrain_pulse;

  assign retrain_pulse = rx_retrain_req | tx_retrain_req | deskew_error | (|lane_lock_lost);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_late) begin
      ltssm_retrain <= 1'b0;
    end else begin
      ltssm_retrain <= retrain_pulse;
    end
  end

  // Registers
  logic apb_rst_n_early;
  logic apb_rst_n_late;

  reset_sync u_apb_reset (
    .clk         (apb_clk),
    .arst_n      (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (apb_rst_n_early),
    .rst_n_late  (apb_rst_n_late)
  );

  assign apb_pready = apb_ready_held & apb_rst_n_early;

  apb_regs u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n_early  (apb_rst_n_early),
    .apb_rst_n_late   (apb_rst_n_late),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_ready_held),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_late),
    .bad_tlp          (bad_tlp),
    .bad_dllp         (bad_dllp),
    .framing_error    (framing_error),
    .nak_sent         (nak_sent),
    .replay_timeout   (replay_timeout),
    .replay_rollover  (replay_rollover),
    .rx_overflow      (rx_overflow),
    .malformed        (malformed),
    .dup_tlp          (dup_tlp),
    .dl_state         (dl_state),
    .link_aligned     (link_aligned),
    .lane_locked      (lane_locked),
    .cfg_sris         (cfg_sris),
    .cfg_tcvc_map     (cfg_tcvc_map),
    .cfg_wrr          (cfg_wrr),
    .cfg_replay_timer (cfg_replay_timer),
    .cfg_ack_timer    (cfg_ack_timer),
    .cfg_hdr_limit    (cfg_hdr_limit),
    .cfg_data_limit   (cfg_data_limit)
  );

endmodule
