unset_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair takes the platform's delay cells, which give about three times a buffer's delay for
# 1.4 times its area. The resizer fixes its buffer list at its first call, so this comes first.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# gated branches balanced against the free flops, scan chains along the tree, then timing repair
set shared_flow [file normalize [file dirname [info script]]/../scripts]
source $shared_flow/cts_balance.tcl
source $shared_flow/scan_reorder.tcl
source $shared_flow/cts_repair.tcl
