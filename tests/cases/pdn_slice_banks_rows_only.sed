# The banks on the rows' M5 straps alone, as before run 16, with the rows' pairs every 5.4 um as then.
/^add_pdn_stripe -grid banks /d
/^add_pdn_connect -grid banks -layers {M5 M6}/d
s/-halo {1.0 0.3 1.0 0.3}/-halo {1.0 1.0 1.0 1.0}/
s/-layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.32/-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3/
