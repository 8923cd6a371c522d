// Transmit FIFO from core_clk into tx_clk, eight raw words of 256 bits.
// The core side writes only while the level it sees is below WRITE_LEVEL, so the FIFO runs nearly
// empty and adds little latency; the tx_clk side reads one word every cycle and sends zeros when it
// finds the FIFO empty. Both pointers are Gray coded and cross through two-flop synchronizers, and
// each side is reset by the reset of either domain.

module tx_fifo #(
  parameter int WRITE_LEVEL = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // core_clk side
  input  logic         wr_en,
  input  logic [255:0] wr_data,
  output logic         wr_room,
  // tx_clk side
  output logic [255:0] pipe_tx_data
);

  logic both_rst_n;
  logic core_early_n;
  logic core_late_n;
  logic tx_early_n;
  logic tx_late_n;

  logic [2:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_core;
  logic [3:0] rd_bin_core;
  logic [3:0] level;
  logic       write;

  logic [2:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray_next;
  logic [3:0] wr_gray_tx;
  logic       empty;
  logic [7:0] rd_select;

  logic [7:0]        row_clk;
  logic [7:0][255:0] row;

  // Resets of both domains
  assign both_rst_n = tx_rst_n & core_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (both_rst_n),
    .test_mode  (test_mode),
    .rst_n_early(core_early_n),
    .rst_n_late (core_late_n)
  );

  reset_sync u_tx_reset (
    .clk        (tx_clk),
    .arst_n     (both_rst_n),
    .test_mode  (test_mode),
    .rst_n_early(tx_early_n),
    .rst_n_late (tx_late_n)
  );

  // Write pointer. The top bits of a Gray and a binary count are equal, so the binary registers
  // hold only the row and take the top bit from the Gray register (the same on the read side).
  assign write = wr_en & core_early_n;
  assign wr_bin_next = {wr_gray[3], wr_bin} + 4'd1;
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge core_clk) begin
    if (!core_late_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next[2:0];
      wr_gray <= wr_gray_next;
      assert (((wr_gray ^ wr_gray_next) & ((wr_gray ^ wr_gray_next) - 4'd1)) == 4'd0);
    end
  end

  // Level seen from the core side
  sync_2ff #(.WIDTH(4)) u_rd_sync (
    .clk  (core_clk),
    .rst_n(core_late_n),
    .d    (rd_gray),
    .q    (rd_gray_core)
  );

  assign rd_bin_core[3] = rd_gray_core[3];
  assign rd_bin_core[2] = ^rd_gray_core[3:2];
  assign rd_bin_core[1] = ^rd_gray_core[3:1];
  assign rd_bin_core[0] = ^rd_gray_core[3:0];

  assign level = {wr_gray[3], wr_bin} - rd_bin_core;

  always_ff @(posedge core_clk) begin
    if (!core_early_n || !core_late_n) begin
      wr_room <= 1'b0;
    end else begin
      wr_room <= (level < 4'(WRITE_LEVEL)) && !(write && level == 4'(WRITE_LEVEL - 1));
    end
  end

  // Storage rows, one clock gate each; rows carry no reset because the pointers qualify them
  for (genvar r = 0; r < 8; r++) begin : g_row
    clock_gate u_gate (
      .clk        (core_clk),
      .enable     ((write && wr_bin == 3'(r)) || !core_late_n),
      .test_enable(scan_en),
      .gclk       (row_clk[r])
    );

    logic [255:0] row_data;

    always_ff @(posedge row_clk[r]) begin
      row_data <= wr_data;
    end

    assign row[r] = row_data;
  end

  // Read side
  sync_2ff #(.WIDTH(4)) u_wr_sync (
    .clk  (tx_clk),
    .rst_n(tx_late_n),
    .d    (wr_gray),
    .q    (wr_gray_tx)
  );

  assign empty = rd_gray == wr_gray_tx;
  assign rd_bin_next = {rd_gray[3], rd_bin} + 4'd1;
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  // The read row is also kept one-hot
  always_ff @(posedge tx_clk) begin
    if (!tx_late_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_select <= 8'd1;
    end else if (!empty && tx_early_n) begin
      rd_bin <= rd_bin_next[2:0];
      rd_gray <= rd_gray_next;
      rd_select <= 8'd1 << rd_bin_next[2:0];
      assert (((rd_gray ^ rd_gray_next) & ((rd_gray ^ rd_gray_next) - 4'd1)) == 4'd0);
    end
  end

  // Output registers at the lane pins
  logic [255:0] read_word;

  always_comb begin
    read_word = '0;
    for (int r = 0; r < 8; r++) begin
      if (rd_select[r]) begin
        read_word = read_word | row[r];
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_late_n || empty) begin
      pipe_tx_data <= '0;
    end else begin
      pipe_tx_data <= read_word;
    end
  end

endmodule
