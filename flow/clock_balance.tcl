set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# TILE LATENCY
# The mean latency of a tile's registers behind its clock pin, written beside its slow view.
proc tile_latency {} {
  set latencies {}
  foreach name $::env(BLOCK_LATENCIES_SLOW) {
    set file [open $name]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value] || $value <= 0.0} {
      utl::error FLW 41 "$name gives no tree latency (\"$value\"): the tile's views come from a tile without its tree"
    }
    lappend latencies $value
  }
  return [expr {[::tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# MACRO CLOCK PINS
# Taken off each clock port's net before the tree is built, because a tile's registers sit its
# own tree's latency behind its clock pin. The tree then holds registers and clock gates alone.
# A clock gate that drives macro pins alone is taken off with them and stands at the root of
# their branches.
proc detach_macro_clocks {} {
  set ::macro_clock_pins {}
  set ::macro_clock_gates {}
  foreach {port clock} $::env(CLOCK_PORTS) {
    set pins {}
    foreach iterm [net_loads [port_net $port]] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        $iterm disconnect
        lappend pins $iterm
        continue
      }
      set output [$inst findITerm GCLK]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set gated [net_loads [$output getNet]]
      if {[llength $gated] == 0 || [llength [lmap load $gated {
            expr {[[[$load getInst] getMaster] isBlock] ? [continue] : $load}}]]} {
        continue
      }
      $iterm disconnect
      foreach load $gated {
        $load disconnect
        lappend pins $load
      }
      dict set ::macro_clock_gates $port $inst
      utl::info FLW 52 "$port: clock gate [$inst getName] taken off the tree with [llength $gated] macro clock pins"
    }
    dict set ::macro_clock_pins $port $pins
    utl::info FLW 47 "$port: [llength $pins] macro clock pins taken off the tree"
  }
}

# A branch buffer at a place, between two nets.
set ::clock_stage 0
proc clock_buffer {input x y} {
  set name clock_branch_$::clock_stage
  incr ::clock_stage
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)] $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Height of the logic band between the SRAM row and the tile row, where branches run.
proc branch_band {} {
  set sram_top 0
  set tile_bottom [[[ord::get_db_block] getDieArea] yMax]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
      set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    } else {
      set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    }
  }
  return [expr {($sram_top + $tile_bottom) / 2}]
}

# MACRO BRANCHES
proc build_macro_branches {port} {
  set box [[lindex [[lindex [[port_net $port] getBTerms] 0] getBPins] 0] getBBox]
  set port_x [$box xCenter]
  set port_y [expr {[$box yMax] + round(20 * $::dbu)}]
  set band [branch_band]
  set roots {}
  foreach iterm [dict get $::macro_clock_pins $port] {
    # Tiles and SRAMs get a root each, so that no buffer drives more than the kit's fanout limit.
    set kind [expr {[[[$iterm getInst] getMaster] getName] in $::env(BLOCKS) ? "tile" : "sram"}]
    if {![dict exists $roots $kind]} {
      set root [clock_buffer [port_net $port] $port_x $port_y]
      # The tiles' gate stands beside the port, so that the whole of their branches stops with it.
      if {$kind eq "tile" && [dict exists $::macro_clock_gates $port]} {
        set gate [dict get $::macro_clock_gates $port]
        [$gate findITerm CLK] connect $root
        $gate setLocation [expr {round($port_x + 10 * $::dbu)}] $port_y
        $gate setPlacementStatus PLACED
        set root [clock_buffer [[$gate findITerm GCLK] getNet] [expr {$port_x + 20 * $::dbu}] $port_y]
      }
      dict set roots $kind $root
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_y [expr {$pin_y < $band ? $pin_y + 10 * $::dbu : $pin_y - 10 * $::dbu}]
    set corners [list [list $port_x $port_y] [list $port_x $band] [list $pin_x $band] [list $pin_x $pin_y]]
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set stages [expr {max(1, int(ceil([um $length] / $::env(CLOCK_BRANCH_SPACING))))}]
    set net [dict get $roots $kind]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set reach [expr {$stage * double($length) / $stages}]
      foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$reach <= $segment} {
          set fraction [expr {$segment ? $reach / $segment : 0.0}]
          set x [expr {$x0 + $fraction * ($x1 - $x0)}]
          set y [expr {$y0 + $fraction * ($y1 - $y0)}]
          break
        }
        set reach [expr {$reach - $segment}]
        set x $x1
        set y $y1
      }
      set net [clock_buffer $net $x $y]
    }
    $iterm connect $net
  }
}

