# placed timing by interface and routing congestion, run through the flow's run target

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc report_worst {label args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  if {$path eq ""} {
    utl::error FLW 960 "paths: nothing reaches $label"
  }
  puts [format "%-28s %8.1f ps  %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

puts "\nworst slack by interface"
report_worst "broadcast, west arm" -to [get_pins {u_engine_0/bcast_* u_engine_1/bcast_*}]
report_worst "broadcast, south arm" -to [get_pins {u_engine_2/bcast_* u_engine_3/bcast_*}]
report_worst "load sideband" -to [get_pins u_engine_*/load_*]
report_worst "record credit" -to [get_pins u_engine_*/rec_ready]
report_worst "engine reset" -to [get_pins u_engine_*/rst_n]
report_worst "records into the top" -from [get_pins u_engine_*/clk] -to [all_registers -data_pins]
report_worst "link check" -to [get_pins u_link_in.*/D]
report_worst "fault manager" -to [get_pins u_fault_manager.*/D]
report_worst "fault-list banks" -to [get_pins u_fault_manager.gen_bank*.u_ram.u_ram/*]
report_worst "record merge" -to [get_pins u_record_merge.*/D]
report_worst "result link" -to [get_ports result_*]
report_worst "campaign status" -to [get_ports status_*]
report_worst "scan out" -to [get_ports scan_out*]
report_worst "scan enable" -from [get_ports scan_en]

puts "\nworst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_pins {u_engine_2/bcast_* u_engine_3/bcast_*}] -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# A trial global route shows the channels' congestion; nothing is written back.
source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
