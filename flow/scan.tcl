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
set through {}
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
  # One chain a clock, so that no chain mixes domains.
  set domains {}
  set placed 0
  foreach {index clock} $::env(SCAN_CLOCKS) {
    dict set domains $index [clock_domain $clock]
    incr placed [llength [dict get $domains $index]]
  }
  if {$placed != [llength $flops]} {
    utl::error FLW 21 "the clocks [dict values $::env(SCAN_CLOCKS)] reach $placed of [llength $flops] scan flops"
  }
  set chains {}
  set indices {}

  # CHAINS THROUGH THE TILES
  # The tile chains are shorter than the top's clk chain, and shift time follows the longest
  # chain. Each chain through a tile therefore runs from its scan_in port through a piece of the
  # clk chain's flops before it enters the tile, sized so that these chains and the clk chain
  # come out at their mean length or one flop under it. The piece goes ahead of the tile and not
  # after it, because scan_out must be known after reset and the tile's chain already ends on
  # such a flop: in the top only the compute reset synchronizer's second stage is one.
  if {$::env(SCAN_BALANCE) ne ""} {
    set tile_lengths {}
    foreach master $::env(BLOCKS) path $::env(BLOCK_SCAN_CHAINS) {
      set stream [open $path]
      foreach line [split [read $stream] \n] {
        if {[regexp {^(scan_in\[\d+\]) scan_out\[\d+\] (\d+)$} $line -> pin length]} {
          dict set tile_lengths $master $pin $length
        }
      }
      close $stream
    }

    # The tile pin that each scan_in port reaches through its port buffer and any repair buffers.
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
      }
      set buffers {}
      set loads [[$bterm getNet] getITerms]
      while {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        lappend buffers $buffer
        set output [[$buffer findITerm X] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      }
      if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ni $::env(BLOCKS)} {
        continue
      }
      set pin [lindex $loads 0]
      set master [[[$pin getInst] getMaster] getName]
      if {![dict exists $tile_lengths $master [[$pin getMTerm] getName]]} {
        utl::error FLW 24 "the views of $master give no chain length at [[$pin getMTerm] getName]"
      }
      if {![llength $buffers]} {
        utl::error FLW 25 "[$bterm getName] has no port buffer"
      }
      dict set through $index [dict create tile [$pin getInst] pin $pin buffers $buffers \
        length [dict get $tile_lengths $master [[$pin getMTerm] getName]]]
    }

    set shared [dict get $domains $::env(SCAN_BALANCE)]
    set total [llength $shared]
    dict for {index chain} $through {
      incr total [dict get $chain length]
    }
    set count [expr {[dict size $through] + 1}]
    set target [expr {($total + $count - 1) / $count}]
    set need {}
    dict for {index chain} $through {
      set size [expr {max(0, $target - [dict get $chain length])}]
      dict set through $index size $size
      dict incr need [dict get $chain tile] $size
    }
    utl::info FLW 26 "$total flops on chains [join [lsort -integer [concat [dict keys $through] $::env(SCAN_BALANCE)]] {, }]:\
      at most $target a chain"

    # Each tile takes the flops nearest to its outline, the nearest pairs first, and the clk
    # chain keeps the rest.
    set pairs {}
    dict for {tile size} $need {
      set box [$tile getBBox]
      foreach flop $shared {
        lassign [$flop getLocation] x y
        set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
        lappend pairs [list $distance $tile $flop]
      }
    }
    set taken {}
    set pieces {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance tile flop
      if {[dict get $need $tile] > 0 && ![dict exists $taken $flop]} {
        dict set taken $flop 1
        dict lappend pieces $tile $flop
        dict incr need $tile -1
      }
    }
    dict set domains $::env(SCAN_BALANCE) [lmap flop $shared {expr {[dict exists $taken $flop] ? [continue] : $flop}}]

    # A tile's flops go west to east over its chains in port order. Each piece runs north to the
    # tile's edge, where its scan inputs are.
    foreach tile [dict keys $pieces] {
      set nearby [dict get $pieces $tile]
      dict set pieces $tile [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $nearby]
    }
    foreach index [lsort -integer [dict keys $through]] {
      set tile [dict get $through $index tile]
      set size [dict get $through $index size]
      if {$size == 0} {
        continue
      }
      lappend chains [serpentine [lrange [dict get $pieces $tile] 0 $size-1] 1]
      lappend indices $index
      dict set pieces $tile [lrange [dict get $pieces $tile] $size end]
    }
  }

  # Each own chain runs north through the western half of its flops and back south through
  # the eastern half.
  foreach {index clock} $::env(SCAN_CLOCKS) {
    lassign [split_west_east [dict get $domains $index]] west east
    lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
    lappend indices $index
  }
}

