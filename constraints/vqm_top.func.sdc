# CLOCKS
create_clock -name core_clk -period 937 [get_ports core_clk]

# The ctl_clk gate passes every second core_clk pulse, so ctl_clk is a quarter-duty clock of twice the
# period, defined on the gate's output where the tree builder sees it as a branch of core_clk.
set ctl_gate_out [get_pins -hierarchical *u_ctl_gate*/GCLK]
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} $ctl_gate_out

set_clock_uncertainty -setup 30 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctl_clk}]

# MODE
# Functional mode: no scan shift, and the ctl_clk gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The descriptor table and staging buffers have a typical view only, so they carry 10% in every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# PORT ELECTRICALS
set fabric_outputs [get_ports {enq_ready[*] enq_full[*] deq_ready[*] deq_rsp_* deq_avail[*]}]
set_load 4 $fabric_outputs
set axi_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_load 10 $axi_outputs
set_load 10 $axil_outputs
set_load 10 [get_ports {alarm_* scan_out[*]}]
if {![info exists ::env(VQM_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set on_core [at_mean_arrival core_clk]
set on_ctl [at_mean_arrival ctl_clk]

# Fabric, north edge
set fabric_inputs [get_ports {enq_valid[*] enq_ring[*] enq_data[*] deq_valid[*] deq_ring[*]}]
set_input_delay {*}$on_core -max 330 $fabric_inputs
set_input_delay {*}$on_core -min 0 $fabric_inputs
set_output_delay {*}$on_core -max 330 $fabric_outputs
set_output_delay {*}$on_core -min 0 $fabric_outputs

# AXI4 manager
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$on_core -max 515 $axi_inputs
set_input_delay {*}$on_core -min 0 $axi_inputs
set_output_delay {*}$on_core -max 515 $axi_outputs
set_output_delay {*}$on_core -min 0 $axi_outputs

# AXI4-Lite subordinate and its reset, on ctl_clk
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$on_ctl -max 845 $axil_inputs
set_input_delay {*}$on_ctl -min 0 $axil_inputs
set_output_delay {*}$on_ctl -max 845 $axil_outputs
set_output_delay {*}$on_ctl -min 0 $axil_outputs
set_input_delay {*}$on_ctl -max 937 [get_ports ctl_rst_n]
set_input_delay {*}$on_ctl -min 0 [get_ports ctl_rst_n]

# Alarms
set_output_delay {*}$on_core -max 470 [get_ports alarm_*]
set_output_delay {*}$on_core -min 0 [get_ports alarm_*]

# Clock phase, reset, test and scan pins, half a period
set control_inputs [get_ports {ctl_clk_en core_rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$on_core -max 469 $control_inputs
set_input_delay {*}$on_core -min 0 $control_inputs
set_output_delay {*}$on_core -max 469 [get_ports scan_out[*]]
set_output_delay {*}$on_core -min 0 [get_ports scan_out[*]]

# In functional mode scan_en is held at 0 (above), so no flop takes its scan input at a functional edge and
# nothing samples the scan outputs. At the top's own flops the case analysis removes those setup checks,
# but a slice's timing model keeps its scan_in and scan_out arcs whatever the mode, so their setup is cut
# here by name; the ports keep their hold checks. The shift SDC times both at scan_clk. Why the cut is
# safe: the scan stitching (flow/scripts/scan_stitch.tcl) joins each scan_in port, directly or through a
# slice's scan_in, only to scan flops' SI pins and each scan_out port only to a chain's last flop, an SDFH
# passes SI only with SE at 1, and the testbench runs every functional test with scan_en tied to 0
# (tb/vqm_tb.sv).
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
