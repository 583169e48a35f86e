source flow/common.tcl

# The flow's extraction ignores metal fill, and the block is delivered without it. This puts
# the platform's density fill into a copy of the final database, ties every fill shape to VSS so
# that extraction sees it, and times the level again. Grounded fill couples more than floating
# fill, so the change is an upper bound for a fill with the same spacing.
set ::clock_tree_built 1
set final $::env(FINAL)
set work $::env(FILL_WORK)
file mkdir $work
load_design $final.odb
set_propagated_clock [all_clocks]

proc net_capacitance {spef} {
  set total 0.0
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[string match "\\*D_NET *" $line]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $stream
  return $total
}

# The port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the parasitics are in.
proc measure {stem} {
  write_corner_parasitics $stem
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  return [list [net_capacitance ${stem}_slow.spef] [report_timing_summary slow] [report_timing_summary fast hold]]
}

# AS DELIVERED
# One extraction a session: a second extract_parasitics in the same session read 14% more
# capacitance than a fresh session did on the same wires.
if {$::env(FILL_STEP) eq "before"} {
  set result [measure $work/before]
  set stream [open $work/before.txt w]
  puts $stream $result
  close $stream
  exit
}

# FILL, GROUNDED
# FILL_SPACING replaces the platform's 1.0 um between fill and other metal on Metal1 to Metal5, in
# a copy of its rules. TopMetal1 and TopMetal2 keep their 4.9 um.
set rules $::env(PLATFORM_DIR)/fill.json
if {[info exists ::env(FILL_SPACING)] && $::env(FILL_SPACING) ne ""} {
  set stream [open $rules]
  set text [read $stream]
  close $stream
  set count [regsub -all {"space_to_non_fill": *1\.0\M} $text "\"space_to_non_fill\": $::env(FILL_SPACING)" text]
  if {$count == 0} {
    utl::error FLW 90 "$rules holds no space_to_non_fill of 1.0"
  }
  set rules $work/fill.json
  set stream [open $rules w]
  puts -nonewline $stream $text
  close $stream
}
density_fill -rules $rules
set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set counts [dict create]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set layer [$fill getTechLayer]
  odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
  dict incr counts [$layer getName]
  odb::dbFill_destroy $fill
}
set after [measure $work/grounded]
set stream [open $work/before.txt]
set before [read -nonewline $stream]
close $stream

# REPORT
set report [open $work/fill_estimate.txt w]
puts $report "fill shapes by layer: $counts"
foreach name {before after} label {"as delivered" "with grounded fill"} {
  lassign [set $name] capacitance setup hold
  puts $report [format "%s: net capacitance at slow %.3f pF" $label $capacitance]
  puts $report "  $setup"
  puts $report "  $hold"
}
puts $report [format "net capacitance ratio %.4f" [expr {[lindex $after 0] / [lindex $before 0]}]]
close $report
puts [exec cat $work/fill_estimate.txt]
