source flow/common.tcl

load_design 4_place.odb
release_scan_enable
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Flops in bands of rows, west to east in one band and east to west in the next, going
# north or south.
proc serpentine {flops north} {
  set band_height [expr {round($::env(SCAN_BAND_ROWS) * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    if {!$north} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# The western and the eastern half of the flops, equal in number.
proc split_west_east {flops} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# SHARED TIE CELLS
# One tie cell a load, mostly on the reset pins of flops without a reset, took 1.6% of the
# top's core. The ties are shared in this stage rather than after global placement, whose
# timing-driven mode leaves the resizer a driver list that the edits made stale (repair_design
# then crashed).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {round($::env(TIE_REACH) * $dbu)}]
set removed 0
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set squares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    # Ties on ports keep their own, since the scan stage replaces those, and so do the spare
    # cells, whose ties are held by dont_touch.
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend squares "[$inst getModule] [expr {$x / $reach}] [expr {$y / $reach}]" [$inst getName]
  }
  dict for {square ties} $squares {
    set keep ""
    foreach tie $ties {
      set net [get_nets -of_objects [get_pins $tie/$pin]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {$keep eq "" || $shared + [llength $loads] > $::env(TIE_LOADS)} {
        set keep $net
        set shared [llength $loads]
        continue
      }
      # The netlist is edited through the timer, which keeps the module nets.
      foreach load $loads {
        disconnect_pin $net $load
        connect_pin $keep $load
      }
      delete_instance [get_cells $tie]
      delete_net $net
      incr shared [llength $loads]
      incr removed
    }
  }
}
utl::info FLW 70 "$removed tie cells shared"

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The flops that a clock port reaches through buffers, inverters and clock gates.
proc clock_domain {port} {
  set domain {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend domain $inst
        }
      } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $domain
}

# CHAIN ORDER
if {$::env(SCAN_CLOCKS) eq ""} {
  # Chain 0 holds the western half of the flops and chain 1 the eastern half. Each chain runs
  # north through the outer half of its flops and back south through the inner half, so that
  # both ends lie near the scan pins on the south edge.
  lassign [split_west_east $flops] west east
  lassign [split_west_east $west] west_outer west_inner
  lassign [split_west_east $east] east_inner east_outer
  set chains [list \
    [concat [serpentine $west_outer 1] [serpentine $west_inner 0]] \
    [concat [serpentine $east_outer 1] [serpentine $east_inner 0]]]
  set indices {0 1}
} else {
  # One chain a clock, so that no chain mixes domains. Each runs north through the western
  # half of its flops and back south through the eastern half.
  set chains {}
  set indices {}
  set placed 0
  foreach {index clock} $::env(SCAN_CLOCKS) {
    set domain [clock_domain $clock]
    lassign [split_west_east $domain] west east
    lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
    lappend indices $index
    incr placed [llength $domain]
  }
  if {$placed != [llength $flops]} {
    utl::error FLW 21 "the clocks [dict values $::env(SCAN_CLOCKS)] reach $placed of [llength $flops] scan flops"
  }
}

# The last flop drives scan_out, which must be known after reset. A flop whose reset pin is
# tied holds an unknown until data reaches it, and a reset flop that loads unreset data (a
# queue entry, an SRAM word) loses its reset value at the first edge. Each chain therefore ends
# on the flop nearest to its end whose value stays known: it has a working reset, and its data
# and clock enable come only from ports, ties and flops that stay known themselves. A
# synchronizer's first stage never ends a chain, since it would carry a crossing to the scan
# output.
proc has_reset {flop} {
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# A flop on a loop through its own cone counts as known while it is being decided. A cone
# wider than 400 nets is a datapath and counts as unknown.
set ::known_cone_limit 400
proc stays_known {flop} {
  if {[string match *first_stage* [$flop getName]]} {
    return 0
  }
  set ::cone_nets 0
  set ::deciding [dict create]
  return [flop_known $flop]
}

proc flop_known {flop} {
  if {[dict exists $::deciding $flop]} {
    return 1
  }
  if {![has_reset $flop]} {
    return 0
  }
  dict set ::deciding $flop 1
  set nets [list [[$flop findITerm D] getNet]]
  # The clock enables on the way from the clock port.
  set clock [[$flop findITerm CLK] getNet]
  while {$clock ne "NULL" && [$clock getFirstOutput] ne "NULL"} {
    set driver [[$clock getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      lappend nets [[$driver findITerm GATE] getNet]
      set clock [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set clock [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  foreach net $nets {
    if {![net_known $net]} {
      return 0
    }
  }
  return 1
}

proc net_known {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  if {[incr ::cone_nets] > $::known_cone_limit} {
    return 0
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return 0
  }
  set inst [$output getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_tie* $name]} {
    return 1
  }
  if {[string match sg13g2_sdf* $name]} {
    return [flop_known $inst]
  }
  if {[$master isBlock] || [string match {sg13g2_dl[hl]*} $name] || [string match sg13g2_slgcp* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![net_known [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set chains [lmap chain $chains {
  lassign [[lindex $chain end] getLocation] end_x end_y
  set candidates {}
  set position 0
  foreach flop $chain {
    lassign [$flop getLocation] x y
    lappend candidates [list [expr {abs($x - $end_x) + abs($y - $end_y)}] $position $flop]
    incr position
  }
  set nearest -1
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance position flop
    if {[stays_known $flop]} {
      set nearest $position
      break
    }
  }
  if {$nearest < 0} {
    utl::error FLW 22 "a scan chain of [llength $chain] flops holds no flop whose value stays known after reset"
  }
  set last [lindex $chain $nearest]
  utl::info FLW 23 "chain ends on [$last getName]"
  concat [lreplace $chain $nearest $nearest] [list $last]
}]

# STITCHING
# The scan ports stand in the RTL with scan_out tied low; the tie cell gives way to a port
# buffer driven by the chain's last flop, and scan_in gets a port buffer of its own.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains index $indices {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  set first [lindex $chain 0]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm X] connect $previous
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED

  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
    puts $report "chain $index [$flop getName]"
  }

  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 20 "scan chain $index: [llength $chain] flops"
}
close $report
global_connect
check_constraints

# REPAIR AND LEGALIZATION
# Scan enable now reaches every flop, and both chains cross the tile twice.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
source flow/spare_check.tcl

write_db $build/5_scan.odb

# REPORTS
estimate_parasitics -placement
set report [open $build/reports/5_scan.txt w]
puts $report "[report_timing_summary slow]"
puts $report "[report_utilization]"
close $report
puts [exec cat $build/reports/5_scan.txt]
