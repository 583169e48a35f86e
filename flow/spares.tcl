set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# ROW SITES
# Rows stop at the macro halos; the channels between tiles keep their rows under a placement
# blockage. The free row sites, one every ten, stand for the standard-cell area.
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set rows {}
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set y [expr {[$box yMin] + $row_height / 2}]
  for {set x [expr {[$box xMin] + $site_width / 2}]} {$x < [$box xMax]} {incr x [expr {10 * $site_width}]} {
    set blocked 0
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend sites [list $x $y]
    }
  }
}

proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return ""
}

proc free_site {x y} {
  if {[row_at $x $y] eq ""} {
    return 0
  }
  foreach blockage $::blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc covered {x y anchors} {
  foreach anchor $anchors {
    lassign $anchor name anchor_x anchor_y
    if {hypot($x - $anchor_x, $y - $anchor_y) <= $::reach} {
      return 1
    }
  }
  return 0
}

# GRID
# A square grid at SPARE_PITCH, centred on the core, with no more than half a pitch left at
# each edge.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set anchors {}
set blocked {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$origin_x + $i * $pitch}]
    set y [expr {$origin_y + $j * $pitch}]
    if {[free_site $x $y]} {
      lappend anchors [list spare_${i}_$j $x $y]
    } else {
      lappend blocked [list spare_${i}_$j $x $y]
    }
  }
}

# A blocked point's cluster serves the sites of its own square that no cluster reaches yet, and
# stands on the one of them nearest to their centre. With none left, the point is dropped.
set dropped 0
foreach point $blocked {
  lassign $point name grid_x grid_y
  set open {}
  foreach site $sites {
    lassign $site x y
    if {abs($x - $grid_x) <= $pitch / 2 && abs($y - $grid_y) <= $pitch / 2 && ![covered $x $y $anchors]} {
      lappend open $site
    }
  }
  if {![llength $open]} {
    incr dropped
    continue
  }
  set centre_x [expr {[::tcl::mathop::+ {*}[lmap site $open {lindex $site 0}]] / [llength $open]}]
  set centre_y [expr {[::tcl::mathop::+ {*}[lmap site $open {lindex $site 1}]] / [llength $open]}]
  set nearest [lindex [lsort -real -index 0 [lmap site $open {
    list [expr {hypot([lindex $site 0] - $centre_x, [lindex $site 1] - $centre_y)}] {*}$site
  }]] 0]
  lappend anchors [list $name [lindex $nearest 1] [lindex $nearest 2]]
  utl::info FLW 90 "$name moved [format %.1f [expr {hypot([lindex $nearest 1] - $grid_x, [lindex $nearest 2] - $grid_y) / $dbu}]] um off its grid point"
}
utl::info FLW 91 "spare clusters: [llength $anchors] of a [format {%d x %d} $columns $lines] grid at $::env(SPARE_PITCH) um, $dropped dropped"

# CLOCK AND RESET
# The flops take the clock port's own net, so that the tree reaches them like every register,
# and the reset that most of that clock's registers share, or a tie where most of them have
# their reset tied. Timing-driven placement has already buffered the reset, so each register
# counts for the net at the root of its buffers, short of a port's own net.
proc buffer_root {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      break
    }
    set net $input
    set driver [$net getFirstOutput]
  }
  return $net
}

set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks $::env(SPARE_CLOCK)] sources]]] getNet]
set resets {}
foreach register [all_registers -clock [get_clocks $::env(SPARE_CLOCK)] -cells] {
  set iterm [[sta::sta_to_db_inst $register] findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict incr resets tied
    continue
  }
  dict incr resets [[buffer_root [$iterm getNet]] getName]
}
if {![dict size $resets]} {
  utl::error FLW 92 "no register of $::env(SPARE_CLOCK) has a reset pin"
}
set reset_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $resets] 0]
set reset_net [expr {$reset_name eq "tied" ? "" : [$block findNet $reset_name]}]
set reset_text [expr {$reset_net eq "" ? "reset tied high" : "reset on [$reset_net getName]"}]
utl::info FLW 93 "spare flops on $::env(SPARE_CLOCK) ([$clock_net getName]), $reset_text like [dict get $resets $reset_name] of the clock's [::tcl::mathop::+ {*}[dict values $resets]] registers"

proc spare_cell {cluster master index} {
  regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {} kind
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${cluster}_${kind}_$index]
  if {$inst eq "NULL"} {
    utl::error FLW 94 "spare cell ${cluster}_${kind}_$index can't be created"
  }
  return $inst
}

