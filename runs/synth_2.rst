Synthesis that keeps the RTL's registers
========================================

Sign-off's ``rtl`` comparison failed on the global-route stand-in of 6f6f7af (scratch configuration,
4,675 s)::

    outputs    fail 1 of 694 outputs differ from the RTL: apb_prdata[30]
    registers  fail 7870 of 27192 registers' next states differ from the RTL: u_vc_arbiter.fab_rx_eop,
               u_vc_arbiter.fab_rx_sop, u_vc_arbiter.skid_eop, u_vc_arbiter.skid_sop,
               g_lane[5].u_lane_rx.aligned_kind and 7865 more
    macros     fail 42 of 2014 macro inputs differ from the RTL
    note: 123 registers of the RTL have no partner ...
    note: 73 registers of the final netlist have no partner ...

The comparison pairs registers by name, and 196 registers had no partner. Everything that failed
was downstream of them. Synthesis had changed the registers in three ways:

* The Yosys fsm pass extracted and re-encoded 12 state registers: ``kind`` in each lane aligner,
  ``stage_kind`` in rx_queue, ``state`` in apb_regs, and ``kind`` and ``phase`` in tx_lanes. ORFS
  runs the pass in its first ``synth -run :fine`` whatever ``SYNTH_ARGS`` say. ``stage_kind`` has
  no reset and became one-hot, so the comparison paired its one-hot bits with the binary ones by
  name and ``fab_rx_sop`` and ``fab_rx_eop`` differed.
* opt_merge kept one of each pair of registers with the same next state: the aligner's
  ``odd_header`` and ``shift[0]``, the top bits of each Gray and binary FIFO pointer, both halves of
  the transmit FIFO's read select, the second gearbox select, the four copies of ``t_shift``, the
  overlapping room flags in tx_dll, ``t_lcrc_pos[0]`` and ``t_lead[0]``, ``resync_seq`` and
  ``next_rcv``, ``replay_rollover`` and ``retrain_req``, the stored Fmt bit and ``ti_hdr[5]``, the
  pair bits of ``read_first``, ``read_next`` and ``stage_swap``, ``stage_bank[1]`` and
  ``stage_vc``, and read data bits 30 and 28.
* ``START_STATE[a_lead]`` became a ROM whose register moved to the data side, leaving 31 unnamed
  flops in tx_dll.

Registers that read these (``grant``, ``read_state``, the aligner's ``out_kind``) were then
doubted and lost their pairs as well.

What we changed. The state registers carry ``(* fsm_encoding = "none" *)``, which read_slang passes
on, so they keep their binary code. Every merged copy is written once in the RTL, and the LCRC
start state is registered in stage A as ``a_start``. The first comparison after that paired every
register and proved all outputs and macro inputs, but its random runs found 7 differences in
``u_tx_dll.slot_dllp`` at cycle 17. The slot payloads have no reset, and a pop moved an empty slot
1 into slot 0. The netlist then carried power-up data into bits that are 0 in every DLLP payload,
where the RTL holds them at 0. The move is now gated by ``slot_valid[1]``. No port saw the
difference, and the bench passed before and after.

The comparison on ce8d130 (floorplan database of its synthesis, scratch configuration, 1,914 s)::

    outputs    pass 694 of 694 outputs proved equal to the RTL
    registers  pass 27187 of 27296 registers' next states proved equal to the RTL
    macros     pass 2014 of 2014 macro inputs proved equal to the RTL
    random     pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 109 of 83982 compare points rest on 20000 random cycles

The 109 points that rest on the random runs are the LCRC's partial XOR trees in tx_dll
(``a_partial``, 79), the zero bits of the DLLP slots (14), and a few registers in rx_queue, rx_dll,
rx_framer, rx_lcrc and vc_arbiter. Of the RTL's register bits, 295 have no flop in the netlist,
because synthesis found them constant or unread (234 of them are end, reach and link bits in
rx_framer).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 6f6f7af
     - after
   * - cells after synthesis (Yosys statistics)
     - 133,602
     - 134,402
   * - area after synthesis (um2)
     - 24,438
     - 24,543
   * - flip-flops
     - 27,030
     - 26,995
   * - registers without a partner (RTL, netlist)
     - 123, 73
     - 0, 0
   * - outputs and macro inputs that differ
     - 1 and 42
     - 0 and 0
   * - registers that differ or are unmatched
     - 7,870
     - 0
   * - compare points left to the random runs
     - not reached (577 undecided)
     - 109 of 83,982, no difference in 64 runs of 20,000 cycles
   * - rtl check
     - fail
     - pass, 7 of 7 items (1,679 s, with the pending row removed)

Mapping moves by several hundred cells when unrelated RTL changes, though the same RTL gives the
same netlist. Three syntheses in this pass gave 133,583, 133,969 and 134,402 cells for RTL that
differed only in the last two tx_dll changes, and tx_lanes alone came out at 10,852 and 11,393 cells
in the last two. Most of the rise from 133,602 is that spread, not the RTL changes.

The bench passes with the workload at 238.3 Gb/s, as before. Coverage is 98.8% of lines and 98.0%
of branches, and the benches catch 28 of 30 mutants and 18 of 20 in control logic.

On the same database, size passes, and crossings passes every item but the shift-mode reset one,
which fails the same way on the floorplan database of 6f6f7af. structure fails there only on the
scan ports, which are stitched after placement.

Not run. The comparison ran on the synthesized netlist in the floorplan database, not on a routed
one. The flow was not run past the floorplan, so timing, gatesim and equiv have not seen this
netlist.
