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

# SPARE CELLS
# Spares go in after global placement, among the cells that it spread, and ahead of repair,
# which then buffers the reset net with the spare flops among its loads.
source flow/spares.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# SPARE CELLS FIXED
# Fixed where legalization put them, so that no later stage moves them, and listed for the
# later stages' checks.
set moved 0.0
set file [open $build/4_place_spares.txt w]
foreach spare $spares {
  lassign $spare inst x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file

# Each row site's distance to the nearest cluster's centre.
set centres {}
foreach spare $spares {
  set box [[lindex $spare 0] getBBox]
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [[lindex $spare 0] getName] -> cluster]} {
    continue
  }
  dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres [lmap {cluster points} $centres {
  list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
       [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}]
set farthest {0.0 0 0}
foreach site $sites {
  lassign $site x y
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest $x $y]
  }
}
lassign $farthest distance x y
set spare_summary [format "spare cells: %d in %d clusters, moved at most %.1f um by legalization; farthest of %d row sites %.1f um from a cluster, at (%.1f, %.1f) um" \
  [llength $spares] [llength $centres] $moved [llength $sites] [expr {$distance / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
utl::info FLW 96 $spare_summary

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
puts $report $spare_summary
close $report
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $build/reports/4_place_setup.txt
report_checks -path_delay min -scenes fast -digits 3 > $build/reports/4_place_hold.txt
puts [exec cat $build/reports/4_place.txt]
