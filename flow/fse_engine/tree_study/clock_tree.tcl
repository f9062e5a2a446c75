unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# gates at the root, banks on leaves of their own, scan chains along the tree, then repair
set study [file normalize [file dirname [info script]]]
source $study/gate_center.tcl
source $study/../bank_leaves.tcl
source $study/../../scripts/scan_reorder.tcl
source $study/../../scripts/cts_repair.tcl
