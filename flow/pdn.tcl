# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/pdn.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

save_stage 4_pdn
