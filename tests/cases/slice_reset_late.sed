# The slices' reset leaves the top one stage later, so their readies are still high at the edge that clears their input registers.
s/slice_rst_n  <= {4{hold_n}};/slice_rst_n  <= {4{stage_n}};/