# The last flop drives scan_out, which must be known after reset. A flop whose reset pin is
# tied holds an unknown until data reaches it, and a reset flop that loads unreset data (a
# queue entry, an SRAM word) loses its reset value at the first edge. Each chain therefore ends
# on the flop nearest to its end whose value stays known: it has a working reset, and its data
# and clock enable come only from ports, ties and flops that stay known themselves. A
# synchronizer's first stage never ends a chain, since it would carry a crossing to the scan
# output. A spare flop (spare_*) counts as unknown, since a later fix may change its data input.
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
  if {[string match spare_* [$flop getName]]} {
    return 0
  }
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

proc end_known {chain index} {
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
    utl::error FLW 22 "scan chain $index, [llength $chain] flops, holds no flop whose value stays known after reset"
  }
  set last [lindex $chain $nearest]
  utl::info FLW 23 "chain $index ends on [$last getName]"
  return [concat [lreplace $chain $nearest $nearest] [list $last]]
}

# A chain through a tile ends there, on the tile's own last flop.
set chains [lmap chain $chains index $indices {
  expr {[dict exists $through $index] ? $chain : [end_known $chain $index]}
}]

# STITCHING
# The scan ports stand in the RTL with scan_out tied low; the tie cell gives way to a port
# buffer driven by the chain's last flop, and scan_in gets a port buffer of its own. A chain
# through a tile starts on the port buffer that drove the tile and ends on the tile's scan
# input. The repair buffers between them go, since the piece's wire is repaired anew.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains index $indices {
  if {[dict exists $through $index]} {
    set buffers [dict get $through $index buffers]
    set buffer [lindex $buffers 0]
    set previous [[$buffer findITerm X] getNet]
    set tile_pin [dict get $through $index pin]
    $tile_pin disconnect
    set nets [lmap repair [lrange $buffers 1 end] {[$repair findITerm X] getNet}]
    foreach repair [lrange $buffers 1 end] {
      odb::dbInst_destroy $repair
    }
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  } else {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm X] connect $previous
    $buffer setLocation {*}[[lindex $chain 0] getLocation]
    $buffer setPlacementStatus PLACED
  }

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

  if {[dict exists $through $index]} {
    $tile_pin connect $previous
  } else {
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Each chain's length, with its parts in shift order.
set lengths {}
foreach index [lsort -integer -unique [concat $indices [dict keys $through]]] {
  set position [lsearch -exact $indices $index]
  set own [expr {$position < 0 ? 0 : [llength [lindex $chains $position]]}]
  if {[dict exists $through $index]} {
    set tile [dict get $through $index tile]
    set tile_length [dict get $through $index length]
    dict set lengths $index [list [expr {$own + $tile_length}] $design $own [$tile getName] $tile_length]
  } else {
    dict set lengths $index [list $own $design $own]
  }
  puts $report "length $index [dict get $lengths $index]"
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
set balanced {}
dict for {index length} $lengths {
  set parts [lmap {part count} [lrange $length 1 end] {expr {$count ? "$count in $part" : [continue]}}]
  puts $report "scan chain $index: [lindex $length 0] flops ([join $parts {, }])"
  if {[dict exists $through $index] || $index eq $::env(SCAN_BALANCE)} {
    lappend balanced [lindex $length 0]
  }
}
if {[llength $balanced]} {
  set mean [expr {double([tcl::mathop::+ {*}$balanced]) / [llength $balanced]}]
  set longest [tcl::mathfunc::max {*}$balanced]
  puts $report [format "chains through the tiles and chain %s: mean %.1f flops, longest %d, %.3f times the mean" \
    $::env(SCAN_BALANCE) $mean $longest [expr {$longest / $mean}]]
}
close $report
puts [exec cat $build/reports/5_scan.txt]
