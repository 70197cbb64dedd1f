/* A clock gate whose latch follows ENA even with SE at 1: check_shift_cuts.py must refuse it. */
library (shift_cuts_gate_leaks) {
  cell (ICG_LEAKS) {
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L - : - : L , \
                L H - : - : H ,\
                H - - : - : N "; }
  }
}
