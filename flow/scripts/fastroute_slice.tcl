# GLOBAL ROUTING LAYERS
# At the platform's flat 0.25 the 54% floorplan still had 119 overflowing cells after 15 rounds, so run 11
# routed with 0.25 on M2 and 0.10 above; its detailed route then left 38,285 markers after the first pass,
# almost all on M2 and M3, and on the 48% floorplan of run 12 those guides still gave 32,479. With 0.45 on
# M2 and 0.25 above, the 48% floorplan routes globally without overflow after 15 rounds, and the guides move
# demand from M2 and M3 to M4-M6 (M6 from 26,591 to 83,827 um, M2 from 219,034 to 187,656).
# VQM_GRT_ADJUST_M2 and VQM_GRT_ADJUST_UPPER override them for experiments.
set_global_routing_layer_adjustment M2 [expr {[info exists ::env(VQM_GRT_ADJUST_M2)] ? $::env(VQM_GRT_ADJUST_M2) : 0.45}]
set_global_routing_layer_adjustment M3-M6 [expr {[info exists ::env(VQM_GRT_ADJUST_UPPER)] ? $::env(VQM_GRT_ADJUST_UPPER) : 0.25}]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
