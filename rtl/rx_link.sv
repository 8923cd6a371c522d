// Receive link layer: framer, LCRC check and DL control
module rx_link (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rxw_valid,
  input  logic [255:0]      rxw_data,
  input  logic              link_aligned,
  input  logic              ltssm_l0,
  input  logic              ltssm_link_up,
  output logic              ltssm_link_down,
  output logic              retrain_req,
  input  logic [7:0]        cfg_ack_timer,
  output logic [1:0]        rq_valid,
  output logic [1:0]        rq_sop,
  output logic [1:0]        rq_eop,
  output logic [1:0]        rq_ok,
  output logic [1:0][127:0] rq_hdr,
  output logic [1:0][255:0] rq_data,
  output logic [1:0][3:0]   rq_dwcnt,
  output logic [6:0]        txd_req,
  output logic [6:0][31:0]  txd_payload,
  input  logic [6:0]        txd_taken,
  output logic              rx_ack_valid,
  output logic              rx_ack_nak,
  output logic [11:0]       rx_ack_seq,
  output logic [5:0]        rx_fc_update,
  output logic [5:0][7:0]   rx_fc_hdr,
  output logic [5:0][11:0]  rx_fc_data,
  output logic [1:0]        dl_state,
  input  logic [5:0][7:0]   fc_hdr_alloc,
  input  logic [5:0][11:0]  fc_data_alloc,
  input  logic [5:0]        fc_freed,
  input  logic              layout_ready,
  input  logic              queues_drained,
  output logic              fc_init,
  output logic [1:0]        bad_tlp,
  output logic [2:0]        bad_dllp,
  output logic              framing_error,
  output logic              nak_sent,
  output logic [1:0]        dup_tlp
);

  logic [255:0]      lcrc_word;
  logic              lcrc_valid;
  logic [7:0]        lcrc_stp;
  logic              lcrc_through;
  logic [7:0]        lcrc_cont_end;
  logic [7:0]        lcrc_s0_start;
  logic [7:0]        lcrc_s0_end;
  logic [7:0]        lcrc_s1_start;
  logic [1:0]        lcrc_good;
  logic [1:0]        lcrc_inverted;
  logic              resync;
  logic [11:0]       resync_seq;
  logic [1:0]        resync_epoch;
  logic              tlp_word_valid;
  logic              tlp_flush;
  logic              tlp_dw0_edb;
  logic [1:0]        tlp_end;
  logic [1:0]        tlp_live;
  logic [1:0][1:0]   tlp_epoch;
  logic [1:0]        tlp_dup;
  logic [1:0][11:0]  tlp_seq;
  logic [1:0]        tlp_edb;
  logic [1:0]        tlp_edb_unknown;
  logic [1:0]        tlp_abort;
  logic [1:0]        tlp_ok;
  logic [3:0]        dllp_valid;
  logic [3:0][31:0]  dllp_data;
  logic [3:0][15:0]  dllp_crc;

  assign retrain_req = framing_error;

  rx_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .rxw_valid       (rxw_valid),
    .rxw_data        (rxw_data),
    .link_aligned    (link_aligned),
    .ltssm_l0        (ltssm_l0),
    .lcrc_word       (lcrc_word),
    .lcrc_valid      (lcrc_valid),
    .lcrc_stp        (lcrc_stp),
    .lcrc_through    (lcrc_through),
    .lcrc_cont_end   (lcrc_cont_end),
    .lcrc_s0_start   (lcrc_s0_start),
    .lcrc_s0_end     (lcrc_s0_end),
    .lcrc_s1_start   (lcrc_s1_start),
    .resync          (resync),
    .resync_seq      (resync_seq),
    .resync_epoch    (resync_epoch),
    .tlp_word_valid  (tlp_word_valid),
    .tlp_flush       (tlp_flush),
    .tlp_dw0_edb     (tlp_dw0_edb),
    .tlp_end         (tlp_end),
    .tlp_live        (tlp_live),
    .tlp_epoch       (tlp_epoch),
    .tlp_dup         (tlp_dup),
    .tlp_seq         (tlp_seq),
    .tlp_edb         (tlp_edb),
    .tlp_edb_unknown (tlp_edb_unknown),
    .tlp_abort       (tlp_abort),
    .tlp_ok          (tlp_ok),
    .dllp_valid      (dllp_valid),
    .dllp_data       (dllp_data),
    .dllp_crc        (dllp_crc),
    .framing_error   (framing_error),
    .rq_valid        (rq_valid),
    .rq_sop          (rq_sop),
    .rq_eop          (rq_eop),
    .rq_ok           (rq_ok),
    .rq_hdr          (rq_hdr),
    .rq_data         (rq_data),
    .rq_dwcnt        (rq_dwcnt)
  );

  rx_lcrc u_lcrc (
    .clk      (clk),
    .rst_n    (rst_n),
    .word     (lcrc_word),
    .valid    (lcrc_valid),
    .stp      (lcrc_stp),
    .through  (lcrc_through),
    .cont_end (lcrc_cont_end),
    .s0_start (lcrc_s0_start),
    .s0_end   (lcrc_s0_end),
    .s1_start (lcrc_s1_start),
    .good     (lcrc_good),
    .inverted (lcrc_inverted)
  );

  rx_dll u_dll (
    .clk             (clk),
    .rst_n           (rst_n),
    .ltssm_link_up   (ltssm_link_up),
    .ltssm_link_down (ltssm_link_down),
    .cfg_ack_timer   (cfg_ack_timer),
    .tlp_word_valid  (tlp_word_valid),
    .tlp_flush       (tlp_flush),
    .tlp_dw0_edb     (tlp_dw0_edb),
    .tlp_end         (tlp_end),
    .tlp_live        (tlp_live),
    .tlp_epoch       (tlp_epoch),
    .tlp_dup         (tlp_dup),
    .tlp_seq         (tlp_seq),
    .tlp_edb         (tlp_edb),
    .tlp_edb_unknown (tlp_edb_unknown),
    .tlp_abort       (tlp_abort),
    .lcrc_good       (lcrc_good),
    .lcrc_inverted   (lcrc_inverted),
    .tlp_ok          (tlp_ok),
    .resync          (resync),
    .resync_seq      (resync_seq),
    .resync_epoch    (resync_epoch),
    .dllp_valid      (dllp_valid),
    .dllp_data       (dllp_data),
    .dllp_crc        (dllp_crc),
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
    .queues_drained  (queues_drained),
    .fc_init         (fc_init),
    .bad_tlp         (bad_tlp),
    .bad_dllp        (bad_dllp),
    .nak_sent        (nak_sent),
    .dup_tlp         (dup_tlp)
  );

endmodule
