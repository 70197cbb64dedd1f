# DETAILED ROUTE, RESUMED
# A slice's detailed route takes longer than one machine session, so it can run in parts. The first is the
# stock step, cut short by -droute_end_iter and saved with its markers (save_route.tcl), or stopped with its
# session after writing a snapshot (route_snapshots.tcl); flow.mk copies that database to
# 5_2_route_cut.odb. This part loads it and runs the detailed router again with DETAILED_ROUTE_ARGS. The
# router keeps the routed nets' wires (it leaves routed nets alone in its first three iterations, then
# reroutes the regions that hold markers), so the work of the first part is kept. The rest mirrors the
# stock step (flow/scripts/detail_route.tcl of OpenROAD-flow-scripts): antenna repair, the antenna report,
# the check for unrouted nets and 5_2_route.odb.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_cut.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# SNAPSHOTS
# This part's passes go to a folder of their own, so that the snapshot it started from stays where it was
set resumed 1
while {[file exists $::env(RESULTS_DIR)/drt_snapshots/resumed$resumed]} {
    incr resumed
}
file mkdir $::env(RESULTS_DIR)/drt_snapshots/resumed$resumed
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/drt_snapshots/resumed$resumed
set_debug_level DRT snapshot 1

set all_args [concat [list \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] \
    $::env(DETAILED_ROUTE_ARGS)]

log_cmd detailed_route {*}$all_args

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set repair_antennas_iters 1
    if {[repair_antennas]} {
        detailed_route {*}$all_args
    }
    while {[check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$all_args
        incr repair_antennas_iters
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