# REGISTER BRANCH
# The register tree's root stands among the registers, far from the port. It gets a line of
# branch buffers from the port like the macros, so that its delay stages can stand beside it.
proc build_register_branch {port iterms} {
  set box [[lindex [[lindex [[port_net $port] getBTerms] 0] getBPins] 0] getBBox]
  set port_x [$box xCenter]
  set port_y [expr {[$box yMax] + round(20 * $::dbu)}]
  set net [clock_buffer [port_net $port] $port_x $port_y]
  foreach iterm $iterms {
    $iterm disconnect
  }
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set length [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
  set stages [expr {int(ceil([um $length] / $::env(CLOCK_BRANCH_SPACING))) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set reach [expr {$stage * double($length) / ($stages + 1)}]
    set rise [expr {abs($pin_y - $port_y)}]
    if {$reach <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($pin_y > $port_y ? $reach : -$reach)}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? $reach - $rise : $rise - $reach)}]
      set y $pin_y
    }
    set net [clock_buffer $net $x $y]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Mean arrival at the slow corner over clock pins, with an offset beyond the pins. Sign-off
# takes a clock pin's arrival midway between its early and late arrival; the constraints derate
# every clock path by 0.95 early and 1.05 late, so that midpoint is the late arrival times
# (0.95 / 1.05 + 1) / 2.
proc mean_arrival {pins offset} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins] * (0.95 / 1.05 + 1.0) / 2.0 + $offset}]
}

# Earliest arrival at the slow corner over clock pins, taken as mean_arrival takes it.
proc earliest_arrival {pins} {
  set earliest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [expr {$earliest * (0.95 / 1.05 + 1.0) / 2.0}]
}

# One stage of delay ahead of the given input pins. The stages of one chain stand in a block
# of rows beside the chain's first driver, each beside the last, so that legalization moves
# them little.
proc insert_stage {iterms origin count} {
  lassign $origin x y
  set x [expr {$x + ($count % 6) * 4.8}]
  set y [expr {$y + ($count / 6) * 3.78}]
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  # Names get a number appended, so the instance is found by what comes back; nets and
  # instances take different stems, since the netlist can't give both one name.
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name clock_delay_ -net_name clock_delay_net_]
  return [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
}

# Where the chain ahead of these loads stands: beside them, so that its last stage drives a
# short wire and the long wire keeps its strong driver. A sg13g2_buf_2 beside the driver that
# drove 232 um to a tile's last branch buffer came 0.047 ns later on the routed top than on
# placement estimates, and one that drove 420 um to the register tree's root 0.027 ns earlier.
proc chain_origin {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {[um $sum_x] / [llength $iterms] + 5.0}] [expr {[um $sum_y] / [llength $iterms]}]]
}

# Stages ahead of the loads until the pins' mean arrival is within half a stage of the goal.
# The first stage of the first chain is timed alone; the stages that its delay says are missing
# go in together, and the rest one at a time. Later chains start from the last stage's delay:
# timed alone, a group a hundredth of a nanosecond short of the goal took a whole stage and
# ended 0.09 ns over it.
set ::clock_step 0.0
proc delay_to {iterms pins offset goal} {
  set stages 0
  set step $::clock_step
  set origin [chain_origin $iterms]
  estimate_parasitics -placement
  set mean [mean_arrival $pins $offset]
  while {$mean + $step / 2 < $goal} {
    set count [expr {$step > 0.0 ? max(1, int(($goal - $mean) / $step)) : 1}]
    for {set stage 0} {$stage < $count} {incr stage} {
      set iterms [list [insert_stage $iterms $origin $stages]]
      incr stages
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $pins $offset]
    set step [expr {($mean - $previous) / $count}]
    if {$step <= 0.0} {
      utl::error FLW 46 "a delay stage ahead of [llength $pins] clock pins added no delay"
    }
    set ::clock_step $step
  }
  return [list $stages $mean]
}

