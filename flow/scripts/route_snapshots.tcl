# ROUTE SNAPSHOTS
# Run before the stock detailed route (PRE_DETAIL_ROUTE_TCL). The router writes its database after every
# pass that leaves markers, as drt_snapshots/drt_iterN.odb below the results folder (the router's own
# 'snapshot' debug group), so that a route stopped with its machine session keeps the passes it has made;
# 'make route-resume-LEVEL VQM_ROUTE_RESUME_FROM=...' goes on from such a database, and make signoff from
# the newest one (route-or-resume-LEVEL).
set vqm_snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
file mkdir $vqm_snapshot_dir
foreach old [glob -nocomplain $vqm_snapshot_dir/drt_iter*.odb $vqm_snapshot_dir/resumed*] {
    file delete -force $old
}
detailed_route_debug -snapshot_dir $vqm_snapshot_dir
set_debug_level DRT snapshot 1
