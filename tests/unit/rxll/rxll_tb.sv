// Unit testbench of the receive link layer against generated vectors
`timescale 1ns / 1ps

module rxll_tb;

  localparam string CASES = "tests/cases/rxll/";
  localparam int MAX_WORDS = 4096;
  localparam int MAX_SEGS = 2048;
  localparam int REFRESH_TAIL = 4400;
  localparam int ACK_GAP = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  logic              rxw_valid;
  logic [255:0]      rxw_data;
  logic              link_aligned;
  logic              ltssm_l0;
  logic              ltssm_link_up;
  logic              ltssm_link_down;
  logic              retrain_req;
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
  logic              fc_init;
  logic              layout_ready = 1'b1;
  logic              queues_drained = 1'b1;
  logic [1:0]        bad_tlp;
  logic [2:0]        bad_dllp;
  logic              framing_error;
  logic              nak_sent;
  logic [1:0]        dup_tlp;

  logic [7:0]        cfg_ack_timer;

  rx_link dut (.*, .clk(clk), .rst_n(rst_n));

  // words: {ack timer on, ltssm_link_up, ltssm_l0, rxw_valid, rxw_data}
  logic [259:0] words [MAX_WORDS];
  logic [31:0]  checks [16];
  logic [391:0] segs [MAX_SEGS];
  logic [11:0]  naks [64];
  logic [22:0]  fcs [256];
  logic [12:0]  acks [256];
  logic [31:0]  meta [10];

  int errors = 0;
  int seg_index = 0;
  int nak_index = 0;
  int fc_index = 0;
  int ack_index = 0;
  int bad_tlp_count = 0;
  int bad_dllp_count = 0;
  int dup_count = 0;
  int framing_count = 0;
  int init_fc_sent = 0;
  int update_fc_sent = 0;
  int acks_sent = 0;
  int fc_init_count = 0;
  int coalesced = 0;
  int check_index = 0;
  int cycle = 0;
  int last_dllp_cycle = -1000;
  logic [12:0] last_dllp = '0;
  logic [11:0] last_ack = '0;
  logic stream_done = 1'b0;
  int refresh_count [6];
  int refresh_cycle [6];

  assign txd_taken = txd_req;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      fc_hdr_alloc[i] = 8'(32 + i);
      fc_data_alloc[i] = 12'(96 + i);
    end
    // VC0 completions advertise infinite credit, so they are never refreshed
    fc_hdr_alloc[2] = 8'd0;
    fc_data_alloc[2] = 12'd0;
  end

  task automatic check_segment(input int slot);
    logic [391:0] e;
    logic [255:0] mask;
    e = segs[seg_index];
    mask = '0;
    for (int j = 0; j < 8; j++) begin
      if (j < int'(e[387:384])) begin
        mask[32*j +: 32] = '1;
      end
    end
    if ({rq_sop[slot], rq_eop[slot]} !== e[390:389] || rq_dwcnt[slot] !== e[387:384] ||
        (rq_eop[slot] && rq_ok[slot] !== e[388]) ||
        (rq_sop[slot] && rq_hdr[slot] !== e[383:256]) ||
        ((rq_data[slot] & mask) !== (e[255:0] & mask))) begin
      errors++;
      $display("rxll_tb: segment %0d mismatch: got sop %0d eop %0d ok %0d cnt %0d, expected flags %h",
               seg_index, rq_sop[slot], rq_eop[slot], rq_ok[slot], rq_dwcnt[slot], e[391:384]);
    end
    seg_index++;
  endtask

  initial begin
    int words_total;
    $readmemh({CASES, "rxll_words.hex"}, words);
    $readmemh({CASES, "rxll_segments.hex"}, segs);
    $readmemh({CASES, "rxll_naks.hex"}, naks);
    $readmemh({CASES, "rxll_fc.hex"}, fcs);
    $readmemh({CASES, "rxll_acks.hex"}, acks);
    $readmemh({CASES, "rxll_meta.hex"}, meta);
    $readmemh({CASES, "rxll_checks.hex"}, checks);
    for (int i = 0; i < 6; i++) begin
      refresh_count[i] = 0;
      refresh_cycle[i] = 0;
    end
    words_total = int'(meta[0]);
    rxw_valid = 1'b0;
    rxw_data = '0;
    cfg_ack_timer = 8'd0;
    link_aligned = 1'b1;
    ltssm_l0 = 1'b1;
    ltssm_link_up = 1'b1;
    fc_freed = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (ltssm_link_down !== 1'b1 || dl_state !== 2'd0) begin
      errors++;
      $display("rxll_tb: link_down or dl_state wrong after reset");
    end
    ltssm_link_up = 1'b0;
    repeat (3) @(negedge clk);
    if (ltssm_link_down !== 1'b0) begin
      errors++;
      $display("rxll_tb: link_down did not fall");
    end
    ltssm_link_up = 1'b1;
    repeat (2) @(negedge clk);
    for (int i = 0; i < words_total; i++) begin
      rxw_valid = words[i][256];
      rxw_data = words[i][255:0];
      ltssm_l0 = words[i][257];
      ltssm_link_up = words[i][258];
      cfg_ack_timer = words[i][259] ? 8'(ACK_GAP) : 8'd0;
      fc_freed = (i == 400) ? 6'b010000 : 6'b000000;
      if (!ltssm_link_up && dl_state !== 2'd0 && i > 0 && !words[i - 1][258]) begin
        errors++;
        $display("rxll_tb: dl_state %0d while the link is down", dl_state);
      end
      if (check_index < 16 && checks[check_index][31:16] == 16'(i)) begin
        if (last_dllp !== {checks[check_index][12], checks[check_index][11:0]}) begin
          errors++;
          $display("rxll_tb: at cycle %0d last Ack/Nak %h, expected %h", i, last_dllp,
                   {checks[check_index][12], checks[check_index][11:0]});
        end
        check_index++;
      end
      @(negedge clk);
    end
    rxw_valid = 1'b0;
    repeat (40) @(negedge clk);

    // idle tail: UpdateFC refresh of finite credits
    stream_done = 1'b1;
    repeat (REFRESH_TAIL) @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      if (i != 4 && (i == 2) != (refresh_count[i] == 0)) begin
        errors++;
        $display("rxll_tb: index %0d refreshed %0d times in the idle tail", i, refresh_count[i]);
      end
    end
    if (check_index != 1) begin
      errors++;
      $display("rxll_tb: %0d Ack checkpoints passed, 1 expected", check_index);
    end
    if (fc_init_count != 2 || coalesced == 0) begin
      errors++;
      $display("rxll_tb: fc_init %0d, coalesced Acks %0d", fc_init_count, coalesced);
    end

    if (seg_index != int'(meta[1])) begin
      errors++;
      $display("rxll_tb: %0d segments seen, %0d expected", seg_index, meta[1]);
    end
    if (nak_index != int'(meta[2])) begin
      errors++;
      $display("rxll_tb: %0d Naks sent, %0d expected", nak_index, meta[2]);
    end
    if (fc_index != int'(meta[3])) begin
      errors++;
      $display("rxll_tb: %0d FC updates, %0d expected", fc_index, meta[3]);
    end
    if (ack_index != int'(meta[4])) begin
      errors++;
      $display("rxll_tb: %0d received Ack/Nak, %0d expected", ack_index, meta[4]);
    end
    if (bad_tlp_count != int'(meta[5]) || bad_dllp_count != int'(meta[6]) || dup_count != int'(meta[7]) ||
        framing_count != int'(meta[8])) begin
      errors++;
      $display("rxll_tb: counts bad_tlp %0d bad_dllp %0d dup %0d framing %0d, expected %0d %0d %0d %0d",
               bad_tlp_count, bad_dllp_count, dup_count, framing_count, meta[5], meta[6], meta[7], meta[8]);
    end
    if (last_ack != meta[9][11:0] || acks_sent == 0) begin
      errors++;
      $display("rxll_tb: last Ack %h, expected %h", last_ack, meta[9][11:0]);
    end
    if (init_fc_sent == 0 || update_fc_sent == 0 || dl_state != 2'd3) begin
      errors++;
      $display("rxll_tb: InitFC1 %0d UpdateFC %0d dl_state %0d", init_fc_sent, update_fc_sent, dl_state);
    end
    $display("rxll_tb: %0d words, %0d segments, %0d Naks, %0d FC updates, %0d Acks sent",
             words_total, seg_index, nak_index, fc_index, acks_sent);
    if (errors == 0) begin
      $display("RXLL PASS");
    end else begin
      $display("RXLL FAIL (%0d errors)", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (rq_valid[slot]) begin
          check_segment(slot);
        end
      end
      if (txd_taken[0]) begin
        if (txd_payload[0][7:0] == 8'h10) begin
          if (txd_payload[0][31:24] !== naks[nak_index][7:0] || txd_payload[0][19:16] !== naks[nak_index][11:8]) begin
            errors++;
            $display("rxll_tb: Nak %0d seq %h, expected %h", nak_index,
                     {txd_payload[0][19:16], txd_payload[0][31:24]}, naks[nak_index]);
          end
          nak_index++;
        end else begin
          if (cfg_ack_timer != 0 && cycle - last_dllp_cycle < int'(cfg_ack_timer)) begin
            errors++;
            $display("rxll_tb: Ack %0d cycles after the last Ack or Nak at cycle %0d", cycle - last_dllp_cycle, cycle);
          end
          if (cfg_ack_timer != 0 && {txd_payload[0][19:16], txd_payload[0][31:24]} - last_ack > 12'd1 &&
              {txd_payload[0][19:16], txd_payload[0][31:24]} - last_ack < 12'd64) begin
            coalesced++;
          end
          last_ack = {txd_payload[0][19:16], txd_payload[0][31:24]};
          acks_sent++;
        end
        last_dllp = {txd_payload[0][4], txd_payload[0][19:16], txd_payload[0][31:24]};
        last_dllp_cycle = cycle;
      end
      fc_init_count += int'(fc_init);
      for (int i = 0; i < 6; i++) begin
        if (txd_taken[i + 1] && txd_payload[i + 1][7:4] == 4'(8 + i % 3)) begin
          if (i == 2) begin
            errors++;
            $display("rxll_tb: UpdateFC for infinite credit");
          end
          if (stream_done && i != 4) begin
            if (refresh_count[i] > 0 && cycle - refresh_cycle[i] != 2048) begin
              errors++;
              $display("rxll_tb: index %0d refreshed after %0d cycles", i, cycle - refresh_cycle[i]);
            end
            refresh_count[i]++;
            refresh_cycle[i] = cycle;
          end
        end
      end
      if (txd_taken[1] && txd_payload[1][7:0] == 8'h40) begin
        init_fc_sent++;
      end
      if (txd_taken[5] && txd_payload[5][7:0] == 8'h91 && txd_payload[5][13:8] == 6'(36 >> 2)) begin
        update_fc_sent++;
      end
      for (int i = 0; i < 6; i++) begin
        if (rx_fc_update[i]) begin
          if (fcs[fc_index] !== {4'(i), rx_fc_hdr[i], rx_fc_data[i]}) begin
            errors++;
            $display("rxll_tb: FC update %0d got %h, expected %h", fc_index,
                     {4'(i), rx_fc_hdr[i], rx_fc_data[i]}, fcs[fc_index]);
          end
          fc_index++;
        end
      end
      if (rx_ack_valid) begin
        if (acks[ack_index] !== {rx_ack_nak, rx_ack_seq}) begin
          errors++;
          $display("rxll_tb: received Ack %0d got %h, expected %h", ack_index, {rx_ack_nak, rx_ack_seq},
                   acks[ack_index]);
        end
        ack_index++;
      end
      bad_tlp_count += int'(bad_tlp);
      bad_dllp_count += int'(bad_dllp);
      dup_count += int'(dup_tlp);
      framing_count += int'(framing_error);
    end
  end

  initial begin
    #200000;
    $display("RXLL FAIL (watchdog)");
    $finish;
  end

endmodule
