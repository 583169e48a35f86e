# SPARE CELLS
# Every spare cell that placement listed stands with its master and at its place. Antenna
# repair leaves a fixed cell beside a new diode placed, though not moved, so such a spare is
# fixed again.
set spare_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_file [open $::env(BUILD)/4_place_spares.txt]
set spare_faults {}
set spare_count 0
set spare_fixed 0
foreach line [split [string trim [read $spare_file]] \n] {
  lassign $line name master x0 y0 x1 y1
  incr spare_count
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    lappend spare_faults "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend spare_faults "$name is [[$inst getMaster] getName], placed as $master"
  }
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne
      [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $spare_dbu)}}]} {
    lappend spare_faults "$name moved from ($x0, $y0) um"
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    incr spare_fixed
  }
}
close $spare_file
if {$spare_count == 0} {
  lappend spare_faults "the placement's list holds no spare cell"
}
if {[llength $spare_faults]} {
  utl::error FLW 97 "[llength $spare_faults] of $spare_count spare cells changed since placement:\n[join $spare_faults \n]"
}
utl::info FLW 98 "$spare_count spare cells as placed, $spare_fixed of them fixed again"