proc place_line {insts x y} {
  set width [::tcl::mathop::+ {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
  set x [expr {$x - $width / 2}]
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

# SPARE CLOCK GATES
# With SPARE_CLOCK_GATE set, each cluster's flops take the clock through a gate of their own,
# like the level's gated registers, and stay still in functional mode. The gates' enable comes
# from one register whose data input is tied low, since a tied enable makes the timer take the
# gated clock as constant and the flops as unclocked. Their test enable is the scan enable that
# most of the level's clock gates take, so the flops shift with the chains. A fix that takes a
# spare flop ties its cluster's gate enable high.
set spares {}
if {$::env(SPARE_CLOCK_GATE) ne ""} {
  set scan_enables {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {[[$inst getMaster] getName] eq $::env(SPARE_CLOCK_GATE) && [$iterm getNet] ne "NULL"} {
      dict incr scan_enables [[buffer_root [$iterm getNet]] getName]
    }
  }
  if {![dict size $scan_enables]} {
    utl::error FLW 88 "no $::env(SPARE_CLOCK_GATE) with a test enable to share"
  }
  set scan_enable [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $scan_enables] 0]]

  # The enable register stands beside the register on the clock's own net nearest to the
  # clusters' centre, so that it shares that register's leaf of the tree.
  set flop_master [lindex $::env(SPARE_CELLS) 0]
  set enable [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] spare_clock_enable]
  set enable_net [odb::dbNet_create $block spare_clock_enabled]
  [$enable findITerm Q] connect $enable_net
  [$enable findITerm CLK] connect $clock_net
  set ties {}
  foreach {pin master tie_pin} {D sg13g2_tielo L_LO RESET_B sg13g2_tiehi L_HI} {
    if {$pin eq "RESET_B" && $reset_net ne ""} {
      [$enable findITerm $pin] connect $reset_net
      continue
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_clock_enable_$master]
    set net [odb::dbNet_create $block spare_clock_enable_$pin]
    [$tie findITerm $tie_pin] connect $net
    [$enable findITerm $pin] connect $net
    lappend ties $tie
  }
  set centre_x [expr {[::tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 1}]] / [llength $anchors]}]
  set centre_y [expr {[::tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 2}]] / [llength $anchors]}]
  set nearest ""
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $enable || [$iterm getIoType] ne "INPUT" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y [$inst getName]]
    }
  }
  if {$nearest eq ""} {
    set nearest [list 0 $centre_x $centre_y "the clusters' centre"]
  }
  lassign $nearest distance x y neighbour
  set row [row_at $x $y]
  place_line [concat [list $enable] $ties] $x [expr {$row eq "" ? $y : [lindex $row 1]}]
  foreach inst [concat [list $enable] $ties] {
    lappend spares [list $inst {*}[$inst getLocation]]
  }
  utl::info FLW 87 "spare clock gates enabled by spare_clock_enable beside $neighbour, test enable [$scan_enable getName] like [dict get $scan_enables [$scan_enable getName]] clock gates"
}

# CLUSTERS
# Flops and their clock gate in the grid point's row, the other gates and the tie cells in the
# row above it, or below it at the core's top edge. Gate inputs are tied so that their series
# transistors are off: NOR gates high, the rest low. Each tie cell drives the kit's fanout
# limit at most.
foreach anchor $anchors {
  lassign $anchor cluster x y
  set flops {}
  set gates {}
  set loads {low {} high {}}
  set cluster_clock $clock_net
  if {$::env(SPARE_CLOCK_GATE) ne ""} {
    set gate [spare_cell $cluster $::env(SPARE_CLOCK_GATE) 0]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $enable_net
    [$gate findITerm SCE] connect $scan_enable
    set cluster_clock [odb::dbNet_create $block ${cluster}_clock]
    $cluster_clock setSigType CLOCK
    [$gate findITerm GCLK] connect $cluster_clock
    lappend flops $gate
  }
  foreach {master count} $::env(SPARE_CELLS) {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spare_cell $cluster $master $index]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $cluster_clock
        if {$reset_net eq ""} {
          dict lappend loads high [$inst findITerm RESET_B]
        } else {
          [$inst findITerm RESET_B] connect $reset_net
        }
        dict lappend loads low [$inst findITerm D]
        lappend flops $inst
        continue
      }
      set level [expr {$master in $::env(SPARE_TIE_HIGH) ? "high" : "low"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend loads $level $iterm
        }
      }
      lappend gates $inst
    }
  }
  foreach {level master pin} {low sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
    set pending [dict get $loads $level]
    set index 0
    while {$index == 0 || [llength $pending]} {
      set tie [spare_cell $cluster $master $index]
      set net [odb::dbNet_create $block ${cluster}_${level}_$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pending 0 $::env(TIE_LOADS)-1] {
        $iterm connect $net
      }
      set pending [lrange $pending $::env(TIE_LOADS) end]
      lappend gates $tie
      incr index
    }
  }

  set row [row_at $x $y]
  lassign $row row_x0 row_y0 row_x1 row_y1
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {$row_x0 + ($x - $row_x0) / $site * $site}]
  set gate_y [expr {[row_at $x [expr {$row_y1 + 1}]] ne "" ? $row_y1 : 2 * $row_y0 - $row_y1}]
  place_line $flops $x $row_y0
  place_line $gates $x $gate_y
  foreach inst [concat $flops $gates] {
    lappend spares [list $inst {*}[$inst getLocation]]
  }
}

# Supplies first: global_connect passes over a dont_touch cell.
global_connect
foreach spare $spares {
  set inst [lindex $spare 0]
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 95 "[llength $spares] spare cells in [llength $anchors] clusters"
