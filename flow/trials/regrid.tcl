read_db $::env(VQM_DB)

# OLD GRID OFF
source $::env(VQM_PDN_TCL)
pdngen -ripup

# NEW GRID
source $::env(VQM_PDN_TCL)
pdngen
write_db $::env(VQM_OUT_DB)
