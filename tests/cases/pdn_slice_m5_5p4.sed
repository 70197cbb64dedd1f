# The rows' M5 pairs every 5.4 um and no extra VDD strap at the top, as before run 24.
s/-layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.32/-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3/
/^if {\$top_vss + 0.384 > \$core_height} {/,/^}/d
