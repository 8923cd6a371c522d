// 128b/130b block aligner for one lane. An EIEOS detector watches the raw
// stream at all 32 bit offsets and sets the block boundary; a tracker then
// follows the sync headers, reading 10 bits ahead of each word so that SKP
// ordered sets of 8 to 24 symbols end on their SKP_END or SKP_END_CTL word.
// Each word is extracted in two stages from the three newest input words.
// Everything after the input register runs on step_clk, the rx clock gated
// by the input valid, so a cycle without PIPE data advances nothing.

module lane_aligner (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic [31:0] pipe_data,
  input  logic        pipe_valid,
  output logic        out_write,
  output logic [1:0]  out_kind,
  output logic [31:0] out_data,
  output logic        step,
  output logic        scrambler_advance,
  output logic        scrambler_seed,
  output logic        scrambled,
  output logic        locked
);

  localparam logic [1:0] BLOCK_DATA = 2'd0;
  localparam logic [1:0] BLOCK_SKP = 2'd1;
  localparam logic [1:0] BLOCK_SDS = 2'd2;
  localparam logic [1:0] BLOCK_OTHER = 2'd3;

  localparam logic [1:0] ENTRY_DATA = 2'd0;
  localparam logic [1:0] ENTRY_SKP = 2'd1;
  localparam logic [1:0] ENTRY_ALIGN = 2'd2;

  // Input register and window
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] word_c;
  logic        in_valid;
  logic [1:0]  fill;

  always_ff @(posedge clk) begin
    word_a <= pipe_data;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pipe_valid;
    end
  end

  assign step = in_valid;

  always_ff @(posedge step_clk) begin
    word_b <= word_a;
    word_c <= word_b;
  end

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      fill <= 2'b00;
    end else begin
      fill <= {fill[0], 1'b1};
    end
  end

  // EIEOS search
  // With the EIEOS symbols starting at bit p of word W1, the next words are
  // W2 = W4 = ones from bit p up, W3 = ~W2, and W5 is ones below bit p. W0 and
  // W1 carry the OS header just below bit p. We check W0-W2 when W2 is newest,
  // W4 = W2 two steps later and the rest when W5 is newest.
  logic [63:0] zero_mask;
  logic [63:0] one_mask;
  logic        head_ok;
  logic        repeat_ok;
  logic        rising_ok;
  logic        tail_ok;
  logic        found;
  logic [4:0]  found_offset;
  logic [2:0]  head_seen;
  logic        repeat_seen;
  logic        detect;
  logic [4:0]  detect_offset;

  assign zero_mask = {1'b1, word_a, 31'b0};
  assign one_mask = {2'b00, word_a, 30'b0} & ~{1'b0, word_a, 31'b0};
  assign head_ok = fill[1] & ~|({word_b, word_c} & zero_mask) & |({word_b, word_c} & one_mask);
  assign repeat_ok = word_a == word_c;

  always_comb begin
    rising_ok = word_b[31];
    for (int i = 1; i < 32; i++) begin
      rising_ok = rising_ok & ~(word_b[i-1] & ~word_b[i]);
    end
  end

  assign tail_ok = rising_ok & (word_c == ~word_b) & (&(word_a | word_b));
  assign found = head_seen[2] & repeat_seen & tail_ok;

  // Offset of the lowest one in a rising pattern
  logic [31:0] rising_edge;

  assign rising_edge = word_b & ~{word_b[30:0], 1'b0};

  always_comb begin
    found_offset = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (rising_edge[i]) begin
        found_offset = found_offset | 5'(i);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      head_seen <= 3'b000;
      repeat_seen <= 1'b0;
      detect <= 1'b0;
    end else begin
      head_seen <= {head_seen[1:0], head_ok};
      repeat_seen <= repeat_ok;
      detect <= found;
    end
  end

  always_ff @(posedge step_clk) begin
    detect_offset <= found_offset;
  end

  // Block tracker state
  logic       boundary;
  logic [4:0] shift;
  logic       emit;
  (* fsm_encoding = "none" *)
  logic [1:0] kind;
  logic [2:0] index;
  logic [4:0] good_count;
  logic [1:0] bad_count;

  // Header and first symbol of a new block, or first symbol of the next word
  logic [9:0] ahead;
  logic       header_data;
  logic       header_os;
  logic [1:0] decoded;
  logic [1:0] block_kind;
  logic       skp_end;
  logic       last;
  logic       overrun;

  assign header_data = ahead[1:0] == 2'b10;
  assign header_os = ahead[1:0] == 2'b01;
  assign skp_end = (ahead[7:0] == 8'hE1) | (ahead[7:0] == 8'h78);

  always_comb begin
    if (header_data) begin
      decoded = BLOCK_DATA;
    end else if (header_os && ahead[9:2] == 8'hAA) begin
      decoded = BLOCK_SKP;
    end else if (header_os && ahead[9:2] == 8'hE1) begin
      decoded = BLOCK_SDS;
    end else begin
      decoded = BLOCK_OTHER;
    end
  end

  assign block_kind = boundary ? decoded : kind;

  // Blocks hold at least two words, so word 0 never ends one
  always_comb begin
    if (boundary || !emit) begin
      last = 1'b0;
    end else if (kind == BLOCK_SKP) begin
      last = (index != 3'd0) & (skp_end | index == 3'd5);
    end else begin
      last = index == 3'd3;
    end
  end

  assign overrun = emit & ~boundary & (kind == BLOCK_SKP) & (index == 3'd5) & ~skp_end;

  // Next word position
  // A header at bit 30 or 31 leaves no whole word in the window, so that
  // step takes the header alone and the word follows one step later.
  logic       boundary_next;
  logic [4:0] position_next;
  logic       late_header;

  assign boundary_next = detect | last;

  always_comb begin
    if (detect) begin
      position_next = detect_offset;
    end else if (emit) begin
      position_next = shift;
    end else begin
      // Bit 0 of shift is the odd bit of the header position, which adding 2 keeps
      position_next = {4'b0000, shift[0]};
    end
  end

  assign late_header = &position_next[4:1];

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      boundary <= 1'b0;
      shift <= 5'd0;
      emit <= 1'b0;
      kind <= BLOCK_OTHER;
      index <= 3'd0;
    end else begin
      boundary <= boundary_next;
      if (boundary_next && !late_header) begin
        shift <= position_next + 5'd2;
      end else begin
        shift <= position_next;
      end
      emit <= ~(boundary_next & late_header);
      kind <= block_kind;
      if (detect) begin
        index <= 3'd0;
      end else if (boundary) begin
        index <= {2'b00, emit};
      end else begin
        index <= index + {2'b00, emit};
      end
    end
  end

  // Word and lookahead extraction
  // The window reaches 9 bits into the newest word, so one shifter gives both
  // the word and the 10 bits after it. The byte shift is registered and the
  // bit shift follows it, so the lookahead of the next step comes out of the
  // bit shift of this one. The lookahead is on the block-boundary loop, so
  // its bit shift has its own one-hot select.
  logic [72:0] data_window;
  logic [4:0]  select;
  logic [48:0] coarse;
  logic [2:0]  fine;
  logic [7:0]  fine_ahead;

  assign data_window = {word_a[8:0], word_b, word_c};
  assign select = detect ? detect_offset : shift;

  always_ff @(posedge step_clk) begin
    coarse <= data_window[{2'b00, select[4:3], 3'b000} +: 49];
    fine <= select[2:0];
    fine_ahead <= 8'(1) << select[2:0];
  end

  always_comb begin
    ahead = '0;
    for (int i = 0; i < 8; i++) begin
      ahead = ahead | (coarse[32 + i +: 10] & {10{fine_ahead[i]}});
    end
  end

  // Lock
  // Lock is lost on the fourth bad sync header (or SKP set over 24 symbols)
  // without 16 good headers in between.
  logic header_bad;
  logic header_good;

  assign header_bad = (boundary & ~(header_data | header_os)) | overrun;
  assign header_good = boundary & (header_data | header_os);

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count <= 5'd0;
      bad_count <= 2'd0;
    end else begin
      if (detect) begin
        locked <= 1'b1;
        good_count <= 5'd0;
        bad_count <= 2'd0;
      end else if (locked && header_bad) begin
        good_count <= 5'd0;
        bad_count <= bad_count + 2'd1;
        if (bad_count == 2'd3) begin
          locked <= 1'b0;
        end
      end else if (locked && header_good) begin
        if (good_count == 5'd15) begin
          good_count <= 5'd0;
          bad_count <= 2'd0;
        end else begin
          good_count <= good_count + 5'd1;
        end
      end
    end
  end

  // FIFO entry for this step's word
  logic       write;
  logic [1:0] entry_kind;
  logic       skp_last;

  assign skp_last = ~boundary & (index != 3'd0) & skp_end;

  always_comb begin
    write = 1'b0;
    entry_kind = ENTRY_DATA;
    case (block_kind)
      BLOCK_DATA: begin
        write = 1'b1;
      end
      BLOCK_SKP: begin
        write = ~overrun;
        entry_kind = skp_last ? ENTRY_ALIGN : ENTRY_SKP;
      end
      BLOCK_SDS: begin
        write = ~boundary & (index == 3'd3);
        entry_kind = ENTRY_ALIGN;
      end
      default: begin
        write = 1'b0;
      end
    endcase
  end

  assign scrambler_advance = emit & (block_kind != BLOCK_SKP);
  assign scrambler_seed = detect;
  assign scrambled = block_kind == BLOCK_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
    end else begin
      out_write <= step & locked & emit & ~detect & write;
    end
  end

  always_ff @(posedge step_clk) begin
    out_kind <= entry_kind;
  end

  assign out_data = coarse[{3'b000, fine} +: 32];

endmodule
