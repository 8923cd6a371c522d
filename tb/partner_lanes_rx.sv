`timescale 1ns/1ps
// Link partner receive lanes: block alignment, descrambling, deskew and the elastic buffer
module partner_lanes_rx (
  input logic         tx_clk,
  input logic         partner_clk,
  input logic [255:0] pipe_tx_data
);
  import bench_pkg::*;

  typedef struct {
    int kind;
    logic [127:0] symbols;
    int length;
    longint abs_bit;
  } lane_block_t;

  logic [129:0] eieos_pattern;
  logic [511:0] lane_buffer [8];
  int lane_count [8];
  bit locked [8];
  logic [22:0] lfsr [8];
  lane_block_t lane_ring [8][16];
  int ring_head [8];
  int ring_count [8];
  longint words = 0;

  block_t buffer [$];
  bit buffer_running = 0;
  longint read_position;
  bit buffer_fault = 0;

  function automatic void lose_lock(int k, string reason);
    if (locked[k] && link_phase == PH_L0)
      $display("%0.3f ns partner receiver: lane %0d lost block lock (%s)", $realtime, k, reason);
    for (int j = 0; j < 8; j++) begin
      locked[j] = 0;
      ring_count[j] = 0;
    end
    buffer.delete();
    buffer_running = 0;
    if (partner_rx_locked && link_phase == PH_L0)
      partner_wants_recovery = 1;
    partner_rx_locked = 0;
  endfunction

  // one block from lane k's buffer, or 0 when more bits are needed
  function automatic bit take_block(int k);
    lane_block_t block;
    int length;
    logic [1:0] header;
    header = lane_buffer[k][1:0];
    if (header == 2'b00 || header == 2'b11) begin
      lose_lock(k, "bad sync header");
      return 0;
    end
    length = 130;
    if (header == 2'b01 && lane_buffer[k][9:2] == 8'hAA) begin
      length = 0;
      for (int g = 0; g < 6; g++) begin
        logic [7:0] symbol;
        if (lane_count[k] < 2 + 32 * (g + 1))
          return 0;
        symbol = lane_buffer[k][2+32*g+:8];
        if (symbol == 8'hE1 || symbol == 8'h78) begin
          length = 2 + 32 * (g + 1);
          break;
        end
      end
      if (length == 0) begin
        lose_lock(k, "SKP ordered set over 24 symbols");
        return 0;
      end
    end
    if (lane_count[k] < length)
      return 0;

    block.abs_bit = words * 32 - lane_count[k];
    block.length = length;
    block.symbols = '0;
    if (header == 2'b10) begin
      block.kind = BK_DATA;
      for (int i = 0; i < 16; i++)
      begin
        logic [30:0] step;
        step = scramble(lfsr[k], lane_buffer[k][2+8*i+:8]);
        lfsr[k] = step[30:8];
        block.symbols[8*i+:8] = step[7:0];
      end
    end else if (length != 130 || lane_buffer[k][9:2] == 8'hAA) begin
      block.kind = (lane_buffer[k][2+length-34+:8] == 8'hE1) ? BK_SKP : BK_SKP_CTL;
    end else begin
      block.symbols = lane_buffer[k][129:2];
      if (lane_buffer[k][129:0] == eieos_pattern)
        block.kind = BK_EIEOS;
      else if (block.symbols[7:0] == 8'hE1 && block.symbols[127:8] == {15{8'h55}})
        block.kind = BK_SDS;
      else
        block.kind = BK_TS;
      for (int i = 0; i < 16; i++)
        lfsr[k] = scramble(lfsr[k], 8'h00) >> 8;
      if (block.kind == BK_EIEOS)
        lfsr[k] = LANE_SEED[k];
    end
    if (ring_count[k] == 16) begin
      lose_lock(k, "deskew overflow");
      return 0;
    end
    lane_ring[k][(ring_head[k] + ring_count[k]) % 16] = block;
    ring_count[k]++;
    lane_buffer[k] = lane_buffer[k] >> length;
    lane_count[k] -= length;
    return 1;
  endfunction

  // all lanes carry the same block at the same bit time
  function automatic void deskew();
    forever begin
      block_t block;
      lane_block_t lanes [8];
      for (int k = 0; k < 8; k++)
        if (ring_count[k] == 0)
          return;
      for (int k = 0; k < 8; k++) begin
        lanes[k] = lane_ring[k][ring_head[k]];
        ring_head[k] = (ring_head[k] + 1) % 16;
        ring_count[k]--;
      end
      for (int k = 1; k < 8; k++)
        if (lanes[k].kind != lanes[0].kind || lanes[k].length != lanes[0].length
            || lanes[k].abs_bit != lanes[0].abs_bit) begin
          error($sformatf("partner receiver: lane %0d block kind %0d length %0d differs from lane 0 (%0d, %0d)",
                          k, lanes[k].kind, lanes[k].length, lanes[0].kind, lanes[0].length));
          lose_lock(k, "lanes disagree");
          return;
        end
      block.kind = lanes[0].kind;
      block.skp_len = (lanes[0].length - 2) / 8;
      block.abs_bit = lanes[0].abs_bit;
      block.markers = 0;
      block.data = '0;
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < 8; k++)
          block.data[8*(8*i+k)+:8] = lanes[k].symbols[8*i+:8];
      if (!buffer_running) begin
        buffer_running = 1;
        read_position = words * 32 - EB_TARGET;
        eb_window_start = $realtime;
      end
      buffer.push_back(block);
    end
  endfunction

  initial begin
    for (int i = 0; i < 16; i++)
      eieos_pattern[2+8*i+:8] = ((i / 4) % 2 == 1) ? 8'hFF : 8'h00;
    eieos_pattern[1:0] = 2'b01;
    for (int k = 0; k < 8; k++) begin
      lane_buffer[k] = '0;
      lane_count[k] = 0;
      locked[k] = 0;
      lfsr[k] = LANE_SEED[k];
      ring_head[k] = 0;
      ring_count[k] = 0;
    end
  end

  // sample on the falling edge, half a period after the DUT's output flops launch
  always @(negedge tx_clk) begin
    word_time[words % 1024] = $realtime;
    words++;
    for (int k = 0; k < 8; k++) begin
      lane_buffer[k] |= {480'h0, pipe_tx_data[32*k+:32]} << lane_count[k];
      lane_count[k] += 32;
      if (!locked[k]) begin
        int found;
        found = -1;
        for (int offset = 0; offset + 130 <= lane_count[k]; offset++)
          if (lane_buffer[k][offset+:130] == eieos_pattern) begin
            found = offset;
            break;
          end
        if (found >= 0) begin
          lane_buffer[k] = lane_buffer[k] >> found;
          lane_count[k] -= found;
          locked[k] = 1;
          lfsr[k] = LANE_SEED[k];
        end else if (lane_count[k] > 129) begin
          lane_buffer[k] = lane_buffer[k] >> (lane_count[k] - 129);
          lane_count[k] = 129;
        end
      end
      while (locked[k] && lane_count[k] >= 34)
        if (!take_block(k))
          break;
    end
    if (locked[0] && locked[1] && locked[2] && locked[3] && locked[4] && locked[5] && locked[6] && locked[7])
      partner_rx_locked = 1;
    deskew();
  end

  // elastic buffer read side on the partner's clock, with SKP removal and insertion
  always @(posedge partner_clk) begin
    if (buffer_running) begin
      longint fill;
      read_position += 32;
      fill = words * 32 - read_position;
      if (fill < eb_fill_min)
        eb_fill_min = fill;
      if (fill > eb_fill_max)
        eb_fill_max = fill;
      if ((fill < 0 || fill > EB_CAPACITY) && !buffer_fault) begin
        buffer_fault = 1;
        error($sformatf("partner elastic buffer %s (fill %0d bits)", fill < 0 ? "underflow" : "overflow", fill));
      end
      while (buffer.size() > 0 && read_position >= buffer[0].abs_bit + (buffer[0].kind == BK_SKP
             || buffer[0].kind == BK_SKP_CTL ? 2 + 8 * buffer[0].skp_len : 130)) begin
        block_t block;
        block = buffer.pop_front();
        // Outside L0 the DUT sends no SKP ordered sets, so the buffer re-centres on each EIEOS,
        // where the receiver acquires the block boundary afresh.
        if (block.kind == BK_EIEOS) begin
          read_position = words * 32 - EB_TARGET;
          eb_window_start = $realtime;
        end
        if (block.kind == BK_SKP || block.kind == BK_SKP_CTL) begin
          fill = words * 32 - read_position;
          if (fill > EB_TARGET + 32) begin
            read_position += 32;
            eb_removed++;
          end else if (fill < EB_TARGET - 32) begin
            read_position -= 32;
            eb_inserted++;
          end
        end
        rx_blocks.push_back(block);
      end
    end
  end

endmodule
