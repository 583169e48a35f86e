source flow/common.tcl

set ::clock_tree_built 1
load_design 6_cts.odb
release_scan_enable
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# DIODES AT THE TILES
if {$::env(BLOCKS) ne ""} {
  source flow/block_antennas.tcl
}

# GLOBAL ROUTING
# Metal2 gives up most of its room to pin access, so its global capacity is cut hardest.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/7_congestion.rpt -verbose

# HOLD ON GLOBAL-ROUTE PARASITICS
# A level without an ECO stage repairs hold once more here, with a margin for detailed routing
# (GRT_HOLD_MARGIN). On the tile with its spare clock gates off the tree, scan_in[0] to
# pins.i_seed_data[0]_reg had +0.101 ns at fast after the clock stage's repair, +0.028 ns on
# global-route parasitics and -0.013 ns routed; at a margin of 0.07 ns, 11 hold buffers went in
# and the routed hold came to +0.032 ns. The level with an ECO stage leaves this empty.
if {$::env(GRT_HOLD_MARGIN) ne ""} {
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_congestion_hold.rpt
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $build/reports/7_global_route_antennas.txt
check_placement -verbose

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/spare_check.tcl

write_db $build/7_global_route.odb

# REPORTS
# Timing from global-route parasitics guides the decision to route in detail. Setup is not
# repaired here, since global-route parasitics read it pessimistic on this kit.
estimate_parasitics -global_routing
set report [open $build/reports/7_global_route.txt w]
puts $report "[report_timing_summary slow]"
puts $report "[report_timing_summary slow hold]"
puts $report "[report_timing_summary fast hold]"
puts $report "[report_loop_stages]"
puts $report "[report_clock_spread]"
puts $report "[report_utilization]"
close $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $build/reports/7_global_route_setup.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $build/reports/7_global_route_electrical.txt
puts [exec cat $build/reports/7_global_route.txt]
