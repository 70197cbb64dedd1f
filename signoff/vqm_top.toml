include = "signoff/vqm_top.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"
slice_variant = "base"
slice_views = "build/vqm_slice/views"

[files]
synth = "build/vqm_top/results/asap7/vqm_top/$variant/1_2_yosys.v"
odb = "build/vqm_top/results/asap7/vqm_top/$variant/6_final.odb"
gds = "build/vqm_top/results/asap7/vqm_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vqm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "vqm_slice"
lef = "$slice_views/vqm_slice.lef"
lib = { slow = "$slice_views/vqm_slice_slow.lib", typical = "$slice_views/vqm_slice_typical.lib", fast = "$slice_views/vqm_slice_fast.lib" }
gds = "build/vqm_slice/results/asap7/vqm_slice/$slice_variant/6_final.gds"
report = "build/signoff/slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; scan_en and test_mode are 0 in functional mode"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = [
    "deq_avail[16]", "deq_avail[17]", "deq_avail[18]", "deq_avail[19]", "deq_avail[20]", "deq_avail[21]",
    "deq_avail[22]", "deq_avail[23]", "deq_avail[24]", "deq_avail[25]", "deq_avail[26]", "deq_avail[27]",
    "deq_avail[28]", "deq_avail[29]", "deq_avail[30]", "deq_avail[31]", "deq_avail[48]", "deq_avail[49]",
    "deq_avail[50]", "deq_avail[51]", "deq_avail[52]", "deq_avail[53]", "deq_avail[54]", "deq_avail[55]",
    "deq_avail[56]", "deq_avail[57]", "deq_avail[58]", "deq_avail[59]", "deq_avail[60]", "deq_avail[61]",
    "deq_avail[62]", "deq_avail[63]", "deq_avail[80]", "deq_avail[81]", "deq_avail[82]", "deq_avail[83]",
    "deq_avail[84]", "deq_avail[85]", "deq_avail[86]", "deq_avail[87]", "deq_avail[88]", "deq_avail[89]",
    "deq_avail[90]", "deq_avail[91]", "deq_avail[92]", "deq_avail[93]", "deq_avail[94]", "deq_avail[95]",
    "deq_avail[112]", "deq_avail[113]", "deq_avail[114]", "deq_avail[115]", "deq_avail[116]",
    "deq_avail[117]", "deq_avail[118]", "deq_avail[119]", "deq_avail[120]", "deq_avail[121]",
    "deq_avail[122]", "deq_avail[123]", "deq_avail[124]", "deq_avail[125]", "deq_avail[126]",
    "deq_avail[127]", "enq_full[16]", "enq_full[17]", "enq_full[18]", "enq_full[19]", "enq_full[20]",
    "enq_full[21]", "enq_full[22]", "enq_full[23]", "enq_full[24]", "enq_full[25]", "enq_full[26]",
    "enq_full[27]", "enq_full[28]", "enq_full[29]", "enq_full[30]", "enq_full[31]", "enq_full[48]",
    "enq_full[49]", "enq_full[50]", "enq_full[51]", "enq_full[52]", "enq_full[53]", "enq_full[54]",
    "enq_full[55]", "enq_full[56]", "enq_full[57]", "enq_full[58]", "enq_full[59]", "enq_full[60]",
    "enq_full[61]", "enq_full[62]", "enq_full[63]", "enq_full[80]", "enq_full[81]", "enq_full[82]",
    "enq_full[83]", "enq_full[84]", "enq_full[85]", "enq_full[86]", "enq_full[87]", "enq_full[88]",
    "enq_full[89]", "enq_full[90]", "enq_full[91]", "enq_full[92]", "enq_full[93]", "enq_full[94]",
    "enq_full[95]", "enq_full[112]", "enq_full[113]", "enq_full[114]", "enq_full[115]", "enq_full[116]",
    "enq_full[117]", "enq_full[118]", "enq_full[119]", "enq_full[120]", "enq_full[121]", "enq_full[122]",
    "enq_full[123]", "enq_full[124]", "enq_full[125]", "enq_full[126]", "enq_full[127]"
]
reason = "the port layout keeps 32 ring positions a slice and 16 rings a slice exist; enq_full and deq_avail of the unused positions are constant (design specification, Sizes)"

