unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# gates at a planned arrival, banks on leaves of their own, scan chains along the tree
set study [file normalize [file dirname [info script]]]
source $study/gate_level.tcl
source $study/bank_leaves.tcl
source $study/../../scripts/scan_reorder.tcl
detailed_placement

# leaf groups aligned on the legalized tree
source $study/align.tcl
align_leaves placement

# repair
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
