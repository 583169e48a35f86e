source flow/common.tcl

set ::clock_tree_built 1
load_design $::env(FILL_SOURCE).odb
set_propagated_clock [all_clocks]

# FILL TIED TO VSS
# No extractor here takes floating fill, so the delivered fill shapes join VSS in this session's
# copy of the database: an upper bound on what they add to every net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set counts [dict create]
set stream [open $::env(FILL_SHAPES)]
while {[gets $stream line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 80 "$::env(FILL_SHAPES) names the layer $name, which the technology lacks"
  }
  odb::dbSBox_create $swire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
  dict incr counts $name
}
close $stream
if {![dict size $counts]} {
  utl::error FLW 81 "$::env(FILL_SHAPES) holds no fill shape"
}
utl::info FLW 82 "fill shapes tied to VSS: $counts"

# PARASITICS
# One extraction a session: a second one in the same session read 14% more capacitance. The
# port budgets count from the registers' mean clock arrival, so the constraints are read again.
write_corner_parasitics $build/$::env(FILL_STEM)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# REPORTS
set report [open $build/reports/$::env(FILL_STEM).txt w]
puts $report "fill shapes tied to VSS: $counts"
puts $report "[report_timing_summary slow]"
puts $report "[report_timing_summary slow hold]"
puts $report "[report_timing_summary fast hold]"
puts $report "[report_clock_spread]"
puts $report "[report_clock_insertion slow]"
close $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $build/reports/$::env(FILL_STEM)_setup.txt
report_checks -path_delay min -scenes fast -digits 3 > $build/reports/$::env(FILL_STEM)_hold.txt
puts [exec cat $build/reports/$::env(FILL_STEM).txt]