[[allow]]
what = "constant_output"
names = [
    "m_axi_bready", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
    "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
    "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_arburst[0]", "m_axi_arburst[1]",
    "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]",
    "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
    "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]",
    "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]",
    "m_axi_arsize[2]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_awid[0]",
    "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"
]
reason = "every burst is INCR, 4 beats of 16 bytes at a 64-byte aligned address, every write uses AWID 0, and write responses are accepted as they come (interface specification, Spill and fill, AXI4 use)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[0]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every write uses AWID 0, so BID carries nothing; registers are 32-bit words, so the two low address bits are not decoded (interface specification, AXI4 use and Registers)"

# The functional SDC cuts the scan inputs' paths into the slices for setup (the slice's timing view keeps
# its scan arcs in every mode), so the search takes scan_in as asynchronous there. With scan_en at 0 no
# slice captures its scan inputs; the shift mode times these paths (constraints/vqm_top.shift.sdc).
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan data, not captured while scan_en is 0; timed in the shift mode"

# The AXI4 read channel's registers are clocked ahead of the other registers (flow/vqm_top/config.mk,
# VQM_EARLY_PS; flow/scripts/clock_balance.tcl): their hold budget at the m_axi_rdata pins counts from the
# mean clock arrival, and the fast corner's hold there could not be met within the slow corner's setup
# with delay cells alone (run 14: -33.7 ps at FF with 79 ps of setup left at SS).
[[timing.offset]]
name = ["u_axi_manager/r_data_q*", "u_axi_manager/r_last_q*", "u_axi_manager/r_resp_q*", "u_axi_manager/read_done_id*"]
reason = "the AXI4 read channel's registers, behind one clock gate, clocked ahead of the mean for the read pins' hold budget"

