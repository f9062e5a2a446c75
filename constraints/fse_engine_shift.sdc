# scan shift at 100 MHz on the same port
set clock_name scan_clk
set clock_period 10000
set port_delay_min 40
set port_delay_max 2500
set scan_enable 1
source [file join [file dirname [info script]] fse_engine.sdc]
