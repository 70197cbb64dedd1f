# For flow/scripts/pdn_slice.tcl as it stood in runs 24 to 26 (M5 pairs every 2.7 um): the rows' M5 pairs every
# 5.4 um and no extra VDD strap at the top, the grid that the flow has used again since (runs 24, 25).
s/-layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.32/-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3/
/^if {\$top_vss + 0.384 > \$core_height} {/,/^}/d