[power]
workload = "test=full_load"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
# The grid is fed at its bumps, each across its pad, not over every M9 strap.
# BUMP SOURCES BEGIN
# Generated by flow/scripts/bump_sources.tcl from the top's floorplan (make bump-sources); do not edit.
sources.VDD = [["M9", 20.152, 26.840], ["M9", 20.152, 30.840], ["M9", 20.152, 34.840], ["M9", 20.152, 38.840], ["M9", 13.902, 26.840], ["M9", 13.902, 30.840], ["M9", 13.902, 34.840], ["M9", 13.902, 38.840], ["M9", 7.652, 26.840], ["M9", 7.652, 30.840], ["M9", 7.652, 34.840], ["M9", 7.652, 38.840], ["M9", 20.152, 126.840], ["M9", 20.152, 130.840], ["M9", 20.152, 134.840], ["M9", 20.152, 138.840], ["M9", 13.902, 126.840], ["M9", 13.902, 130.840], ["M9", 13.902, 134.840], ["M9", 13.902, 138.840], ["M9", 7.652, 126.840], ["M9", 7.652, 130.840], ["M9", 7.652, 134.840], ["M9", 7.652, 138.840], ["M9", 20.152, 226.840], ["M9", 20.152, 230.840], ["M9", 20.152, 234.840], ["M9", 20.152, 238.840], ["M9", 13.902, 226.840], ["M9", 13.902, 230.840], ["M9", 13.902, 234.840], ["M9", 13.902, 238.840], ["M9", 7.652, 226.840], ["M9", 7.652, 230.840], ["M9", 7.652, 234.840], ["M9", 7.652, 238.840], ["M9", 70.152, 76.840], ["M9", 70.152, 80.840], ["M9", 70.152, 84.840], ["M9", 70.152, 88.840], ["M9", 63.902, 76.840], ["M9", 63.902, 80.840], ["M9", 63.902, 84.840], ["M9", 63.902, 88.840], ["M9", 57.652, 76.840], ["M9", 57.652, 80.840], ["M9", 57.652, 84.840], ["M9", 57.652, 88.840], ["M9", 70.152, 176.840], ["M9", 70.152, 180.840], ["M9", 70.152, 184.840], ["M9", 70.152, 188.840], ["M9", 63.902, 176.840], ["M9", 63.902, 180.840], ["M9", 63.902, 184.840], ["M9", 63.902, 188.840], ["M9", 57.652, 176.840], ["M9", 57.652, 180.840], ["M9", 57.652, 184.840], ["M9", 57.652, 188.840], ["M9", 120.152, 26.840], ["M9", 120.152, 30.840], ["M9", 120.152, 34.840], ["M9", 120.152, 38.840], ["M9", 113.902, 26.840], ["M9", 113.902, 30.840], ["M9", 113.902, 34.840], ["M9", 113.902, 38.840], ["M9", 107.652, 26.840], ["M9", 107.652, 30.840], ["M9", 107.652, 34.840], ["M9", 107.652, 38.840], ["M9", 120.152, 126.840], ["M9", 120.152, 130.840], ["M9", 120.152, 134.840], ["M9", 120.152, 138.840], ["M9", 113.902, 126.840], ["M9", 113.902, 130.840], ["M9", 113.902, 134.840], ["M9", 113.902, 138.840], ["M9", 107.652, 126.840], ["M9", 107.652, 130.840], ["M9", 107.652, 134.840], ["M9", 107.652, 138.840], ["M9", 120.152, 226.840], ["M9", 120.152, 230.840], ["M9", 120.152, 234.840], ["M9", 120.152, 238.840], ["M9", 113.902, 226.840], ["M9", 113.902, 230.840], ["M9", 113.902, 234.840], ["M9", 113.902, 238.840], ["M9", 107.652, 226.840], ["M9", 107.652, 230.840], ["M9", 107.652, 234.840], ["M9", 107.652, 238.840], ["M9", 170.152, 76.840], ["M9", 170.152, 80.840], ["M9", 170.152, 84.840], ["M9", 170.152, 88.840], ["M9", 163.902, 76.840], ["M9", 163.902, 80.840], ["M9", 163.902, 84.840], ["M9", 163.902, 88.840], ["M9", 157.652, 76.840], ["M9", 157.652, 80.840], ["M9", 157.652, 84.840], ["M9", 157.652, 88.840], ["M9", 170.152, 176.840], ["M9", 170.152, 180.840], ["M9", 170.152, 184.840], ["M9", 170.152, 188.840], ["M9", 163.902, 176.840], ["M9", 163.902, 180.840], ["M9", 163.902, 184.840], ["M9", 163.902, 188.840], ["M9", 157.652, 176.840], ["M9", 157.652, 180.840], ["M9", 157.652, 184.840], ["M9", 157.652, 188.840], ["M9", 220.152, 26.840], ["M9", 220.152, 30.840], ["M9", 220.152, 34.840], ["M9", 220.152, 38.840], ["M9", 213.902, 26.840], ["M9", 213.902, 30.840], ["M9", 213.902, 34.840], ["M9", 213.902, 38.840], ["M9", 207.652, 26.840], ["M9", 207.652, 30.840], ["M9", 207.652, 34.840], ["M9", 207.652, 38.840], ["M9", 220.152, 126.840], ["M9", 220.152, 130.840], ["M9", 220.152, 134.840], ["M9", 220.152, 138.840], ["M9", 213.902, 126.840], ["M9", 213.902, 130.840], ["M9", 213.902, 134.840], ["M9", 213.902, 138.840], ["M9", 207.652, 126.840], ["M9", 207.652, 130.840], ["M9", 207.652, 134.840], ["M9", 207.652, 138.840], ["M9", 220.152, 226.840], ["M9", 220.152, 230.840], ["M9", 220.152, 234.840], ["M9", 220.152, 238.840], ["M9", 213.902, 226.840], ["M9", 213.902, 230.840], ["M9", 213.902, 234.840], ["M9", 213.902, 238.840], ["M9", 207.652, 226.840], ["M9", 207.652, 230.840], ["M9", 207.652, 234.840], ["M9", 207.652, 238.840], ["M9", 270.152, 76.840], ["M9", 270.152, 80.840], ["M9", 270.152, 84.840], ["M9", 270.152, 88.840], ["M9", 263.902, 76.840], ["M9", 263.902, 80.840], ["M9", 263.902, 84.840], ["M9", 263.902, 88.840], ["M9", 257.652, 76.840], ["M9", 257.652, 80.840], ["M9", 257.652, 84.840], ["M9", 257.652, 88.840], ["M9", 270.152, 176.840], ["M9", 270.152, 180.840], ["M9", 270.152, 184.840], ["M9", 270.152, 188.840], ["M9", 263.902, 176.840], ["M9", 263.902, 180.840], ["M9", 263.902, 184.840], ["M9", 263.902, 188.840], ["M9", 257.652, 176.840], ["M9", 257.652, 180.840], ["M9", 257.652, 184.840], ["M9", 257.652, 188.840], ["M9", 320.152, 26.840], ["M9", 320.152, 30.840], ["M9", 320.152, 34.840], ["M9", 320.152, 38.840], ["M9", 313.902, 26.840], ["M9", 313.902, 30.840], ["M9", 313.902, 34.840], ["M9", 313.902, 38.840], ["M9", 307.652, 26.840], ["M9", 307.652, 30.840], ["M9", 307.652, 34.840], ["M9", 307.652, 38.840], ["M9", 320.152, 126.840], ["M9", 320.152, 130.840], ["M9", 320.152, 134.840], ["M9", 320.152, 138.840], ["M9", 313.902, 126.840], ["M9", 313.902, 130.840], ["M9", 313.902, 134.840], ["M9", 313.902, 138.840], ["M9", 307.652, 126.840], ["M9", 307.652, 130.840], ["M9", 307.652, 134.840], ["M9", 307.652, 138.840], ["M9", 320.152, 226.840], ["M9", 320.152, 230.840], ["M9", 320.152, 234.840], ["M9", 320.152, 238.840], ["M9", 313.902, 226.840], ["M9", 313.902, 230.840], ["M9", 313.902, 234.840], ["M9", 313.902, 238.840], ["M9", 307.652, 226.840], ["M9", 307.652, 230.840], ["M9", 307.652, 234.840], ["M9", 307.652, 238.840], ["M9", 370.152, 76.840], ["M9", 370.152, 80.840], ["M9", 370.152, 84.840], ["M9", 370.152, 88.840], ["M9", 363.902, 76.840], ["M9", 363.902, 80.840], ["M9", 363.902, 84.840], ["M9", 363.902, 88.840], ["M9", 357.652, 76.840], ["M9", 357.652, 80.840], ["M9", 357.652, 84.840], ["M9", 357.652, 88.840], ["M9", 370.152, 176.840], ["M9", 370.152, 180.840], ["M9", 370.152, 184.840], ["M9", 370.152, 188.840], ["M9", 363.902, 176.840], ["M9", 363.902, 180.840], ["M9", 363.902, 184.840], ["M9", 363.902, 188.840], ["M9", 357.652, 176.840], ["M9", 357.652, 180.840], ["M9", 357.652, 184.840], ["M9", 357.652, 188.840], ["M9", 420.152, 26.840], ["M9", 420.152, 30.840], ["M9", 420.152, 34.840], ["M9", 420.152, 38.840], ["M9", 413.902, 26.840], ["M9", 413.902, 30.840], ["M9", 413.902, 34.840], ["M9", 413.902, 38.840], ["M9", 407.652, 26.840], ["M9", 407.652, 30.840], ["M9", 407.652, 34.840], ["M9", 407.652, 38.840], ["M9", 420.152, 126.840], ["M9", 420.152, 130.840], ["M9", 420.152, 134.840], ["M9", 420.152, 138.840], ["M9", 413.902, 126.840], ["M9", 413.902, 130.840], ["M9", 413.902, 134.840], ["M9", 413.902, 138.840], ["M9", 407.652, 126.840], ["M9", 407.652, 130.840], ["M9", 407.652, 134.840], ["M9", 407.652, 138.840], ["M9", 420.152, 226.840], ["M9", 420.152, 230.840], ["M9", 420.152, 234.840], ["M9", 420.152, 238.840], ["M9", 413.902, 226.840], ["M9", 413.902, 230.840], ["M9", 413.902, 234.840], ["M9", 413.902, 238.840], ["M9", 407.652, 226.840], ["M9", 407.652, 230.840], ["M9", 407.652, 234.840], ["M9", 407.652, 238.840], ["M9", 470.152, 76.840], ["M9", 470.152, 80.840], ["M9", 470.152, 84.840], ["M9", 470.152, 88.840], ["M9", 463.902, 76.840], ["M9", 463.902, 80.840], ["M9", 463.902, 84.840], ["M9", 463.902, 88.840], ["M9", 457.652, 76.840], ["M9", 457.652, 80.840], ["M9", 457.652, 84.840], ["M9", 457.652, 88.840], ["M9", 470.152, 176.840], ["M9", 470.152, 180.840], ["M9", 470.152, 184.840], ["M9", 470.152, 188.840], ["M9", 463.902, 176.840], ["M9", 463.902, 180.840], ["M9", 463.902, 184.840], ["M9", 463.902, 188.840], ["M9", 457.652, 176.840], ["M9", 457.652, 180.840], ["M9", 457.652, 184.840], ["M9", 457.652, 188.840], ["M9", 520.152, 26.840], ["M9", 520.152, 30.840], ["M9", 520.152, 34.840], ["M9", 520.152, 38.840], ["M9", 513.902, 26.840], ["M9", 513.902, 30.840], ["M9", 513.902, 34.840], ["M9", 513.902, 38.840], ["M9", 507.652, 26.840], ["M9", 507.652, 30.840], ["M9", 507.652, 34.840], ["M9", 507.652, 38.840], ["M9", 520.152, 126.840], ["M9", 520.152, 130.840], ["M9", 520.152, 134.840], ["M9", 520.152, 138.840], ["M9", 513.902, 126.840], ["M9", 513.902, 130.840], ["M9", 513.902, 134.840], ["M9", 513.902, 138.840], ["M9", 507.652, 126.840], ["M9", 507.652, 130.840], ["M9", 507.652, 134.840], ["M9", 507.652, 138.840], ["M9", 520.152, 226.840], ["M9", 520.152, 230.840], ["M9", 520.152, 234.840], ["M9", 520.152, 238.840], ["M9", 513.902, 226.840], ["M9", 513.902, 230.840], ["M9", 513.902, 234.840], ["M9", 513.902, 238.840], ["M9", 507.652, 226.840], ["M9", 507.652, 230.840], ["M9", 507.652, 234.840], ["M9", 507.652, 238.840]]
sources.VSS = [["M9", 23.277, 76.840], ["M9", 23.277, 80.840], ["M9", 23.277, 84.840], ["M9", 23.277, 88.840], ["M9", 17.027, 76.840], ["M9", 17.027, 80.840], ["M9", 17.027, 84.840], ["M9", 17.027, 88.840], ["M9", 10.777, 76.840], ["M9", 10.777, 80.840], ["M9", 10.777, 84.840], ["M9", 10.777, 88.840], ["M9", 23.277, 176.840], ["M9", 23.277, 180.840], ["M9", 23.277, 184.840], ["M9", 23.277, 188.840], ["M9", 17.027, 176.840], ["M9", 17.027, 180.840], ["M9", 17.027, 184.840], ["M9", 17.027, 188.840], ["M9", 10.777, 176.840], ["M9", 10.777, 180.840], ["M9", 10.777, 184.840], ["M9", 10.777, 188.840], ["M9", 73.277, 26.840], ["M9", 73.277, 30.840], ["M9", 73.277, 34.840], ["M9", 73.277, 38.840], ["M9", 67.027, 26.840], ["M9", 67.027, 30.840], ["M9", 67.027, 34.840], ["M9", 67.027, 38.840], ["M9", 60.777, 26.840], ["M9", 60.777, 30.840], ["M9", 60.777, 34.840], ["M9", 60.777, 38.840], ["M9", 73.277, 126.840], ["M9", 73.277, 130.840], ["M9", 73.277, 134.840], ["M9", 73.277, 138.840], ["M9", 67.027, 126.840], ["M9", 67.027, 130.840], ["M9", 67.027, 134.840], ["M9", 67.027, 138.840], ["M9", 60.777, 126.840], ["M9", 60.777, 130.840], ["M9", 60.777, 134.840], ["M9", 60.777, 138.840], ["M9", 73.277, 226.840], ["M9", 73.277, 230.840], ["M9", 73.277, 234.840], ["M9", 73.277, 238.840], ["M9", 67.027, 226.840], ["M9", 67.027, 230.840], ["M9", 67.027, 234.840], ["M9", 67.027, 238.840], ["M9", 60.777, 226.840], ["M9", 60.777, 230.840], ["M9", 60.777, 234.840], ["M9", 60.777, 238.840], ["M9", 123.277, 76.840], ["M9", 123.277, 80.840], ["M9", 123.277, 84.840], ["M9", 123.277, 88.840], ["M9", 117.027, 76.840], ["M9", 117.027, 80.840], ["M9", 117.027, 84.840], ["M9", 117.027, 88.840], ["M9", 110.777, 76.840], ["M9", 110.777, 80.840], ["M9", 110.777, 84.840], ["M9", 110.777, 88.840], ["M9", 123.277, 176.840], ["M9", 123.277, 180.840], ["M9", 123.277, 184.840], ["M9", 123.277, 188.840], ["M9", 117.027, 176.840], ["M9", 117.027, 180.840], ["M9", 117.027, 184.840], ["M9", 117.027, 188.840], ["M9", 110.777, 176.840], ["M9", 110.777, 180.840], ["M9", 110.777, 184.840], ["M9", 110.777, 188.840], ["M9", 173.277, 26.840], ["M9", 173.277, 30.840], ["M9", 173.277, 34.840], ["M9", 173.277, 38.840], ["M9", 167.027, 26.840], ["M9", 167.027, 30.840], ["M9", 167.027, 34.840], ["M9", 167.027, 38.840], ["M9", 160.777, 26.840], ["M9", 160.777, 30.840], ["M9", 160.777, 34.840], ["M9", 160.777, 38.840], ["M9", 173.277, 126.840], ["M9", 173.277, 130.840], ["M9", 173.277, 134.840], ["M9", 173.277, 138.840], ["M9", 167.027, 126.840], ["M9", 167.027, 130.840], ["M9", 167.027, 134.840], ["M9", 167.027, 138.840], ["M9", 160.777, 126.840], ["M9", 160.777, 130.840], ["M9", 160.777, 134.840], ["M9", 160.777, 138.840], ["M9", 173.277, 226.840], ["M9", 173.277, 230.840], ["M9", 173.277, 234.840], ["M9", 173.277, 238.840], ["M9", 167.027, 226.840], ["M9", 167.027, 230.840], ["M9", 167.027, 234.840], ["M9", 167.027, 238.840], ["M9", 160.777, 226.840], ["M9", 160.777, 230.840], ["M9", 160.777, 234.840], ["M9", 160.777, 238.840], ["M9", 223.277, 76.840], ["M9", 223.277, 80.840], ["M9", 223.277, 84.840], ["M9", 223.277, 88.840], ["M9", 217.027, 76.840], ["M9", 217.027, 80.840], ["M9", 217.027, 84.840], ["M9", 217.027, 88.840], ["M9", 210.777, 76.840], ["M9", 210.777, 80.840], ["M9", 210.777, 84.840], ["M9", 210.777, 88.840], ["M9", 223.277, 176.840], ["M9", 223.277, 180.840], ["M9", 223.277, 184.840], ["M9", 223.277, 188.840], ["M9", 217.027, 176.840], ["M9", 217.027, 180.840], ["M9", 217.027, 184.840], ["M9", 217.027, 188.840], ["M9", 210.777, 176.840], ["M9", 210.777, 180.840], ["M9", 210.777, 184.840], ["M9", 210.777, 188.840], ["M9", 273.277, 26.840], ["M9", 273.277, 30.840], ["M9", 273.277, 34.840], ["M9", 273.277, 38.840], ["M9", 267.027, 26.840], ["M9", 267.027, 30.840], ["M9", 267.027, 34.840], ["M9", 267.027, 38.840], ["M9", 260.777, 26.840], ["M9", 260.777, 30.840], ["M9", 260.777, 34.840], ["M9", 260.777, 38.840], ["M9", 273.277, 126.840], ["M9", 273.277, 130.840], ["M9", 273.277, 134.840], ["M9", 273.277, 138.840], ["M9", 267.027, 126.840], ["M9", 267.027, 130.840], ["M9", 267.027, 134.840], ["M9", 267.027, 138.840], ["M9", 260.777, 126.840], ["M9", 260.777, 130.840], ["M9", 260.777, 134.840], ["M9", 260.777, 138.840], ["M9", 273.277, 226.840], ["M9", 273.277, 230.840], ["M9", 273.277, 234.840], ["M9", 273.277, 238.840], ["M9", 267.027, 226.840], ["M9", 267.027, 230.840], ["M9", 267.027, 234.840], ["M9", 267.027, 238.840], ["M9", 260.777, 226.840], ["M9", 260.777, 230.840], ["M9", 260.777, 234.840], ["M9", 260.777, 238.840], ["M9", 323.277, 76.840], ["M9", 323.277, 80.840], ["M9", 323.277, 84.840], ["M9", 323.277, 88.840], ["M9", 317.027, 76.840], ["M9", 317.027, 80.840], ["M9", 317.027, 84.840], ["M9", 317.027, 88.840], ["M9", 310.777, 76.840], ["M9", 310.777, 80.840], ["M9", 310.777, 84.840], ["M9", 310.777, 88.840], ["M9", 323.277, 176.840], ["M9", 323.277, 180.840], ["M9", 323.277, 184.840], ["M9", 323.277, 188.840], ["M9", 317.027, 176.840], ["M9", 317.027, 180.840], ["M9", 317.027, 184.840], ["M9", 317.027, 188.840], ["M9", 310.777, 176.840], ["M9", 310.777, 180.840], ["M9", 310.777, 184.840], ["M9", 310.777, 188.840], ["M9", 373.277, 26.840], ["M9", 373.277, 30.840], ["M9", 373.277, 34.840], ["M9", 373.277, 38.840], ["M9", 367.027, 26.840], ["M9", 367.027, 30.840], ["M9", 367.027, 34.840], ["M9", 367.027, 38.840], ["M9", 360.777, 26.840], ["M9", 360.777, 30.840], ["M9", 360.777, 34.840], ["M9", 360.777, 38.840], ["M9", 373.277, 126.840], ["M9", 373.277, 130.840], ["M9", 373.277, 134.840], ["M9", 373.277, 138.840], ["M9", 367.027, 126.840], ["M9", 367.027, 130.840], ["M9", 367.027, 134.840], ["M9", 367.027, 138.840], ["M9", 360.777, 126.840], ["M9", 360.777, 130.840], ["M9", 360.777, 134.840], ["M9", 360.777, 138.840], ["M9", 373.277, 226.840], ["M9", 373.277, 230.840], ["M9", 373.277, 234.840], ["M9", 373.277, 238.840], ["M9", 367.027, 226.840], ["M9", 367.027, 230.840], ["M9", 367.027, 234.840], ["M9", 367.027, 238.840], ["M9", 360.777, 226.840], ["M9", 360.777, 230.840], ["M9", 360.777, 234.840], ["M9", 360.777, 238.840], ["M9", 423.277, 76.840], ["M9", 423.277, 80.840], ["M9", 423.277, 84.840], ["M9", 423.277, 88.840], ["M9", 417.027, 76.840], ["M9", 417.027, 80.840], ["M9", 417.027, 84.840], ["M9", 417.027, 88.840], ["M9", 410.777, 76.840], ["M9", 410.777, 80.840], ["M9", 410.777, 84.840], ["M9", 410.777, 88.840], ["M9", 423.277, 176.840], ["M9", 423.277, 180.840], ["M9", 423.277, 184.840], ["M9", 423.277, 188.840], ["M9", 417.027, 176.840], ["M9", 417.027, 180.840], ["M9", 417.027, 184.840], ["M9", 417.027, 188.840], ["M9", 410.777, 176.840], ["M9", 410.777, 180.840], ["M9", 410.777, 184.840], ["M9", 410.777, 188.840], ["M9", 473.277, 26.840], ["M9", 473.277, 30.840], ["M9", 473.277, 34.840], ["M9", 473.277, 38.840], ["M9", 467.027, 26.840], ["M9", 467.027, 30.840], ["M9", 467.027, 34.840], ["M9", 467.027, 38.840], ["M9", 460.777, 26.840], ["M9", 460.777, 30.840], ["M9", 460.777, 34.840], ["M9", 460.777, 38.840], ["M9", 473.277, 126.840], ["M9", 473.277, 130.840], ["M9", 473.277, 134.840], ["M9", 473.277, 138.840], ["M9", 467.027, 126.840], ["M9", 467.027, 130.840], ["M9", 467.027, 134.840], ["M9", 467.027, 138.840], ["M9", 460.777, 126.840], ["M9", 460.777, 130.840], ["M9", 460.777, 134.840], ["M9", 460.777, 138.840], ["M9", 473.277, 226.840], ["M9", 473.277, 230.840], ["M9", 473.277, 234.840], ["M9", 473.277, 238.840], ["M9", 467.027, 226.840], ["M9", 467.027, 230.840], ["M9", 467.027, 234.840], ["M9", 467.027, 238.840], ["M9", 460.777, 226.840], ["M9", 460.777, 230.840], ["M9", 460.777, 234.840], ["M9", 460.777, 238.840], ["M9", 523.277, 76.840], ["M9", 523.277, 80.840], ["M9", 523.277, 84.840], ["M9", 523.277, 88.840], ["M9", 517.027, 76.840], ["M9", 517.027, 80.840], ["M9", 517.027, 84.840], ["M9", 517.027, 88.840], ["M9", 510.777, 76.840], ["M9", 510.777, 80.840], ["M9", 510.777, 84.840], ["M9", 510.777, 88.840], ["M9", 523.277, 176.840], ["M9", 523.277, 180.840], ["M9", 523.277, 184.840], ["M9", 523.277, 188.840], ["M9", 517.027, 176.840], ["M9", 517.027, 180.840], ["M9", 517.027, 184.840], ["M9", 517.027, 188.840], ["M9", 510.777, 176.840], ["M9", 510.777, 180.840], ["M9", 510.777, 184.840], ["M9", 510.777, 188.840]]
# BUMP SOURCES END
