// Receive queues for two VCs. A TLP reserves its whole unit count and one header
// entry at its sop, from the header Length, and its header goes to the header
// store at once; later segments follow the region's write pointer. Each
// (vc,type) owns a circular data region and a header region, laid out at
// fc_init from the credit limits. Stage A decodes the segments and follows the
// shape of the TLP in progress, so it already knows whether a TLP that ends
// is good; stage S1 takes the space decisions of both slots in parallel. The
// read side streams one TLP at a time as 256-bit beats.

module rx_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // segments from the link layer, slot 0 older
  input  logic [1:0]        rq_valid,
  input  logic [1:0]        rq_sop,
  input  logic [1:0]        rq_eop,
  input  logic [1:0]        rq_ok,
  input  logic [1:0][127:0] rq_hdr,
  input  logic [1:0][255:0] rq_data,
  input  logic [1:0][3:0]   rq_dwcnt,
  // configuration and credits
  input  logic [5:0][7:0]   cfg_hdr_limit,
  input  logic [5:0][11:0]  cfg_data_limit,
  input  logic [7:0]        cfg_tcvc_map,
  input  logic              fc_init,
  output logic              layout_ready,
  output logic              queues_drained,
  output logic [5:0][7:0]   fc_hdr_alloc,
  output logic [5:0][11:0]  fc_data_alloc,
  output logic [5:0]        fc_freed,
  output logic [1:0]        rx_overflow,
  output logic [1:0]        malformed,
  // stored TLPs in arrival order, slot 0 older
  output logic [1:0]        pub_valid,
  output logic [1:0]        pub_vc,
  output logic [1:0][1:0]   pub_type,
  // read side
  output logic              rd_ready,
  input  logic              rd_start,
  input  logic              rd_vc,
  input  logic [1:0]        rd_type,
  output logic              beat_valid,
  output logic              beat_sop,
  output logic              beat_eop,
  output logic              beat_vc,
  output logic [127:0]      beat_hdr,
  output logic [255:0]      beat_data,
  input  logic              beat_take
);

  localparam int REGIONS = 6;
  localparam int PAIR_DEPTH = 3;
  localparam int BANK_DEPTH = 2;
  // Covers the pair buffer wait, so every unit is written before its TLP is read
  localparam int PUBLISH_DELAY = PAIR_DEPTH - 1;

  // Data pointer of a region: next row in each pair, and the pair of the next unit
  typedef struct packed {
    logic       pair;
    logic [6:0] row1;
    logic [6:0] row0;
  } pointer_t;

  function automatic logic [6:0] row_next(input logic [6:0] row, input logic [6:0] base,
                                          input logic [6:0] last);
    row_next = (row == last) ? base : row + 7'd1;
  endfunction

  function automatic logic [6:0] slot_next(input logic [6:0] slot, input logic [6:0] base,
                                           input logic [6:0] last);
    slot_next = (slot == last) ? base : slot + 7'd1;
  endfunction

  // Pointer advanced by 0 to 4 units, from its rows one and two steps on
  function automatic pointer_t point_step(input pointer_t point, input logic [2:0] units,
                                          input logic [6:0] next0, input logic [6:0] next1,
                                          input logic [6:0] after0, input logic [6:0] after1);
    logic [1:0] step0;
    logic [1:0] step1;
    step0 = point.pair ? 2'(units >> 1) : 2'((4'(units) + 4'd1) >> 1);
    step1 = point.pair ? 2'((4'(units) + 4'd1) >> 1) : 2'(units >> 1);
    point_step.pair = point.pair ^ units[0];
    point_step.row0 = (step0 == 2'd0) ? point.row0 : (step0 == 2'd1) ? next0 : after0;
    point_step.row1 = (step1 == 2'd0) ? point.row1 : (step1 == 2'd1) ? next1 : after1;
  endfunction

  // Rows two steps on wrap from the last row to the second row, or to the base
  // in a region of one row per pair
  function automatic logic [6:0] row_after(input logic [6:0] row, input logic [6:0] base,
                                           input logic [6:0] last);
    logic [6:0] second;
    second = (base == last) ? base : base + 7'd1;
    row_after = (row == last) ? second : (row + 7'd1 == last) ? base : row + 7'd2;
  endfunction

  // Payload DWs left after one more segment
  function automatic logic [6:0] left_after(input logic [6:0] left);
    left_after = (left > 7'd8) ? left - 7'd8 : 7'd0;
  endfunction

  // Expected {eop, dwcnt} of the next segment of a TLP
  function automatic logic [4:0] segment_shape(input logic [6:0] left, input logic digest);
    logic [7:0] total;
    total = 8'(left) + 8'(digest);
    segment_shape = {total <= 8'd8, (total > 8'd8) ? 4'd8 : total[3:0]};
  endfunction

  // Data units of the next segment of a TLP
  function automatic logic [1:0] segment_units(input logic [6:0] left);
    segment_units = (left > 7'd4) ? 2'd2 : 2'(left != 7'd0);
  endfunction

  // Region geometry, set by the layout
  logic [REGIONS-1:0][6:0] data_base;
  logic [REGIONS-1:0][6:0] data_last;
  logic [REGIONS-1:0][6:0] header_base;
  logic [REGIONS-1:0][6:0] header_last;

  // Region state
  logic [REGIONS-1:0][8:0] units_free;
  logic [REGIONS-1:0][7:0] headers_free;
  pointer_t [REGIONS-1:0]  write_point;
  logic [REGIONS-1:0][6:0] header_tail;
  pointer_t [REGIONS-1:0]  read_point;
  logic [REGIONS-1:0][6:0] header_head;
  logic                    layout_active;

  // Open TLP context in S1, the TLP that continues into the next cycle
  logic                    open_accept;
  logic [REGIONS-1:0]      open_select;
  logic [4:0]              open_need;
  logic                    open_overflow;
  logic                    open_malformed;
  pointer_t                open_start;
  logic [6:0]              open_tail;

  // Shape of the TLP in progress as stage A sees it
  logic                    shape_open;
  logic [6:0]              shape_left;
  logic                    shape_digest;
  logic                    shape_bad;

  // Stage A: decode of both slots
  logic [1:0][REGIONS-1:0] a_region;
  logic [1:0]              a_eligible;
  logic [1:0][4:0]         a_need;
  logic [1:0][1:0]         a_units;
  logic [1:0][6:0]         a_left;
  logic [1:0]              a_digest;
  logic [1:0]              a_malformed;
  logic [1:0]              a_mismatch;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0] format;
      logic [4:0] kind;
      logic [9:0] length;
      logic       has_data;
      logic [1:0] class_index;
      logic       vc;
      logic [6:0] payload;
      logic       exact;
      logic       longer;
      format = rq_hdr[s][7:6];
      kind = rq_hdr[s][4:0];
      length = {rq_hdr[s][17:16], rq_hdr[s][31:24]};
      has_data = format[0];
      if ((kind == 5'b00000 && format == 2'b01) || kind[4:3] == 2'b10) begin
        class_index = 2'd0;
      end else if (kind[4:1] == 4'b0101) begin
        class_index = 2'd2;
      end else begin
        class_index = 2'd1;
      end
      vc = cfg_tcvc_map[rq_hdr[s][14:12]];
      a_region[s] = 6'(1 << (vc ? 3'(class_index) + 3'd3 : 3'(class_index)));
      a_malformed[s] = has_data && (length == 10'd0 || length > 10'd64);
      payload = has_data ? length[6:0] : 7'd0;
      a_digest[s] = rq_hdr[s][23];
      a_need[s] = 5'((8'(payload) + 8'd3) >> 2);
      a_units[s] = (payload > 7'd4) ? 2'd2 : 2'(payload != 7'd0);
      a_left[s] = (payload > 7'd8) ? payload - 7'd8 : 7'd0;

      // The digest DW arrives after the payload and is dropped. The counts are
      // compared with the payload directly, so no sum lies on the path from the
      // link layer.
      exact = a_digest[s] ? rq_dwcnt[s] != 4'd0 && payload == 7'(rq_dwcnt[s] - 4'd1)
                          : payload == 7'(rq_dwcnt[s]);
      longer = payload > 7'd8 || (payload == 7'd8 && a_digest[s]);
      a_mismatch[s] = rq_eop[s] ? !(exact && rq_dwcnt[s] <= 4'd8)
                                : !(longer && rq_dwcnt[s] == 4'd8);
    end
  end

  // Continuations. Slot 1 continues the TLP of slot 0 when that one stays open.
  logic [1:0]      a_continue;
  logic [1:0]      a_shape_wrong;
  logic [4:0]      shape0;
  logic [4:0]      shape1;
  logic            digest0;
  logic            bad0;
  logic            open0;
  logic [1:0][1:0] a_segment_units;
  logic [6:0]      payload0;
  logic            second_exact;
  logic            second_longer;
  logic            second_wrong;

  assign payload0 = rq_hdr[0][6] ? rq_hdr[0][30:24] : 7'd0;

  always_comb begin
    a_continue[0] = rq_valid[0] && !rq_sop[0] && shape_open;
    shape0 = segment_shape(shape_left, shape_digest);
    a_shape_wrong[0] = a_continue[0] && {rq_eop[0], rq_dwcnt[0]} != shape0;
    if (rq_valid[0] && rq_sop[0]) begin
      digest0 = a_digest[0];
      bad0 = 1'b0;
      open0 = !rq_eop[0];
    end else if (a_continue[0]) begin
      digest0 = shape_digest;
      bad0 = shape_bad || a_shape_wrong[0];
      open0 = !rq_eop[0];
    end else begin
      digest0 = shape_digest;
      bad0 = shape_bad;
      open0 = shape_open;
    end
    a_continue[1] = rq_valid[1] && !rq_sop[1] && open0;
    shape1 = segment_shape(left_after(shape_left), shape_digest);

    // Second segment of a TLP that starts in slot 0, against its payload
    second_exact = a_digest[0] ? payload0 == 7'(rq_dwcnt[1]) + 7'd7
                               : payload0 == 7'(rq_dwcnt[1]) + 7'd8;
    second_longer = payload0 > 7'd16 || (payload0 == 7'd16 && a_digest[0]);
    second_wrong = rq_eop[1] ? !(second_exact && rq_dwcnt[1] <= 4'd8)
                             : !(second_longer && rq_dwcnt[1] == 4'd8);
    a_shape_wrong[1] = a_continue[1] && (rq_sop[0] ? second_wrong
                                                   : {rq_eop[1], rq_dwcnt[1]} != shape1);
    a_segment_units[0] = rq_sop[0] ? a_units[0] : segment_units(shape_left);
    if (rq_sop[1]) begin
      a_segment_units[1] = a_units[1];
    end else if (rq_valid[0] && rq_sop[0]) begin
      a_segment_units[1] = (payload0 > 7'd12) ? 2'd2 : 2'(payload0 > 7'd8);
    end else if (a_continue[0]) begin
      a_segment_units[1] = segment_units(left_after(shape_left));
    end else begin
      a_segment_units[1] = segment_units(shape_left);
    end
  end

  // Payload left, every candidate formed from the inputs and selected last
  logic [6:0] left_next;

  always_comb begin
    if (rq_valid[1] && rq_sop[1]) begin
      left_next = a_left[1];
    end else if (rq_valid[0] && rq_sop[0]) begin
      if (rq_valid[1]) begin
        left_next = (payload0 > 7'd16) ? payload0 - 7'd16 : 7'd0;
      end else begin
        left_next = a_left[0];
      end
    end else if (a_continue[0]) begin
      left_next = rq_valid[1] ? left_after(left_after(shape_left)) : left_after(shape_left);
    end else begin
      left_next = shape_left;
    end
  end

  always_ff @(posedge clk) begin
    shape_left <= left_next;
    if (rq_valid[1] && rq_sop[1]) begin
      shape_digest <= a_digest[1];
      shape_bad <= 1'b0;
    end else if (a_continue[1]) begin
      shape_digest <= digest0;
      shape_bad <= bad0 || a_shape_wrong[1];
    end else begin
      shape_digest <= digest0;
      shape_bad <= bad0;
    end
    if (!rst_n) begin
      shape_open <= 1'b0;
    end else if (rq_valid[1] && rq_sop[1]) begin
      shape_open <= !rq_eop[1];
    end else if (a_continue[1]) begin
      shape_open <= !rq_eop[1];
    end else begin
      shape_open <= open0;
    end
  end

  // Endings. A TLP that starts in slot 0 may end in slot 1; the TLP open from
  // earlier cycles ends in slot 0 or, after a continuation there, in slot 1.
  logic       a_whole0;
  logic       a_whole_ok0;
  logic [1:0] a_start_bad;
  logic       a_open_end;
  logic       a_open_ok;
  logic       a_open_bad;

  always_comb begin
    a_whole0 = rq_valid[0] && rq_sop[0] && (rq_eop[0] || (a_continue[1] && rq_eop[1]));
    a_whole_ok0 = rq_eop[0] ? rq_ok[0] : rq_ok[1];
    a_start_bad[0] = a_malformed[0] || a_mismatch[0]
                     || (rq_valid[1] && !rq_sop[1] && !rq_eop[0] && second_wrong);
    a_start_bad[1] = a_malformed[1] || a_mismatch[1];
    a_eligible[0] = rq_valid[0] && rq_sop[0] && !a_start_bad[0] && !(a_whole0 && !a_whole_ok0);
    a_eligible[1] = rq_valid[1] && rq_sop[1] && !a_start_bad[1] && !(rq_eop[1] && !rq_ok[1]);
    a_open_end = a_continue[0] && (rq_eop[0] || (a_continue[1] && rq_eop[1]));
    a_open_ok = rq_eop[0] ? rq_ok[0] : rq_ok[1];
    a_open_bad = rq_eop[0] ? bad0 : bad0 || a_shape_wrong[1];
  end

  // Need of the TLP that slot 0 continues next cycle
  logic [4:0] a_open_need;

  // Stage S1 registers
  logic [1:0]              s1_start;
  logic [1:0]              s1_continue;
  logic                    s1_eop1;
  logic                    s1_whole0;
  logic [1:0]              s1_whole_malformed;
  logic                    s1_open_commit;
  logic                    s1_open_drop;
  logic                    s1_open_end_ok;
  logic                    s1_open_bad;
  logic [1:0][255:0]       s1_data;
  logic [1:0][127:0]       s1_hdr;
  logic [1:0][REGIONS-1:0] s1_region;
  logic [1:0][REGIONS-1:0] s1_select;
  logic [1:0][4:0]         s1_need;
  logic [5:0]              s1_need_both;
  logic [5:0]              s1_need_after;
  logic [1:0][1:0]         s1_units;
  logic [2:0]              s1_units_both;
  logic [1:0]              s1_start_bad;

  assign a_open_need = (s1_start[1] && !s1_eop1) ? s1_need[1]
                     : (s1_start[0] && !s1_whole0) ? s1_need[0]
                     : open_need;

  always_ff @(posedge clk) begin
    s1_eop1 <= rq_eop[1];
    s1_data <= rq_data;
    s1_hdr <= rq_hdr;
    s1_region <= a_region;
    s1_need <= a_need;
    s1_need_both <= 6'(a_need[0]) + 6'(a_need[1]);
    s1_need_after <= 6'(a_need[1]) - 6'(a_open_need);
    s1_units <= a_segment_units;
    s1_units_both <= 3'(a_segment_units[0]) + 3'(a_segment_units[1]);
    s1_start_bad <= a_start_bad;
    s1_whole0 <= a_whole0;
    s1_whole_malformed[0] <= a_whole0 && a_whole_ok0 && a_start_bad[0];
    s1_whole_malformed[1] <= rq_valid[1] && rq_sop[1] && rq_eop[1] && rq_ok[1] && a_start_bad[1];
    s1_open_commit <= a_open_end && a_open_ok && !a_open_bad;
    s1_open_drop <= a_open_end && !(a_open_ok && !a_open_bad);
    s1_open_end_ok <= a_open_end && a_open_ok;
    s1_open_bad <= a_open_bad;
    if (!rst_n) begin
      s1_start <= '0;
      s1_continue <= '0;
      s1_select <= '0;
    end else begin
      s1_start <= rq_valid & rq_sop;
      s1_continue <= a_continue;
      for (int s = 0; s < 2; s++) begin
        s1_select[s] <= a_eligible[s] ? a_region[s] : '0;
      end
    end
  end

  // Slot kinds
  logic start0;
  logic start1;
  logic continue0;
  logic continue1;
  logic drop;

  assign start0 = s1_start[0];
  assign start1 = s1_start[1];
  assign continue0 = s1_continue[0];
  assign continue1 = s1_continue[1];
  assign drop = s1_open_drop && open_accept;

  // Space released by the read side and space returned by a drop both apply in
  // S1, also in one region together
  logic               release_valid;
  logic [REGIONS-1:0] release_select;
  logic [4:0]         release_units;
  logic [REGIONS-1:0] return_select;
  logic [REGIONS-1:0] give_select;
  logic [5:0]         release_and_return;

  assign return_select = drop ? open_select : '0;
  assign give_select = release_valid ? release_select : '0;
  assign release_and_return = 6'(release_units) + 6'(open_need);

  // Space checks against the region counters, all in parallel
  logic [REGIONS-1:0] fit0;
  logic [REGIONS-1:0] fit1;
  logic [REGIONS-1:0] fit_both;
  logic [REGIONS-1:0] header_one;
  logic [REGIONS-1:0] header_two;
  logic [REGIONS-1:0] both;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      logic fit1_plain;
      logic fit1_returned;
      // Both outcomes of a drop in slot 0 are checked, and the drop selects
      fit1_plain = units_free[r] >= 9'(s1_need[1]);
      fit1_returned = signed'({1'b0, units_free[r]}) >= 10'(signed'(s1_need_after));
      fit0[r] = units_free[r] >= 9'(s1_need[0]);
      fit1[r] = return_select[r] ? fit1_returned : fit1_plain;
      fit_both[r] = units_free[r] >= 9'(s1_need_both);
      header_one[r] = headers_free[r] != 8'd0 || return_select[r];
      header_two[r] = headers_free[r][7:1] != 7'd0;
      both[r] = s1_select[0][r] && s1_select[1][r];
    end
  end

  // Every region takes its own decisions, so the counters never wait for the
  // decision of another region
  logic [REGIONS-1:0] take0;
  logic [REGIONS-1:0] take1;
  logic               accept0;
  logic               accept1;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      // A start that follows a refused start in its region is refused too, so
      // that slot 1's pair never waits for slot 0's decision
      take0[r] = !layout_active && s1_select[0][r] && fit0[r] && header_one[r];
      if (both[r]) begin
        take1[r] = take0[r] && fit_both[r] && header_two[r];
      end else begin
        take1[r] = !layout_active && s1_select[1][r] && fit1[r] && header_one[r];
      end
    end
    accept0 = take0 != '0;
    accept1 = take1 != '0;
  end

  // Region counters
  logic [REGIONS-1:0][8:0] units_free_next;
  logic [REGIONS-1:0][7:0] headers_free_next;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      logic [8:0] give;
      logic [7:0] header_give;
      if (return_select[r]) begin
        give = give_select[r] ? 9'(release_and_return) : 9'(open_need);
      end else begin
        give = give_select[r] ? 9'(release_units) : 9'd0;
      end
      header_give = 8'(give_select[r]) + 8'(return_select[r]);
      case ({take1[r], take0[r]})
        2'b11: begin
          units_free_next[r] = units_free[r] + give - 9'(s1_need_both);
          headers_free_next[r] = headers_free[r] + header_give - 8'd2;
        end
        2'b10: begin
          units_free_next[r] = units_free[r] + give - 9'(s1_need[1]);
          headers_free_next[r] = headers_free[r] + header_give - 8'd1;
        end
        2'b01: begin
          units_free_next[r] = units_free[r] + give - 9'(s1_need[0]);
          headers_free_next[r] = headers_free[r] + header_give - 8'd1;
        end
        default: begin
          units_free_next[r] = units_free[r] + give;
          headers_free_next[r] = headers_free[r] + header_give;
        end
      endcase
    end
  end

  // Write pointers. Slot 0 writes at its TLP's region pointer. Slot 1 starts from
  // the same pointer when it continues that TLP or starts in the same region,
  // and steps over slot 0's units; every value that depends on a decision of
  // this cycle is formed for both outcomes and selected last.
  logic [REGIONS-1:0] region0;
  logic [REGIONS-1:0] region1;
  logic               write0;
  logic               write1;
  logic               same_write;
  logic               step_over;

  assign region0 = start0 ? s1_region[0] : continue0 ? open_select : '0;
  assign region1 = continue1 ? region0 : s1_region[1];
  assign write0 = start0 ? accept0 : continue0 && open_accept && !s1_open_drop;
  assign write1 = continue1 ? write0 : start1 && accept1;
  assign same_write = continue1 || (start1 && (s1_region[1] & region0) != '0);

  // Slot 0 may write: a start that is eligible, or a continuation still stored.
  // Wherever slot 1 writes behind slot 0 in one region, slot 0 writes too, so
  // every placement of slot 1 can use this early term instead of write0.
  logic step_early;

  assign step_early = start0 ? s1_select[0] != '0 : continue0 && open_accept && !s1_open_drop;
  assign step_over = same_write && step_early;

  // Units written into each region, from the region's own decisions
  logic [REGIONS-1:0] add0;
  logic [REGIONS-1:0] add1;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      add0[r] = start0 ? take0[r] : continue0 && open_accept && !s1_open_drop && open_select[r];
      add1[r] = start1 ? take1[r] : continue1 && add0[r];
    end
  end

  // Every region forms its pointer stepped by the unit counts of this cycle
  // from its own registers; the late decisions only select among them.
  pointer_t [REGIONS-1:0] step_first;
  pointer_t [REGIONS-1:0] step_second;
  pointer_t [REGIONS-1:0] step_both;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      logic [6:0] next0;
      logic [6:0] next1;
      logic [6:0] after0;
      logic [6:0] after1;
      next0 = row_next(write_point[r].row0, data_base[r], data_last[r]);
      next1 = row_next(write_point[r].row1, data_base[r], data_last[r]);
      after0 = row_after(write_point[r].row0, data_base[r], data_last[r]);
      after1 = row_after(write_point[r].row1, data_base[r], data_last[r]);
      step_first[r] = point_step(write_point[r], 3'(s1_units[0]), next0, next1, after0, after1);
      step_second[r] = point_step(write_point[r], 3'(s1_units[1]), next0, next1, after0, after1);
      step_both[r] = point_step(write_point[r], s1_units_both, next0, next1, after0, after1);
    end
  end

  // Start of a dropped TLP, stepped by slot 1's units
  pointer_t open_second;

  always_comb begin
    logic [6:0] open_base;
    logic [6:0] open_last;
    logic [6:0] next0;
    logic [6:0] next1;
    open_base = '0;
    open_last = '0;
    for (int r = 0; r < REGIONS; r++) begin
      open_base = open_base | (open_select[r] ? data_base[r] : 7'd0);
      open_last = open_last | (open_select[r] ? data_last[r] : 7'd0);
    end
    next0 = row_next(open_start.row0, open_base, open_last);
    next1 = row_next(open_start.row1, open_base, open_last);
    open_second = point_step(open_start, 3'(s1_units[1]), next0, next1, next0, next1);
  end

  // Positions of both slots
  pointer_t   point0;
  pointer_t   point0_step;
  pointer_t   point1;
  logic [6:0] tail0;
  logic [6:0] tail1_base;

  always_comb begin
    pointer_t   other;
    logic [6:0] other_tail;
    logic       start_pair;
    logic       other_pair;
    point0 = '0;
    point0_step = '0;
    other = '0;
    tail0 = '0;
    other_tail = '0;
    start_pair = 1'b0;
    other_pair = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      point0 = point0 | (region0[r] ? write_point[r] : '0);
      point0_step = point0_step | (region0[r] ? step_first[r] : '0);
      tail0 = tail0 | (s1_region[0][r] ? header_tail[r] : 7'd0);
      other = other | (region1[r] ? write_point[r] : '0);
      other_tail = other_tail | (s1_region[1][r] ? header_tail[r] : 7'd0);
      start_pair = start_pair | (s1_region[0][r] && write_point[r].pair);
      other_pair = other_pair | (s1_region[1][r] && write_point[r].pair);
    end

    // The pairs steer the buffer pushes, so they avoid the open region's select.
    // Every segment of a TLP but its last holds two units by the header's shape,
    // so an open TLP writes at the pair where it started.
    point0.pair = start0 ? start_pair : open_start.pair;
    if (!same_write) begin
      point1 = other;
      point1.pair = other_pair;
    end else if (drop) begin
      point1 = open_start;
    end else if (step_over) begin
      point1 = point0_step;
      point1.pair = point0.pair ^ s1_units[0][0];
    end else begin
      point1 = point0;
    end
    if (drop && (s1_region[1] & open_select) != '0) begin
      tail1_base = open_tail;
    end else if ((s1_region[1] & s1_region[0]) != '0 && start0) begin
      tail1_base = tail0;
    end else begin
      tail1_base = other_tail;
    end
  end

  // Header entries. Header regions start even and are even in size, so the
  // bank alternates and a step of two only moves the entry pair.
  logic                    skip_header1;
  logic [6:0]              tail1;
  logic [REGIONS-1:0][6:0] tail_one;
  logic [REGIONS-1:0][6:0] tail_two;
  logic [6:0]              tail0_one;
  logic [6:0]              open_tail_one;

  always_comb begin
    logic [6:0] open_base;
    logic [6:0] open_last;
    tail0_one = '0;
    open_base = '0;
    open_last = '0;
    for (int r = 0; r < REGIONS; r++) begin
      logic wrap;
      wrap = header_tail[r][6:1] == header_last[r][6:1];
      tail_one[r] = !header_tail[r][0] ? {header_tail[r][6:1], 1'b1}
                    : wrap ? header_base[r] : {header_tail[r][6:1] + 6'd1, 1'b0};
      tail_two[r] = wrap ? {header_base[r][6:1], header_tail[r][0]}
                         : {header_tail[r][6:1] + 6'd1, header_tail[r][0]};
      tail0_one = tail0_one | (s1_region[0][r] ? tail_one[r] : 7'd0);
      open_base = open_base | (open_select[r] ? header_base[r] : 7'd0);
      open_last = open_last | (open_select[r] ? header_last[r] : 7'd0);
    end
    open_tail_one = slot_next(open_tail, open_base, open_last);
  end

  assign skip_header1 = start0 && (s1_select[0] & s1_region[1]) != '0;
  assign tail1 = skip_header1 ? tail0_one : tail1_base;

  // Stored header. A stored TLP with data has 1 to 64 DW, so Length[9:8] are
  // zero and TD is cleared; these three bits carry the read side's decode
  // (single beat, odd unit count, two beats) and are restored on the way out.
  logic [1:0][127:0] stored_hdr;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [6:0] dw;
      logic       single;
      logic       double;
      logic       odd;
      dw = s1_hdr[s][30:24];
      single = dw[6:4] == 3'd0 && (!dw[3] || dw[2:0] == 3'd0);
      double = (dw[6:4] == 3'd0 && dw[3] && dw[2:0] != 3'd0) || (dw[6:4] == 3'd1 && dw[3:0] == 4'd0);
      odd = dw[2] ^ (dw[1:0] != 2'd0);
      stored_hdr[s] = s1_hdr[s];
      stored_hdr[s][23] = s1_hdr[s][6] && double;
      if (s1_hdr[s][6]) begin
        stored_hdr[s][17:16] = {odd, single};
      end
    end
  end

  // Pair and bank pushes
  logic [1:0]             pair_place;
  logic [1:0][1:0]        pair_push;
  logic [1:0][1:0][6:0]   pair_push_row;
  logic [1:0][1:0][127:0] pair_push_data;
  logic [3:0]             bank_place;
  logic [3:0][1:0]        bank_push;
  logic [3:0][1:0][5:0]   bank_push_row;
  logic [3:0][1:0][127:0] bank_push_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_place[p] = step_early && (s1_units[0] == 2'd2
                                     || (s1_units[0] == 2'd1 && point0.pair == 1'(p)));
      pair_push[p][0] = write0 && (s1_units[0] == 2'd2
                                   || (s1_units[0] == 2'd1 && point0.pair == 1'(p)));
      pair_push_row[p][0] = (p == 0) ? point0.row0 : point0.row1;
      pair_push_data[p][0] = (point0.pair == 1'(p)) ? s1_data[0][127:0] : s1_data[0][255:128];
      pair_push[p][1] = write1 && (s1_units[1] == 2'd2
                                   || (s1_units[1] == 2'd1 && point1.pair == 1'(p)));
      pair_push_row[p][1] = (p == 0) ? point1.row0 : point1.row1;
      pair_push_data[p][1] = (point1.pair == 1'(p)) ? s1_data[1][127:0] : s1_data[1][255:128];
    end
    for (int b = 0; b < 4; b++) begin
      logic vc;
      vc = b >= 2;
      bank_place[b] = start0 && s1_select[0] != '0 && (s1_region[0][5:3] != '0) == vc
                      && tail0[0] == 1'(b % 2);
      bank_push[b][0] = start0 && accept0 && (s1_region[0][5:3] != '0) == vc
                        && tail0[0] == 1'(b % 2);
      bank_push[b][1] = start1 && accept1 && (s1_region[1][5:3] != '0) == vc
                        && (tail1_base[0] ^ skip_header1) == 1'(b % 2);
      bank_push_row[b][0] = tail0[6:1];
      bank_push_row[b][1] = tail1[6:1];
      bank_push_data[b][0] = stored_hdr[0];
      bank_push_data[b][1] = stored_hdr[1];
    end
  end

  // Open TLP context, loaded from the slot whose TLP stays open
  always_ff @(posedge clk) begin
    if (start1 && !s1_eop1) begin
      open_accept <= accept1;
      open_select <= s1_region[1];
      open_need <= s1_need[1];
      open_overflow <= !accept1 && s1_select[1] != '0;
      open_malformed <= s1_start_bad[1];
      open_start <= point1;
      open_tail <= tail1;
    end else if (start0 && !s1_whole0) begin
      open_accept <= accept0;
      open_select <= s1_region[0];
      open_need <= s1_need[0];
      open_overflow <= !accept0 && s1_select[0] != '0;
      open_malformed <= s1_start_bad[0];
      open_start <= point0;
      open_tail <= tail0;
    end
  end

  // Commits and error events. Only a good ending counts an event, because a TLP
  // that ends bad was never stored.
  logic [1:0]              commit;
  logic [1:0][REGIONS-1:0] commit_region;
  logic [1:0]              overflow_event;
  logic [1:0]              malformed_event;

  always_comb begin
    if (start0) begin
      commit[0] = s1_whole0 && accept0;
      overflow_event[0] = s1_whole0 && s1_select[0] != '0 && !accept0;
      malformed_event[0] = s1_whole_malformed[0];
    end else begin
      commit[0] = s1_open_commit && open_accept;
      overflow_event[0] = s1_open_end_ok && open_overflow;
      malformed_event[0] = s1_open_end_ok && (open_malformed || (open_accept && s1_open_bad));
    end
    commit_region[0] = start0 ? s1_region[0] : open_select;
    commit[1] = start1 && s1_eop1 && accept1;
    commit_region[1] = s1_region[1];
    overflow_event[1] = start1 && s1_eop1 && s1_select[1] != '0 && !accept1;
    malformed_event[1] = s1_whole_malformed[1];
  end

  // Region registers
  logic [2:0]       layout_step;
  logic [REGIONS-1:0] layout_select;
  logic [5:0][7:0]  limit_hdr;
  logic [5:0][11:0] limit_data;
  logic [6:0]       layout_row;
  logic [6:0]       layout_slot;
  logic [7:0]       layout_units;
  logic [7:0]       layout_headers;
  logic             layout_closed;
  logic             layout_write;
  logic [7:0]       region_units;
  logic [7:0]       region_headers;

  // An infinite credit limit (0) leaves the region without space
  assign layout_select = 6'(1 << layout_step);
  assign layout_closed = limit_hdr[layout_step] == 8'd0 || limit_data[layout_step] == 12'd0;
  assign layout_units = layout_closed ? 8'd0
                        : 8'((limit_data[layout_step][8:0] + 9'd1) >> 1);
  assign layout_headers = layout_closed ? 8'd0 : (limit_hdr[layout_step] + 8'd1) & 8'hFE;

  // Next pointers as a flat select. A returned TLP never meets a write of
  // slot 0 or a second header in its region.
  pointer_t [REGIONS-1:0]  write_point_next;
  logic [REGIONS-1:0][6:0] header_tail_next;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      logic hold;
      logic tail_hold;
      logic tail_one_step;
      hold = !return_select[r] && !add0[r] && !add1[r];
      write_point_next[r] = ({$bits(pointer_t){return_select[r] && add1[r]}} & open_second)
                            | ({$bits(pointer_t){return_select[r] && !add1[r]}} & open_start)
                            | ({$bits(pointer_t){add0[r] && add1[r]}} & step_both[r])
                            | ({$bits(pointer_t){add0[r] && !add1[r]}} & step_first[r])
                            | ({$bits(pointer_t){!return_select[r] && !add0[r] && add1[r]}}
                               & step_second[r])
                            | ({$bits(pointer_t){hold}} & write_point[r]);
      tail_hold = !return_select[r] && !take0[r] && !take1[r];
      tail_one_step = take0[r] != take1[r] && !return_select[r];
      header_tail_next[r] = ({7{take0[r] && take1[r]}} & tail_two[r])
                            | ({7{tail_one_step}} & tail_one[r])
                            | ({7{return_select[r] && take1[r]}} & open_tail_one)
                            | ({7{return_select[r] && !take1[r]}} & open_tail)
                            | ({7{tail_hold}} & header_tail[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units_free <= '0;
      headers_free <= '0;
      write_point <= '0;
      header_tail <= '0;
    end else begin
      units_free <= units_free_next;
      headers_free <= headers_free_next;
      write_point <= write_point_next;
      header_tail <= header_tail_next;
      if (layout_write) begin
        for (int r = 0; r < REGIONS; r++) begin
          if (layout_select[r]) begin
            units_free[r] <= {region_units, 1'b0};
            headers_free[r] <= region_headers;
            write_point[r] <= '{pair: 1'b0, row1: layout_row, row0: layout_row};
            header_tail[r] <= layout_slot;
          end
        end
      end
    end
  end

  // Write buffers and stores
  logic [1:0]        pair_wen;
  logic [1:0][6:0]   pair_waddr;
  logic [1:0][127:0] pair_wdata;
  logic [1:0]        pair_ren;
  logic [1:0][6:0]   pair_raddr;
  logic [1:0][127:0] pair_rdata;
  logic [3:0]        bank_wen;
  logic [3:0][5:0]   bank_waddr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0]        bank_ren;
  logic [3:0][5:0]   bank_raddr;
  logic [3:0][127:0] bank_rdata;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    rx_queue_write_buffer #(
      .DATA_WIDTH(128),
      .ADDR_WIDTH(7),
      .DEPTH     (PAIR_DEPTH)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .place    (pair_place[p]),
      .push     (pair_push[p]),
      .push_addr(pair_push_row[p]),
      .push_data(pair_push_data[p]),
      .wen      (pair_wen[p]),
      .waddr    (pair_waddr[p]),
      .wdata    (pair_wdata[p])
    );

    sram_data u_store (
      .clk  (clk),
      .wen  (pair_wen[p]),
      .waddr(pair_waddr[p]),
      .wdata(pair_wdata[p]),
      .ren  (pair_ren[p]),
      .raddr(pair_raddr[p]),
      .rdata(pair_rdata[p])
    );
  end

  // Bank index is vc * 2 + bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rx_queue_write_buffer #(
      .DATA_WIDTH(128),
      .ADDR_WIDTH(6),
      .DEPTH     (BANK_DEPTH)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .place    (bank_place[b]),
      .push     (bank_push[b]),
      .push_addr(bank_push_row[b]),
      .push_data(bank_push_data[b]),
      .wen      (bank_wen[b]),
      .waddr    (bank_waddr[b]),
      .wdata    (bank_wdata[b])
    );

    sram_header u_store (
      .clk  (clk),
      .wen  (bank_wen[b]),
      .waddr(bank_waddr[b]),
      .wdata(bank_wdata[b]),
      .ren  (bank_ren[b]),
      .raddr(bank_raddr[b]),
      .rdata(bank_rdata[b])
    );
  end

  // Publication waits until the buffers have written every unit of the TLP
  logic [PUBLISH_DELAY-1:0][1:0]      publish_valid;
  logic [PUBLISH_DELAY-1:0][1:0][2:0] publish_region;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      publish_region[0][s] <= {commit_region[s][5:3] != '0,
                               commit_region[s][2] || commit_region[s][5],
                               commit_region[s][1] || commit_region[s][4]};
    end
    for (int k = 1; k < PUBLISH_DELAY; k++) begin
      publish_region[k] <= publish_region[k-1];
    end
    if (!rst_n) begin
      publish_valid <= '0;
    end else begin
      publish_valid[0] <= commit;
      for (int k = 1; k < PUBLISH_DELAY; k++) begin
        publish_valid[k] <= publish_valid[k-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pub_valid[s] = publish_valid[PUBLISH_DELAY-1][s];
      pub_vc[s] = publish_region[PUBLISH_DELAY-1][s][2];
      pub_type[s] = publish_region[PUBLISH_DELAY-1][s][1:0];
    end
  end

  // Error counts, up to two events per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_overflow <= '0;
      malformed <= '0;
    end else begin
      rx_overflow <= 2'(overflow_event[0]) + 2'(overflow_event[1]);
      malformed <= 2'(malformed_event[0]) + 2'(malformed_event[1]);
    end
  end

  // Read side
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_HEADER,
    READ_RUN
  } read_state_t;

  typedef enum logic [1:0] {
    BEAT_FIRST,
    BEAT_SPECULATIVE,
    BEAT_NORMAL
  } beat_kind_t;

  read_state_t        read_state;
  logic [REGIONS-1:0] read_select;
  pointer_t           read_first;
  pointer_t           read_next;
  logic [6:0]         read_next_row1;
  logic [6:0]         read_next_row0;
  logic [3:0]         beat_total;
  logic [3:0]         beats_issued;
  logic [4:0]         read_units;
  logic               advance;
  logic               issue_first;
  logic               issue_beat;
  logic               read_last;
  logic [REGIONS-1:0] start_select;
  pointer_t           start_point;
  logic [6:0]         start_head;
  logic [6:0]         start_next0;
  logic [6:0]         start_next1;
  logic [6:0]         read_base;
  logic [6:0]         read_last_row;
  logic [6:0]         decode_dw;
  logic [4:0]         decode_units;
  logic [3:0]         decode_beats;
  logic [4:0]         total_units;
  pointer_t           end_point;

  assign advance = !beat_valid || beat_take;

  // Header decode from the bank output of the TLP being read, mostly from the
  // bits that the write side stored for it
  logic [127:0] header_out;
  logic         decode_data;
  logic         decode_single;
  logic         decode_double;
  logic [1:0]   decode_tail;
  logic [1:0]   run_tail;

  assign decode_data = header_out[6];
  assign decode_dw = decode_data ? header_out[30:24] : 7'd0;
  assign decode_units = 5'((8'(decode_dw) + 8'd3) >> 2);
  assign decode_beats = (decode_dw == 7'd0) ? 4'd1 : 4'((8'(decode_dw) + 8'd7) >> 3);
  assign decode_single = !decode_data || header_out[16];
  assign decode_double = header_out[23];
  assign decode_tail = !decode_data ? 2'd0 : header_out[17] ? 2'd1 : 2'd2;
  assign run_tail = (read_units == 5'd0) ? 2'd0 : read_units[0] ? 2'd1 : 2'd2;
  assign total_units = (read_state == READ_HEADER) ? decode_units : read_units;

  // Start candidates of every region, from its own registers, selected last
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      start_select[r] = rd_vc == (r >= 3) && rd_type == 2'(r % 3);
    end
    start_point = '0;
    start_head = '0;
    start_next0 = '0;
    start_next1 = '0;
    read_base = '0;
    read_last_row = '0;
    for (int r = 0; r < REGIONS; r++) begin
      start_point = start_point | (start_select[r] ? read_point[r] : '0);
      start_head = start_head | (start_select[r] ? header_head[r] : 7'd0);
      start_next0 = start_next0 | (start_select[r] ? row_next(read_point[r].row0, data_base[r],
                                                              data_last[r]) : 7'd0);
      start_next1 = start_next1 | (start_select[r] ? row_next(read_point[r].row1, data_base[r],
                                                              data_last[r]) : 7'd0);
      read_base = read_base | (read_select[r] ? data_base[r] : 7'd0);
      read_last_row = read_last_row | (read_select[r] ? data_last[r] : 7'd0);
    end
  end

  // A single-beat TLP ends in the header cycle from its first pointer; a longer
  // one ends when its last beat is issued
  assign rd_ready = advance && read_state == READ_IDLE && !layout_active;
  assign issue_first = rd_ready && rd_start;
  assign issue_beat = advance && (read_state == READ_HEADER
                                  || (read_state == READ_RUN && beats_issued < beat_total));
  assign read_last = (read_state == READ_HEADER && (decode_single || (advance && decode_double)))
                     || (read_state == READ_RUN && issue_beat && beats_issued + 4'd1 == beat_total);

  // End pointer, every candidate formed from registers and selected last
  pointer_t first_one;
  pointer_t first_two;
  pointer_t next_one;
  pointer_t next_two;
  pointer_t first_end;
  pointer_t header_end;
  pointer_t run_end;

  always_comb begin
    logic [6:0] first_row0;
    logic [6:0] first_row1;
    logic [6:0] next_row0;
    logic [6:0] next_row1;
    first_row0 = row_next(read_first.row0, read_base, read_last_row);
    first_row1 = row_next(read_first.row1, read_base, read_last_row);
    next_row0 = row_next(read_next.row0, read_base, read_last_row);
    next_row1 = row_next(read_next.row1, read_base, read_last_row);
    first_one = point_step(read_first, 3'd1, first_row0, first_row1, first_row0, first_row1);
    first_two = point_step(read_first, 3'd2, first_row0, first_row1, first_row0, first_row1);
    next_one = point_step(read_next, 3'd1, next_row0, next_row1, next_row0, next_row1);
    next_two = point_step(read_next, 3'd2, next_row0, next_row1, next_row0, next_row1);
    case (decode_tail)
      2'd0:    first_end = read_first;
      2'd1:    first_end = first_one;
      default: first_end = first_two;
    endcase
    case (decode_tail)
      2'd0:    header_end = read_next;
      2'd1:    header_end = next_one;
      default: header_end = next_two;
    endcase
    case (run_tail)
      2'd0:    run_end = read_next;
      2'd1:    run_end = next_one;
      default: run_end = next_two;
    endcase
    if (read_state == READ_HEADER) begin
      end_point = decode_single ? first_end : header_end;
    end else begin
      end_point = run_end;
    end
  end

  // The pair bit moves only at a TLP start, so read_first holds it for both pointers
  assign read_next = '{pair: read_first.pair,
                       row1: read_next_row1,
                       row0: read_next_row0};

  // Store read ports
  always_comb begin
    pair_ren = {2{issue_first || issue_beat}};
    pair_raddr[0] = issue_first ? start_point.row0 : read_next.row0;
    pair_raddr[1] = issue_first ? start_point.row1 : read_next.row1;
    for (int b = 0; b < 4; b++) begin
      bank_ren[b] = issue_first && 2'(b) == {rd_vc, start_head[0]};
      bank_raddr[b] = start_head[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      read_select <= start_select;
      read_first <= start_point;
      read_next_row1 <= start_next1;
      read_next_row0 <= start_next0;
      beats_issued <= 4'd1;
    end else if (issue_beat) begin
      read_next_row1 <= row_next(read_next_row1, read_base, read_last_row);
      read_next_row0 <= row_next(read_next_row0, read_base, read_last_row);
      beats_issued <= beats_issued + 4'd1;
    end
    if (read_state == READ_HEADER) begin
      beat_total <= decode_beats;
      read_units <= decode_units;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else if (issue_first) begin
      read_state <= READ_HEADER;
    end else if (read_last) begin
      read_state <= READ_IDLE;
    end else if (issue_beat) begin
      read_state <= READ_RUN;
    end
  end

  // Beat stage, the store outputs hold while no read is issued
  logic       stage_valid;
  (* fsm_encoding = "none" *)
  beat_kind_t stage_kind;
  logic       stage_last;
  logic       stage_vc;
  logic       stage_odd;

  assign header_out = bank_rdata[{stage_vc, stage_odd}];

  always_ff @(posedge clk) begin
    if (issue_first) begin
      stage_kind <= BEAT_FIRST;
      stage_vc <= rd_vc;
      stage_odd <= start_head[0];
      stage_last <= 1'b0;
    end else if (issue_beat) begin
      stage_kind <= (read_state == READ_HEADER) ? BEAT_SPECULATIVE : BEAT_NORMAL;
      stage_last <= beats_issued + 4'd1 == beat_total;
    end
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      // The beat issued in the header cycle is valid only for a longer TLP
      stage_valid <= issue_first || (issue_beat && !(read_state == READ_HEADER && decode_single));
    end
  end

  always_comb begin
    beat_valid = stage_valid;
    beat_sop = stage_kind == BEAT_FIRST;
    case (stage_kind)
      BEAT_FIRST:       beat_eop = decode_single;
      BEAT_SPECULATIVE: beat_eop = beat_total == 4'd2;
      default:          beat_eop = stage_last;
    endcase
    beat_vc = stage_vc;
    beat_hdr = header_out;
    beat_hdr[23] = 1'b0;
    if (decode_data) begin
      beat_hdr[17:16] = 2'b00;
    end
    beat_data = read_first.pair ? {pair_rdata[0], pair_rdata[1]} : {pair_rdata[1], pair_rdata[0]};
  end

  // Release of a delivered TLP's space and credits in the cycle after its last
  // beat is issued; units equal data credits because the digest is not stored.
  // The region and count are loaded in every cycle of a read, so they do not
  // wait for the fabric's ready.
  always_ff @(posedge clk) begin
    if (read_state != READ_IDLE) begin
      release_select <= read_select;
      release_units <= total_units;
    end
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_point <= '0;
      header_head <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (issue_first && start_select[r]) begin
          header_head[r] <= slot_next(header_head[r], header_base[r], header_last[r]);
        end
        // Written in every cycle of a read, so that only the data path depends on
        // the header; the value of the read's last cycle stays
        if (read_state != READ_IDLE && read_select[r]) begin
          read_point[r] <= end_point;
        end
        if (layout_write && layout_select[r]) begin
          read_point[r] <= '{pair: 1'b0, row1: layout_row, row0: layout_row};
          header_head[r] <= layout_slot;
        end
      end
    end
  end

  // Layout at fc_init, one region every two cycles once nothing is stored or in
  // flight; the first cycle registers the region's size
  // The count of stored headers follows the decisions one cycle later
  logic       layout_pending;
  logic [8:0] headers_held;
  logic [1:0] held_add;
  logic [1:0] held_remove;
  logic       queues_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headers_held <= '0;
      held_add <= '0;
      held_remove <= '0;
      queues_empty <= 1'b0;
    end else begin
      held_add <= {start1 && accept1, start0 && accept0};
      held_remove <= {release_valid, drop};
      headers_held <= headers_held + 9'(held_add[0]) + 9'(held_add[1]) - 9'(held_remove[0])
                      - 9'(held_remove[1]);
      queues_empty <= headers_held == 9'd0 && held_add == 2'b00 && !shape_open
                      && s1_start == 2'b00 && s1_continue == 2'b00 && rq_valid == 2'b00
                      && read_state == READ_IDLE && !release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fc_init) begin
      limit_hdr <= cfg_hdr_limit;
      limit_data <= cfg_data_limit;
    end
    region_units <= layout_units;
    region_headers <= layout_headers;
    if (!rst_n) begin
      layout_pending <= 1'b0;
      layout_active <= 1'b0;
      layout_write <= 1'b0;
      layout_step <= '0;
      layout_row <= '0;
      layout_slot <= '0;
    end else if (fc_init) begin
      layout_pending <= 1'b1;
      layout_active <= 1'b0;
      layout_write <= 1'b0;
    end else if (layout_pending && !layout_active && queues_empty) begin
      layout_active <= 1'b1;
      layout_write <= 1'b0;
      layout_step <= '0;
      layout_row <= '0;
      layout_slot <= '0;
    end else if (layout_active && !layout_write) begin
      layout_write <= 1'b1;
    end else if (layout_active) begin
      layout_write <= 1'b0;
      layout_row <= layout_row + 7'(region_units);
      layout_slot <= (layout_step == 3'd2) ? 7'd0 : layout_slot + 7'(region_headers);
      if (layout_step == 3'(REGIONS - 1)) begin
        layout_active <= 1'b0;
        layout_pending <= 1'b0;
      end
      layout_step <= layout_step + 3'd1;
    end
  end

  // The DL sends no InitFC1 until this rises, so every credit that it advertises has its space free
  // in the new regions
  assign layout_ready = !layout_pending;
  // Nothing stored or in flight: rx_dll holds the link down after a link fall until this rises
  assign queues_drained = queues_empty;

  // Geometry, last row and last entry of each region. It needs no reset,
  // because a region holds no space until the layout has written it.
  always_ff @(posedge clk) begin
    if (rst_n && layout_write) begin
      for (int r = 0; r < REGIONS; r++) begin
        if (layout_select[r]) begin
          data_base[r] <= layout_row;
          data_last[r] <= layout_row + 7'(region_units) - 7'd1;
          header_base[r] <= layout_slot;
          header_last[r] <= layout_slot + 7'(region_headers) - 7'd1;
        end
      end
    end
  end

  // Credits allocated, counted only for TLPs stored under the current limits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_hdr_alloc <= '0;
      fc_data_alloc <= '0;
      fc_freed <= '0;
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        fc_freed[r] <= 1'b0;
        if (fc_init) begin
          fc_hdr_alloc[r] <= cfg_hdr_limit[r];
          fc_data_alloc[r] <= cfg_data_limit[r];
        end else if (give_select[r] && !layout_pending) begin
          fc_hdr_alloc[r] <= fc_hdr_alloc[r] + 8'd1;
          fc_data_alloc[r] <= fc_data_alloc[r] + 12'(release_units);
          fc_freed[r] <= 1'b1;
        end
      end
    end
  end

  // Segment order of the link layer, and the pair of an open TLP
  always_ff @(posedge clk) begin
    logic open_pair;
    open_pair = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      open_pair = open_pair | (open_select[r] && write_point[r].pair);
    end
    if (rst_n) begin
      assert (!(continue0 && write0 && s1_units[0] != 2'd0) || open_pair == open_start.pair)
        else $error("rx_queue: open TLP left its start pair");
      assert (!rq_valid[1] || rq_valid[0])
        else $error("rx_queue: slot 1 carries a segment without slot 0");
      assert (!(rq_valid[1] && rq_sop[1] && !rq_eop[0]))
        else $error("rx_queue: slot 1 starts a TLP while slot 0 continues");
      assert (!(rq_valid[1] && !rq_sop[1] && !a_continue[1]))
        else $error("rx_queue: slot 1 continues no TLP");
    end
  end

endmodule
