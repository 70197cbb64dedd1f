# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: every scan flop takes SI, and scan_en and test_mode hold every clock gate open, the
# ctl_clk gate included, so the whole block shifts on scan_clk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The descriptor table and staging buffers have a typical view only, so they carry 10% in every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# PORT ELECTRICALS
set_load 10 [all_outputs]
if {![info exists ::env(VQM_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN FLOPS' DATA PINS AND CLOCK GATES' ENABLES
# With scan_en and test_mode at 1 every scan flop's and clock gate's SE pin is at 1 (the timer's own
# constant, read pin by pin below). A scan flop then loads SI whatever D holds, and a clock gate passes
# the clock whatever ENA holds: 'make check-shift-cuts' proves both from the ff functions and statetables
# of every SDF and ICG cell in the platform's libraries, and fails on a cell that still follows D or ENA
# with SE at 1. So in this mode alone the hold checks at those D and ENA pins are cut; the SI pins, which
# carry the chains, keep theirs. Without the cut, the AXI4-Lite registers' D pins, fed straight from their
# ports, missed hold by up to 134 ps at SS (run 14) on paths that carry nothing the flops take in this mode.
set shift_cut_pins {}
foreach test_enable [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $test_enable]
    if {[sta::pin_sim_logic_value $test_enable] ne "1"} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
        lappend shift_cut_pins [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    } elseif {[string match ICG* $master]} {
        lappend shift_cut_pins [get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
    }
}
set_false_path -hold -to $shift_cut_pins
