# A wrong split for make split-check: the copy for bit 3 loads the new value whatever the enable, so it no
# longer holds its value between loads; the comparison of the netlists must fail
s/\.D(\\u_axi_manager\/eco_split_3_n3 )/.D(value)/
