source flow/common.tcl

set ::clock_tree_built 1
load_design 7_route.odb
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
check_antennas -report_file $build/reports/8_final_antennas.txt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
source flow/spare_check.tcl

# DATABASE AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/8_final.v

# PARASITICS
write_corner_parasitics $build/8_final

# REPORTS
# Functional mode, scan enable held low as sign-off holds it.
set report [open $build/reports/8_final.txt w]
puts $report "[report_timing_summary slow]"
puts $report "[report_timing_summary slow hold]"
puts $report "[report_timing_summary fast hold]"
puts $report "[report_loop_stages]"
puts $report "[report_clock_spread]"
puts $report "[report_clock_insertion slow]"
puts $report "[report_clock_insertion fast]"
puts $report "[report_utilization]"
close $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $build/reports/8_final_setup.txt
report_checks -path_delay min -scenes fast -digits 3 > $build/reports/8_final_hold.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $build/reports/8_final_electrical.txt
puts [exec cat $build/reports/8_final.txt]
