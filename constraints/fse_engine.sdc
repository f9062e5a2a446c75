# functional settings, unless a mode file set them before sourcing this one
foreach {name value} {clock_name core_clk clock_period 937.5 port_delay_min 40 port_delay_max 375} {
  if {![info exists $name]} {
    set $name $value
  }
}

# clock, in ps like every time here, since the first library read sets the units
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# scan mode
# The flow reads this file alone, so scan_en stays free there and shift paths get hold repair.
if {[info exists scan_enable]} {
  # scan_en selects the mode: 0 holds the functional paths, 1 the shift paths.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# value banks have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drivers and loads, in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# broadcast and load
set_input_delay {*}$outside -max $port_delay_max [get_ports {bcast_* load_*}]
set_input_delay {*}$outside -min $port_delay_min [get_ports {bcast_* load_*}]

# record port
set_input_delay {*}$outside -max $port_delay_max [get_ports rec_ready]
set_input_delay {*}$outside -min $port_delay_min [get_ports rec_ready]
set_output_delay {*}$outside -max $port_delay_max [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -min $port_delay_min [get_ports {rec_valid rec_data*}]

# reset
set_input_delay {*}$outside -max $port_delay_max [get_ports rst_n]
set_input_delay {*}$outside -min $port_delay_min [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $port_delay_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $port_delay_min [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_delay_max [get_ports scan_out*]
set_output_delay {*}$outside -min $port_delay_min [get_ports scan_out*]
