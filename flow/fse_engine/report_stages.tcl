# worst placed paths of the three stages that set the clock, run through the flow's run target

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set bank_pins [get_cells {u_bank_control.g_bank*.row_q* u_bank_control.g_bank*.enable_q* u_bank_control.g_bank*.write_q*}]
set banks [get_cells -filter "ref_name == fakeram_256x64" *]
set operands [get_cells u_operands.e4_operand*]

puts "\nE1: port registers to the bank pin registers"
report_checks -path_delay max -from [get_cells u_ports.*] -to $bank_pins -fields {fanout cap slew} -digits 1

puts "\nE3: bank read to the operand registers"
report_checks -path_delay max -from $banks -to $operands -fields {fanout cap slew} -digits 1

puts "\nE4: write select and results into the bank write data"
report_checks -path_delay max -to [get_cells u_bank_control.g_bank*.data_q*] -fields {fanout cap slew} -digits 1

puts "\nE4: operand registers to forcing, truth table and detection"
report_checks -path_delay max -from $operands -fields {fanout cap slew} -digits 1

puts "\nworst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
