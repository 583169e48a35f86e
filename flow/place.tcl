source flow/common.tcl

load_design 3_pdn.odb
check_constraints
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# SUPPLIES
# Every placed cell now sits on a rail.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_place.odb
write_def $build/4_place.def

# REPORTS
estimate_parasitics -placement
set report [open $build/reports/4_place.txt w]
puts $report "[report_timing_summary slow]"
puts $report "[report_loop_stages]"
puts $report "[report_utilization]"
close $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $build/reports/4_place_setup.txt
report_checks -path_delay min -scenes fast -digits 3 > $build/reports/4_place_hold.txt
puts [exec cat $build/reports/4_place.txt]
