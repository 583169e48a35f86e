source flow/common.tcl

set ::clock_tree_built 1
read_db $::env(SPARE_START)
read_libraries
read_constraints $::env(SDC_FUNC)
set_corner_rc
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stem $build/$::env(SPARE_STEM)
set report [open $build/reports/$::env(SPARE_STEM).txt w]

# NAME CLASH
# Until commit 1539af3 the placement stage gave the spare clock gates' enable register and its
# output net one name, which a Verilog netlist can't hold, so sign-off can't read the netlist of
# such a database. The net is then renamed before the fix. The start is written again either
# way, so that the frozen comparison sees the fix alone.
set enable_net [$block findNet spare_clock_enable]
if {$enable_net ne "NULL" && [$block findInst spare_clock_enable] ne "NULL"} {
  $enable_net rename spare_clock_enable_q
  puts $report "net spare_clock_enable renamed spare_clock_enable_q"
  utl::info FLW 126 "net spare_clock_enable renamed spare_clock_enable_q"
}
write_db $::env(SPARE_RENAMED)

# CELL SNAPSHOT
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The global router records what changes from here on.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SPARE GATES
# A free spare has every input on a tie net of its own cluster and its output open. The gate
# comes from the cluster nearest to the middle of the cells that it joins, and its inputs take
# the load pin's old net ("load"), another cell's output (INSTANCE/PIN) or stay on their tie
# ("tie").
proc pin_of {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "the fix names [file dirname $name], which the database does not hold"
  }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL"} {
    utl::error FLW 121 "$name is not a pin"
  }
  return $iterm
}

proc free_spare {inst} {
  if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match ${cluster}_tie* [[$driver getInst] getName]]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set touched {}
set spare_loads {}
set fix_count 0
proc spare_gate {master load inputs} {
  upvar #0 touched touched report report fix_count fix_count spare_loads spare_loads
  lappend spare_loads $load
  set block [ord::get_db_block]
  set load_iterm [pin_of $load]
  set load_net [$load_iterm getNet]
  set sources {}
  set joined [list [$load_iterm getInst]]
  foreach {pin source} $inputs {
    if {$source eq "load"} {
      dict set sources $pin $load_net
      set driver [$load_net getFirstOutput]
    } elseif {$source ne "tie"} {
      set driver [pin_of $source]
      dict set sources $pin [$driver getNet]
    } else {
      continue
    }
    if {$driver ne "NULL"} {
      lappend joined [$driver getInst]
    }
  }
  set centre_x [expr {[::tcl::mathop::+ {*}[lmap inst $joined {lindex [$inst getLocation] 0}]] / [llength $joined]}]
  set centre_y [expr {[::tcl::mathop::+ {*}[lmap inst $joined {lindex [$inst getLocation] 1}]] / [llength $joined]}]

  set nearest ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 122 "no free $master is left among the spares"
  }
  lassign $nearest distance spare
  set dbu [$block getDbUnitsPerMicron]

  # REWIRING
  # The spares are dont_touch against repair, which also bars their pins from being moved. The
  # mark is cleared for the rewiring and set again.
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
  dict for {pin net} $sources {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    if {$net ni $touched} {
      lappend touched $net
    }
  }
  set output [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set output_net [odb::dbNet_create $block spare_fix_[incr fix_count]]
  $output connect $output_net
  $load_iterm disconnect
  $load_iterm connect $output_net
  $spare setDoNotTouch 1
  lappend touched $output_net
  if {$load_net ni $touched} {
    lappend touched $load_net
  }
  set message [format "%s from cluster %s, %.1f um from the middle of the cells that it joins, drives %s" \
    [$spare getName] [regsub {_[a-z0-9]+_[0-9]+$} [$spare getName] {}] [expr {$distance / $dbu}] $load]
  dict for {pin net} $sources {
    append message ", $pin on [$net getName]"
  }
  puts $report $message
  utl::info FLW 123 $message
  return [$spare getName]
}

source $::env(SPARE_FIX)

# ROUTING
# Only the touched nets lose their wires. Every cell is locked while the router runs, and
# keeps its own status afterwards.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [join [lmap net $touched {$net getName}] {, }]"
utl::info FLW 124 "[llength $touched] nets routed again"
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -end_incremental
set route_options [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $build/reports/$::env(SPARE_STEM)_drc.rpt]
detailed_route {*}$route_options

# ANTENNAS
# No diode can be added, so a touched net that breaks the rule gets a jump to a higher layer.
set violations [check_antennas -report_file $build/reports/$::env(SPARE_STEM)_antennas.txt]
if {$violations} {
  repair_antennas sg13g2_antennanp -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_options
  set violations [check_antennas -report_file $build/reports/$::env(SPARE_STEM)_antennas.txt]
}
puts $report "antenna violations: $violations"
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

# CELLS UNCHANGED
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 125 "cells changed by the fix: [llength $changed] ([join [lrange $changed 0 9] { }]), [llength [$block getInsts]] cells for [dict size $cells_before]"
}
check_placement -verbose
source flow/spare_check.tcl

# DATABASE AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v

# PARASITICS AND REPORTS
write_corner_parasitics $stem
set paths $build/reports/$::env(SPARE_STEM)_paths.txt
file delete $paths
foreach load $spare_loads {
  report_checks -through [get_pins $load] -path_delay max -scenes slow -digits 3 >> $paths
  report_checks -through [get_pins $load] -path_delay min -scenes fast -digits 3 >> $paths
}
puts $report "[report_timing_summary slow]"
puts $report "[report_timing_summary fast hold]"
close $report
puts [exec cat $build/reports/$::env(SPARE_STEM).txt]
