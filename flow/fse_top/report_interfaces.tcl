# timing by interface and, when placed, routing congestion, run through the flow's run target

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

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

# Engine inputs against the engine's budget, which counts from the mean clock arrival at its port
# registers: the latest arrival at each arm's pins is given from the engine's clk pin.
puts "\nlatest engine input arrival after the engine's clk pin (slow corner)"
foreach engine {u_engine_0 u_engine_1 u_engine_2 u_engine_3} {
  set clock_arrival [get_property [get_pins $engine/clk] arrival_max_rise]
  set latest -1e9
  set latest_pin ""
  foreach pin [get_pins "$engine/bcast_* $engine/load_* $engine/rec_ready"] {
    set arrival [get_property $pin arrival_max_rise]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_fall])}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  puts [format "%-12s clk %6.1f ps, latest input %6.1f ps after it at %s" $engine $clock_arrival \
    [expr {$latest - $clock_arrival}] $latest_pin]
}

puts "\nworst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_pins {u_engine_2/bcast_* u_engine_3/bcast_*}] -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

if {$stage ne "3_place"} {
  exit
}

# A trial global route shows the channels' congestion; nothing is written back.
source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
