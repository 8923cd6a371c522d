`timescale 1ns/1ps
// Lane pins to the Ack/Nak decision of rx_dll for every TLP, bound into rx_dll by tb/design_binds.sv.
// A decision is the core_clk edge at which rx_dll accepts a TLP, schedules a Nak for it or takes it as
// a duplicate. Its latency runs from the pin record of that TLP copy (bench_pkg) and is counted in
// core_clk periods without rounding, so a TLP fails as soon as it is later than the bound by any
// fraction of a cycle. A TLP ending at DW 7 whose verdict rx_dll holds for the next word waits for
// the lanes, which only a pause of pipe_rx_valid makes that late, so it is reported apart and not
// held to the bound.
module decision_latency_check (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       accept,
  input logic [1:0]       dup_seen,
  input logic [1:0]       nak_cause,
  input logic [1:0][11:0] word_seq,
  input logic             pend_check
);
  import bench_pkg::*;

  localparam int ERRORS_SHOWN = 5;
  localparam int SPREAD_CYCLES = 40;

  int bound = 24;
  int checked = 0;
  int accepted = 0;
  int naked = 0;
  int duplicates = 0;
  int over = 0;
  int undecided = 0;
  int unmatched = 0;
  int held = 0;
  real held_longest = 0.0;
  real total = 0.0;
  real longest = 0.0;
  int spread [SPREAD_CYCLES + 1];

  initial begin
    if (!$value$plusargs("decision_bound=%d", bound))
      bound = 24;
    pin_records_on = 1;
  end

  // TLPs are decided in stream order, but a copy that Recovery or a reset cut off is never decided and
  // its sequence number comes again in the replay. So a decision takes the latest copy of its number
  // that has reached the pins, and older copies of that number count as undecided.
  function automatic void decide(int seq, string kind, bit waited);
    int found;
    real cycles;
    found = -1;
    for (int i = tlp_pins.size() - 1; i >= 0; i--)
      if (tlp_pins[i].seq == seq && tlp_pins[i].arrival <= $realtime) begin
        found = i;
        break;
      end
    if (found < 0) begin
      unmatched++;
      return;
    end

    cycles = ($realtime - tlp_pins[found].arrival) / core_period;
    for (int i = found; i >= 0; i--)
      if (tlp_pins[i].seq == seq) begin
        if (i != found)
          undecided++;
        tlp_pins.delete(i);
      end

    if (waited) begin
      held++;
      if (cycles > held_longest)
        held_longest = cycles;
      return;
    end

    checked++;
    spread[$ceil(cycles) < SPREAD_CYCLES ? int'($ceil(cycles)) : SPREAD_CYCLES]++;
    total += cycles;
    if (cycles > longest)
      longest = cycles;
    if (cycles > real'(bound)) begin
      over++;
      if (over <= ERRORS_SHOWN)
        error($sformatf("TLP seq %0d %s %.2f core cycles after its last DW reached the lane pins, over %0d",
                        seq, kind, cycles, bound));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < 2; r++) begin
        bit waited;
        waited = (r == 0) && pend_check;
        if (accept[r]) begin
          accepted++;
          decide(int'(word_seq[r]), "accepted", waited);
        end else if (dup_seen[r]) begin
          duplicates++;
          decide(int'(word_seq[r]), "taken as a duplicate", waited);
        end else if (nak_cause[r]) begin
          naked++;
          decide(int'(word_seq[r]), "Naked", waited);
        end
      end
    end
  end

  initial begin
    @(run_closing);
    undecided += tlp_pins.size();
    $display("decision latency: %0d TLPs checked (%0d accepted, %0d Naked, %0d duplicates), max %.2f mean %.2f core cycles of %.3f ns, bound %0d; %0d over, %0d held for the next word (max %.2f), %0d copies undecided, %0d decisions without a copy at the pins",
             checked, accepted, naked, duplicates, longest, checked > 0 ? total / real'(checked) : 0.0,
             core_period, bound, over, held, held_longest, undecided, unmatched);
    begin
      string counts;
      counts = "";
      foreach (spread[c])
        if (spread[c] > 0)
          counts = {counts, $sformatf(" %0d:%0d", c, spread[c])};
      $display("decision latency rounded up to whole cycles, cycles:TLPs%s", counts);
    end
    if (checked == 0)
      error("decision latency: no TLP decision was checked");
    if (over > ERRORS_SHOWN)
      error($sformatf("decision latency: %0d more TLPs over %0d core cycles", over - ERRORS_SHOWN, bound));
  end

endmodule
