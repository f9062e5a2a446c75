# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, fed from M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 4.2
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Vias from M6 to M7 and from M8 to M9 get wider cut pitches, since pdngen's default arrays
# break the deck's via spacing there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engines: their abstract obstructs M1 to M6, which stops the M5 and M6 straps at the engine's edge,
# while the M7 straps run across and meet the engine's M6 pins.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells fse_engine -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

# fault-list banks: their M4 pins meet the M5 straps
define_pdn_grid -name list_bank -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid list_bank -layers {M4 M5}
