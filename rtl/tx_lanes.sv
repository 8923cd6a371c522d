// Transmit lanes: block framing, scrambling and gearbox of the x8 link at 32 GT/s.
// A sequencer walks 128b/130b blocks of four words: EIEOS while ltssm_l0 is low, then one EIEOS and one
// SDS, then data blocks from tx_dll with an EDS word and a SKP ordered set after every window of data
// blocks. Words are striped to the lanes and scrambled in one stage; the gearbox then packs 130-bit
// blocks into 32 raw bits per lane and writes one raw word to tx_fifo per core cycle when it has room.

module tx_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ltssm_l0,
  input  logic         cfg_skp_short,
  // words from tx_dll
  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [255:0] tl_data,
  input  logic         tl_start,
  input  logic         tl_busy,
  output logic [10:0]  tl_eds_left,
  // raw words to tx_fifo
  input  logic         fifo_room,
  output logic         fifo_write,
  output logic [255:0] fifo_wdata
);

  localparam logic [7:0][22:0] LANE_SEED = {23'h1BB807, 23'h0277CE, 23'h19CFC9, 23'h010F12,
                                            23'h18C0DB, 23'h1EC760, 23'h0607BB, 23'h1DBFBC};

  localparam logic [1:0] KIND_EIEOS = 2'd0;
  localparam logic [1:0] KIND_SDS = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_SKP = 2'd3;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_EIEOS = 2'd1;
  localparam logic [1:0] PHASE_SDS = 2'd2;
  localparam logic [1:0] PHASE_STREAM = 2'd3;

  // Scrambler: the Galois LFSR for X^23+X^21+X^16+X^8+X^5+X^2+1, whose output D22 shifts into D0 and
  // is XORed into D2, D5, D8, D16 and D21 (taps 210125h). D22 to D0 are what the Standard SKP carries.
  // Over 32 bits, output bit j and next state bit i are masks of the present state.
  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return {state[21:0], 1'b0} ^ (23'h210125 & {23{state[22]}});
  endfunction

  function automatic logic [31:0][22:0] lfsr_output_masks();
    logic [31:0][22:0] masks;
    logic [22:0] state;
    masks = '0;
    for (int b = 0; b < 23; b++) begin
      state = 23'd1 << b;
      for (int j = 0; j < 32; j++) begin
        masks[j][b] = state[22];
        state = lfsr_step(state);
      end
    end
    return masks;
  endfunction

  function automatic logic [22:0][22:0] lfsr_advance_masks();
    logic [22:0][22:0] masks;
    logic [22:0] state;
    masks = '0;
    for (int b = 0; b < 23; b++) begin
      state = 23'd1 << b;
      for (int j = 0; j < 32; j++) begin
        state = lfsr_step(state);
      end
      for (int i = 0; i < 23; i++) begin
        masks[i][b] = state[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][22:0] OUTPUT_MASK = lfsr_output_masks();
  localparam logic [22:0][22:0] ADVANCE_MASK = lfsr_advance_masks();

  logic        l0;
  (* fsm_encoding = "none" *)
  logic [1:0]  phase;
  (* fsm_encoding = "none" *)
  logic [1:0]  kind;
  logic [1:0]  word;
  logic        skp_control;
  logic        discard;
  logic [10:0] eds_left;
  logic [10:0] window;

  logic [7:0][22:0] lfsr;
  logic [7:0]       parity;

  logic             s1_valid;
  logic             s1_header;
  logic             s1_os;
  logic [7:0][31:0] s1_lane;

  logic [5:0]       gb_count;
  logic [5:0]       gb_count_next;
  logic [7:0][31:0] gb_left;
  logic [15:0]      gb_select;
  logic             eds_zero;

  logic             flush;
  logic             produce;
  logic             data_slot;
  logic             eds_slot;
  logic             use_word;
  logic             drop_word;
  logic             idle_word;
  logic             emit;
  logic             take_slot;
  logic [255:0]     data_word;
  logic [7:0][31:0] lane_plain;
  logic [7:0][31:0] lane_key;
  logic [7:0][31:0] lane_symbols;
  logic [7:0][22:0] lfsr_next;
  logic             block_end;

  // Pipeline control. While ltssm_l0 is low every word from tx_dll is taken and dropped, and after it
  // rises the rest of a TLP cut that way is dropped too, so the stream restarts at a token.
  assign produce = fifo_room && !flush;
  assign data_slot = kind == KIND_DATA;
  assign eds_slot = data_slot && phase == PHASE_STREAM && eds_zero;
  // tl_ready does not look at tl_valid, so tx_dll's valid flop reaches only the data path here
  assign take_slot = produce && data_slot && !eds_slot && l0;
  assign drop_word = tl_valid && (discard || !l0) && !tl_start;
  assign use_word = take_slot && tl_valid && !drop_word;
  assign idle_word = !tl_valid && !tl_busy;
  assign emit = produce && (!data_slot || eds_slot || !l0 || use_word || idle_word);
  assign tl_ready = !l0 || (discard && !tl_start) || take_slot;
  assign block_end = emit && word == 2'd3;

  // Source word of a data slot. A data slot that holds a valid word either uses it or emits nothing,
  // so the word is picked without waiting for the FIFO room. While ltssm_l0 is low the words that
  // finish the current block are idle: the words from tx_dll are dropped then, also in cycles without
  // FIFO room, so they would reach the link with gaps.
  always_comb begin
    data_word = '0;
    if (eds_slot) begin
      data_word[255:224] = 32'h0090_801F;
    end else if (tl_valid && l0) begin
      data_word = tl_data;
    end
  end

  // Striping, ordered sets and scrambling
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 32; j++) begin
        lane_key[k][j] = ^(lfsr[k] & OUTPUT_MASK[j]);
      end
      for (int i = 0; i < 23; i++) begin
        lfsr_next[k][i] = ^(lfsr[k] & ADVANCE_MASK[i]);
      end
      lane_plain[k] = {data_word[8*(24+k) +: 8], data_word[8*(16+k) +: 8], data_word[8*(8+k) +: 8],
                       data_word[8*k +: 8]};
      case (kind)
        KIND_EIEOS: lane_symbols[k] = word[0] ? 32'hFFFF_FFFF : 32'h0000_0000;
        KIND_SDS: lane_symbols[k] = word == 2'd0 ? 32'h5555_55E1 : 32'h5555_5555;
        KIND_DATA: lane_symbols[k] = lane_plain[k] ^ lane_key[k];
        default: begin
          if (word != 2'd3) begin
            lane_symbols[k] = 32'hAAAA_AAAA;
          end else if (skp_control) begin
            lane_symbols[k] = {16'h0000, parity[k], 7'h00, 8'h78};
          end else begin
            lane_symbols[k] = {lfsr[k][7:0], lfsr[k][15:8], parity[k], lfsr[k][22:16], 8'hE1};
          end
        end
      endcase
    end
  end

  // tx_dll keeps every word of a window ahead of its EDS
  always_ff @(posedge clk) begin
    if (rst_n && emit && eds_slot && l0) begin
      assert (!tl_valid);
    end
  end

  // Block sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0 <= 1'b0;
      phase <= PHASE_IDLE;
      kind <= KIND_EIEOS;
      word <= 2'd0;
      skp_control <= 1'b0;
      discard <= 1'b1;
      eds_left <= '0;
      eds_zero <= 1'b1;
      window <= 11'd147;
      lfsr <= LANE_SEED;
      parity <= '0;
    end else begin
      l0 <= ltssm_l0;

      if (!l0) begin
        discard <= 1'b1;
      end else if (use_word || (produce && data_slot && idle_word)) begin
        discard <= 1'b0;
      end

      if (emit) begin
        word <= word + 2'd1;

        if (data_slot && phase == PHASE_STREAM) begin
          eds_left <= eds_left - 11'(!eds_slot);
          eds_zero <= eds_left == 11'(!eds_slot);
          if (eds_slot) begin
            window <= cfg_skp_short ? 11'd147 : 11'd1479;
          end
        end

        // Scrambler per lane
        case (kind)
          KIND_EIEOS: lfsr <= word == 2'd3 ? LANE_SEED : lfsr_next;
          KIND_SKP: lfsr <= lfsr;
          default: lfsr <= lfsr_next;
        endcase
      end

      // Data parity takes each data word as it leaves stage 1; an SDS or SKP set clears it at its end
      for (int k = 0; k < 8; k++) begin
        if (emit && word == 2'd3 && (kind == KIND_SKP || kind == KIND_SDS)) begin
          parity[k] <= 1'b0;
        end else if (produce && s1_valid && !s1_os) begin
          parity[k] <= parity[k] ^ (^s1_lane[k]);
        end
      end

      // Next block
      if (block_end) begin
        if (kind == KIND_SKP) begin
          skp_control <= !skp_control;
        end
        if (!l0) begin
          phase <= PHASE_IDLE;
          kind <= KIND_EIEOS;
        end else begin
          case (phase)
            PHASE_IDLE: begin
              phase <= PHASE_EIEOS;
              kind <= KIND_EIEOS;
            end
            PHASE_EIEOS: begin
              phase <= PHASE_SDS;
              kind <= KIND_SDS;
              skp_control <= 1'b0;
              window <= cfg_skp_short ? 11'd147 : 11'd1479;
            end
            PHASE_SDS: begin
              phase <= PHASE_STREAM;
              kind <= KIND_DATA;
              eds_left <= window;
              eds_zero <= window == 11'd0;
            end
            default: begin
              if (eds_slot) begin
                kind <= KIND_SKP;
              end else begin
                kind <= KIND_DATA;
                if (kind == KIND_SKP) begin
                  eds_left <= window;
                  eds_zero <= window == 11'd0;
                end
              end
            end
          endcase
        end
      end
    end
  end

  // Words left before the EDS; during an SDS or SKP set this is the next window
  always_comb begin
    if (!l0) begin
      tl_eds_left = '0;
    end else if (phase == PHASE_STREAM && kind == KIND_DATA) begin
      tl_eds_left = eds_left;
    end else if ((phase == PHASE_STREAM && kind == KIND_SKP) || phase == PHASE_SDS) begin
      tl_eds_left = window;
    end else begin
      tl_eds_left = '0;
    end
  end

  // Stage 1 register. The symbols carry no reset because s1_valid qualifies them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_header <= 1'b0;
      s1_os <= 1'b0;
    end else if (produce) begin
      s1_valid <= emit;
      s1_header <= word == 2'd0;
      s1_os <= kind != KIND_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      s1_lane <= lane_symbols;
    end
  end

  // Gearbox: leftover bits first, then the sync header (first bit in bit 0), then the symbols
  logic [1:0]       sync_header;
  logic [5:0]       in_length;
  logic [7:0][63:0] packed_bits;

  assign sync_header = s1_os ? 2'b01 : 2'b10;
  assign in_length = s1_header ? 6'd2 : 6'd0;

  // The fill is always even, so the shift is a one-hot select of its positions. A fill of 32 sends
  // gb_left alone (flush), so the select covers 0 to 30.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [63:0] source;
      source = s1_header ? {30'd0, s1_lane[k], sync_header} : {32'd0, s1_lane[k]};
      packed_bits[k] = {32'd0, gb_left[k]};
      for (int p = 0; p < 16; p++) begin
        if (gb_select[p]) begin
          packed_bits[k] = packed_bits[k] | (source << (2 * p));
        end
      end
    end
  end

  assign fifo_write = fifo_room && (flush || s1_valid);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fifo_wdata[32*k +: 32] = flush ? gb_left[k] : packed_bits[k][31:0];
    end
  end

  always_comb begin
    gb_count_next = gb_count;
    if (fifo_room && flush) begin
      gb_count_next = '0;
    end else if (fifo_room && s1_valid) begin
      gb_count_next = gb_count + in_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_count <= '0;
      gb_left <= '0;
      flush <= 1'b0;
      gb_select <= 16'd1;
    end else begin
      gb_count <= gb_count_next;
      flush <= gb_count_next == 6'd32;
      for (int p = 0; p < 16; p++) begin
        gb_select[p] <= gb_count_next == 6'(2 * p);
      end
      if (fifo_room && flush) begin
        gb_left <= '0;
      end else if (fifo_room && s1_valid) begin
        for (int k = 0; k < 8; k++) begin
          gb_left[k] <= packed_bits[k][63:32];
        end
      end
    end
  end

endmodule