# TRIM
# A delay stage moves a group's mean by about 0.09 ns, while the top's latest register comes
# about 0.21 ns after its registers' mean at this stage and the window ends at 4.6 ns. One stage
# more goes in ahead of the loads, and it takes whichever of the trim cells, or no stage at all,
# brings the pins' mean nearest the goal.
proc trim_to {iterms pins offset goal} {
  estimate_parasitics -placement
  set before [mean_arrival $pins $offset]
  set best_cell ""
  set best_error [expr {abs($before - $goal)}]
  set tried [list none [format %.3f $before]]
  set stage [[insert_stage $iterms [chain_origin $iterms] 0] getInst]
  foreach cell $::env(CLOCK_TRIM_BUFFERS) {
    $stage swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set mean [mean_arrival $pins $offset]
    lappend tried $cell [format %.3f $mean]
    set error [expr {abs($mean - $goal)}]
    if {$error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  if {$best_cell eq ""} {
    set source [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  } else {
    $stage swapMaster [[ord::get_db] findMaster $best_cell]
  }
  estimate_parasitics -placement
  set after [mean_arrival $pins $offset]
  utl::info FLW 56 "trim stage [expr {$best_cell eq "" ? "left out" : $best_cell}]: mean arrival [format %.3f $before] to [format %.3f $after] ns, goal [format %.3f $goal] ns (tried: $tried)"
  return $after
}

# Registers with a timed path from a data input or to an output. Their window is 0.2 ns
# narrower than the other registers' one. The scan ports are left out, as in flat timing: they
# face the tester at the shift clock, and scan enable is left free in the flow.
proc port_registers {} {
  set registers {}
  set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  return $registers
}

# EARLY LEAVES
# The tree's leaves end up to half a nanosecond apart across the die. An early leaf gets stages
# of its own ahead of its registers, so that no other sink moves.
proc pad_early_leaves {clock {port_floor ""}} {
  set port_registers [port_registers]
  set scale [expr {(0.95 / 1.05 + 1.0) / 2.0}]
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![[[ord::get_db] findMaster $master] isBlock]} {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  estimate_parasitics -placement
  set latest 0.0
  dict for {name pins} $leaves {
    foreach pin $pins {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  set step 0.0
  set padded 0
  dict for {name pins} $leaves {
    set ports 0
    foreach pin $pins {
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        set ports 1
      }
    }
    # A port register's leaf gets enough stages to bring its earliest register to its floor,
    # since the port registers' window is only 0.3 ns wide; once the chains stand, that floor is
    # also at least port_floor. Other leaves end within half a stage of theirs.
    set spread [expr {$ports ? $::env(CLOCK_PORT_REGISTER_SPREAD) : $::env(CLOCK_REGISTER_SPREAD)}]
    set floor [expr {$latest * $scale - $spread}]
    if {$ports && $port_floor ne ""} {
      set floor [expr {max($floor, $port_floor)}]
    }
    set before [expr {$ports ? [earliest_arrival $pins] : [mean_arrival $pins 0.0]}]
    set gap [expr {$floor - $before}]
    if {$gap <= ($ports ? 0.0 : max($step / 2, 0.02))} {
      continue
    }
    set count [expr {$step > 0.0 ? max(1, int($ports ? ceil($gap / $step) : round($gap / $step))) : 1}]
    # Where the leaf's buffer drives only these registers, the stages go ahead of it, so that
    # it keeps driving the leaf: a small delay stage on a 250 um leaf broke the clock slew limit.
    # Otherwise they stand beside the registers, so that the leaf buffer drives the long wire:
    # a chain beside the leaf buffer left a sg13g2_buf_2 driving 324 um to one register, at
    # 158.6 ps of clock slew at typical.
    set loads [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set driver [[[lindex $loads 0] getNet] getFirstOutput]
    if {$driver ne "NULL" && [llength [net_loads [[lindex $loads 0] getNet]]] == [llength $loads] &&
        [[$driver getInst] findITerm A] ne "NULL"} {
      set loads [list [[$driver getInst] findITerm A]]
      set origin [chain_origin $loads]
    } else {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set origin [list [expr {[um $sum_x] / [llength $loads] + 5.0}] [expr {[um $sum_y] / [llength $loads]}]]
    }
    for {set stage 0} {$stage < $count} {incr stage} {
      set loads [list [insert_stage $loads $origin $stage]]
    }
    incr padded $count
    if {$step == 0.0} {
      estimate_parasitics -placement
      set step [expr {([mean_arrival $pins 0.0] - $before) / $count}]
      if {$step <= 0.0} {
        utl::error FLW 48 "a delay stage ahead of the registers on $name added no delay"
      }
    }
  }
  utl::info FLW 49 "$clock: $padded stages ahead of early registers, latest register at [format %.3f [expr {$latest * $scale}]] ns"
}

# The mean arrival that a clock's own registers are balanced to: CLOCK_REGISTER_TARGETS names it
# for a clock, and CLOCK_TARGET stands for the rest.
proc register_target {clock} {
  if {[dict exists $::env(CLOCK_REGISTER_TARGETS) $clock]} {
    return [dict get $::env(CLOCK_REGISTER_TARGETS) $clock]
  }
  return $::env(CLOCK_TARGET)
}

# BALANCE
proc balance_clocks {} {
  set tile_offset [tile_latency]
  utl::info FLW 40 "tile registers a mean of [format %.3f $tile_offset] ns behind the clock pin at slow"
  foreach {port clock} $::env(CLOCK_PORTS) {
    # Each clock's first chain is timed one stage at a time, since its stages' load differs.
    set ::clock_step 0.0
    pad_early_leaves $clock
    set tree_loads [lmap iterm [net_loads [port_net $port]] {
      expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $iterm}
    }]
    build_register_branch $port $tree_loads
    build_macro_branches $port
    set registers [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      expr {[[[ord::get_db] findMaster $master] isBlock] ? [continue] : $pin}
    }]
    set groups [list registers $tree_loads $registers 0.0]
    foreach iterm [dict get $::macro_clock_pins $port] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set offset [expr {[[[$iterm getInst] getMaster] getName] in $::env(BLOCKS) ? $tile_offset : 0.0}]
      # Delay goes in ahead of the branch's last buffer, which keeps driving the pin.
      set last [[[$iterm getNet] getFirstOutput] getInst]
      lappend groups $name [list [$last findITerm A]] [get_pins $name] $offset
    }

    # Groups ahead of the latest one are delayed to it, then the whole clock to a little
    # under the target. Once the stages are legalized, each group is brought up to the target.
    estimate_parasitics -placement
    set latest 0.0
    foreach {group loads pins offset} $groups {
      set latest [expr {max($latest, [mean_arrival $pins $offset])}]
    }
    foreach {group loads pins offset} $groups {
      lassign [delay_to $loads $pins $offset $latest] stages mean
      utl::info FLW 43 "$clock $group: $stages stages, mean arrival [format %.3f $mean] ns"
    }
    # The common chain is timed on the top's registers, whose target may lie under the macros'
    # one (CLOCK_REGISTER_TARGETS); the macros' branches then take the difference.
    set register_target [register_target $clock]
    set goal [expr {$register_target - $::env(CLOCK_SETTLE)}]
    lassign [delay_to [net_loads [port_net $port]] $registers 0.0 $goal] stages mean
    utl::info FLW 44 "$clock common chain: $stages stages"
    detailed_placement
    foreach {group loads pins offset} $groups {
      set target [expr {$group eq "registers" ? $register_target : $::env(CLOCK_TARGET)}]
      lassign [delay_to $loads $pins $offset $target] stages mean
      utl::info FLW 45 "$clock $group: $stages more stages, mean arrival [format %.3f $mean] ns"
      if {$group eq "registers" && [dict exists $::env(CLOCK_REGISTER_TARGETS) $clock]} {
        trim_to $loads $pins $offset $target
      }
    }
  }
  detailed_placement

  # Legalizing the stages moved the leaves apart again, so they are padded once more, and the
  # port registers' leaves also to the floor that CLOCK_PORT_REGISTER_FLOOR names for a clock.
  # Routing moved the port registers of the trials 0.004 to 0.099 ns earlier than the tree
  # stage's estimate, and the fill bracket's lower end lies about 0.03 ns under its upper end.
  foreach {port clock} $::env(CLOCK_PORTS) {
    set port_floor [expr {[dict exists $::env(CLOCK_PORT_REGISTER_FLOOR) $clock] ?
                          [dict get $::env(CLOCK_PORT_REGISTER_FLOOR) $clock] : ""}]
    pad_early_leaves $clock $port_floor
  }
  detailed_placement
}
