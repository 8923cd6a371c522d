/* Bad input of scripts/scan_hold_proof.py: a scan flop whose D still reaches the state while SE is high */
library (scan_cell_d_leaks) {
  cell (SDFHx1_D_LEAKS) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !D)";
    }
  }
}
