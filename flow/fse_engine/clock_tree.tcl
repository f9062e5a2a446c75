unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair takes the platform's delay cells, which give about three times a buffer's delay for
# 1.4 times its area. The resizer fixes its buffer list at its first call, so this comes first.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# gates at a planned arrival, banks on leaves of their own, scan chains along the tree
set engine_flow [file normalize [file dirname [info script]]]
source $engine_flow/gate_level.tcl
source $engine_flow/bank_leaves.tcl
source $engine_flow/../scripts/scan_reorder.tcl
detailed_placement

# leaf groups aligned on the legalized tree
source $engine_flow/align.tcl
align_leaves placement

# Port delays now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
