# Times in ps and loads in fF, the units of the ASAP7 libraries. A mode file may set clock_name,
# clock_period, port_delay_max, status_delay_max and scan_enable before it sources this file;
# the flow reads it as it stands, with scan_en free so that shift paths get hold repair.
foreach {name value} {clock_name core_clk clock_period 937.5 port_delay_max 375 status_delay_max 515} {
  if {![info exists $name]} {
    set $name $value
  }
}

# clock
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# scan mode
if {[info exists scan_enable]} {
  # scan_en selects the mode: 0 holds the functional paths, 1 the shift paths.
  set_case_analysis $scan_enable [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair. It only changes while the
  # tester shifts at 10 ns, so its setup is checked over ten cycles and its hold at the launch edge.
  # The scan shift simulation asserts that no clock edge comes sooner after a change.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fault-list banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports status_*]

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# instruction link
set_input_delay {*}$outside -max $port_delay_max [get_ports {instr_valid instr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {instr_valid instr_data*}]
set_output_delay {*}$outside -max $port_delay_max [get_ports instr_ready]
set_output_delay {*}$outside -min 0 [get_ports instr_ready]

# result link
set_input_delay {*}$outside -max $port_delay_max [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set_output_delay {*}$outside -max $port_delay_max [get_ports {result_valid result_data*}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data*}]

# campaign status
set_output_delay {*}$outside -max $status_delay_max [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# reset
set_input_delay {*}$outside -max $port_delay_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $port_delay_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_delay_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
