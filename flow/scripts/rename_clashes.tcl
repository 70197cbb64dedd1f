# NAME CLASHES
# insert_buffer, given the same stem for a buffer and its net (flow/scripts/clock_balance.tcl: clkbal), can
# give both the same name; a written netlist then declares a wire and an instance of one name in one module,
# which Verilog readers refuse (Yosys: "Cannot add cell ... a signal with the same name", run 14). Each such
# net is renamed here, on the final database, and the netlist and DEF are written again; cells, wires and
# the GDS are unchanged. Runs under the ORFS environment ('make run') of the variant, on its 6_final.odb,
# and writes 6_final.odb, .v (as the stock final stage: without physical-only cells), .def and, extracted
# again as the stock final stage does, .spef in place, so that the SPEF names the renamed nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new ${name}_net
    set count 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        incr count
        set new ${name}_net$count
    }
    if {![$net rename $new]} {
        utl::error FLW 980 "Net $name could not be renamed to $new"
    }
    incr renamed
}
puts "NAMES: $renamed nets renamed that shared an instance's name"
if {$renamed > 0} {
    write_db $::env(RESULTS_DIR)/6_final.odb
    write_def $::env(RESULTS_DIR)/6_final.def
    write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
    if {[env_var_exists_and_non_empty RCX_RULES]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/6_final.spef
        file delete $::env(DESIGN_NAME).totCap
    }
}
