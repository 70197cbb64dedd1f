# CLOCK GATE INFERENCE
# Enable flops are moved behind an ICG just ahead of flop mapping, and the stock script runs unchanged
# around it. Its SE pin is tied low here and joined to scan_en on the netlist after synthesis.
yosys -import

proc dfflibmap {args} {
    set icg ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
    clockgate -pos $icg ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys dfflibmap {*}$args
}

# FSM EXTRACTION
# With VQM_SYNTH_NOFSM = 1 every synth call of the stock script runs without FSM extraction, so that
# state registers keep the RTL's encoding and names (the top's AXI4-Lite state was recoded one-hot,
# which the sign-off rtl check cannot match to the RTL's registers).
if {[info exists ::env(VQM_SYNTH_NOFSM)] && $::env(VQM_SYNTH_NOFSM)} {
    proc synth {args} {
        yosys synth -nofsm {*}$args
    }
}

source $::env(SCRIPTS_DIR)/synth.tcl
