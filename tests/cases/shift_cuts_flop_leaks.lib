/* A scan flop whose next state still follows D with SE at 1: check_shift_cuts.py must refuse it. */
library (shift_cuts_flop_leaks) {
  cell (SDFH_LEAKS) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI)";
    }
  }
}
