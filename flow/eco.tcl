source flow/common.tcl

set ::clock_tree_built 1
load_design 8_final.odb
release_scan_enable
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted by the final stage after it wrote its database, since extraction drops the
# router's patches from the wires that the incremental routing starts from.
read_spef -corner slow $build/8_final_slow.spef
read_spef -corner fast $build/8_final_fast.spef
set report [open $build/reports/9_eco.txt w]
puts $report "before the ECO"
puts $report "[report_timing_summary slow]"
puts $report "[report_timing_summary slow hold]"
puts $report "[report_timing_summary fast hold]"

# CLOCK TRIM
# The clock stage balances on placement parasitics, and the routed tree came out about
# 0.05 ns later at slow, with the flat arrivals 0.33 ns apart and up to 0.1 ns over the plan's
# 4.6 ns. Where the top's registers arrive more than half a stage after ECO_CLOCK_TARGET, the
# first stage of the common chain at the port goes, and its loads move to the port's net.
proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![[[ord::get_db] findMaster $master] isBlock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count * (0.95 / 1.05 + 1.0) / 2.0}]
}

# A delay stage goes: its loads move to its input's net, which is returned.
proc remove_stage {stage} {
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
  return $source
}

# Fewest edits for each summed shift, stage by stage. Each option is {stage master choices},
# each choice {shift edit} with the shift in picoseconds.
proc fewest_edits {options} {
  set reach [dict create 0 {}]
  foreach option $options {
    lassign $option stage master choices
    set next [dict create]
    dict for {sum edits} $reach {
      foreach choice $choices {
        lassign $choice shift edit
        set total [expr {$sum + $shift}]
        set chosen [expr {$edit eq "keep" ? $edits : [concat $edits [list [list $stage $edit]]]}]
        if {![dict exists $next $total] || [llength $chosen] < [llength [dict get $next $total]]} {
          dict set next $total $chosen
        }
      }
    }
    set reach $next
  }
  return $reach
}

set clock_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set clock_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set trimmed {}
foreach {port clock} $::env(CLOCK_PORTS) {
  set mean [register_mean $clock]
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set first [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match clock_delay_* [$first getName]]} {
    utl::error FLW 63 "$port does not drive the common chain alone"
  }
  set step [expr {[get_property [get_pins [$first getName]/X] arrival_max_rise] -
                  [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  if {$mean - $::env(ECO_CLOCK_TARGET) > $step / 2} {
    lappend trimmed [remove_stage $first]
    utl::info FLW 64 "$clock: registers at [format %.3f $mean] ns, one common stage of [format %.3f $step] ns taken out"
  }
}

source flow/clock_balance.tcl
source flow/antennas.tcl

# TILE BRANCH TRIM
# The tree stage balances each tile's branch on placement estimates, to within half a delay
# stage, and routing moves the tiles apart: on the routed top of commit 8b84e98 the tiles' clock
# pins lay 0.065 ns apart at slow, which left the latest tile's last sinks 0.018 ns under the
# window's ceiling with the fill tied to VSS. Each tile's own delay stages, between the last
# buffer that its branch shares and the branch's last buffer, can go, counted as their own
# delay, or take another buffer of ECO_TRIM_BUFFERS, timed on the tile's clock pin on the routed
# wires without fill and undone. The set of edits that brings the tile's mean nearest
# ECO_TILE_TARGET wins, and of sets within a picosecond of it the one with the fewest edits.
# A tile's mean is its clock pin's arrival, midway between early and late, plus the mean
# latency behind the pin that the tile's slow view gives. A set whose swaps add a slew or load
# miss is refused, and the tile then takes removals alone.
proc tile_clock_pins {clock} {
  return [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $::env(BLOCKS) ? $pin : [continue]}
  }]
}

# A net's loads other than antenna diodes.
proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}
  }]
}

# The delay stages that drive this pin alone, walking up until a net with other loads.
proc own_delay_stages {pin} {
  set stages {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [llength [clock_loads $net]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm X] eq "NULL"} {
      break
    }
    if {[string match clock_delay_* [$inst getName]]} {
      lappend stages $inst
    }
    set net [$input getNet]
  }
  return $stages
}

proc tile_mean {pin offset} {
  return [expr {[get_property $pin arrival_max_rise] * (0.95 / 1.05 + 1.0) / 2.0 + $offset}]
}

set tile_report [open $build/reports/9_eco_tiles.txt w]
set tile_offset [expr {[llength $::env(BLOCKS)] ? [tile_latency] : 0.0}]
puts $tile_report [format "tile registers a mean of %.3f ns behind the clock pin at slow (the tile's slow view); target %.3f ns" \
  $tile_offset $::env(ECO_TILE_TARGET)]
foreach {port clock} $::env(CLOCK_PORTS) {
  foreach pin [tile_clock_pins $clock] {
    set name [get_full_name $pin]
    set base [tile_mean $pin $tile_offset]
    set stages [own_delay_stages $pin]
    if {![llength $stages]} {
      utl::error FLW 100 "$name: no delay stage of its own on the tile's branch"
    }
    set goal [expr {round(($::env(ECO_TILE_TARGET) - $base) * 1000)}]
    set slew_misses [sta::max_slew_violation_count]
    set load_misses [sta::max_capacitance_violation_count]
    set options {}
    set removals {}
    foreach stage $stages {
      set stage_name [$stage getName]
      set master [[$stage getMaster] getName]
      set delay [expr {([get_property [get_pins $stage_name/X] arrival_max_rise] -
                        [get_property [get_pins $stage_name/A] arrival_max_rise]) * (0.95 / 1.05 + 1.0) / 2.0}]
      set remove [list [expr {-round($delay * 1000)}] remove]
      set choices [list [list 0 keep] $remove]
      foreach buffer $::env(ECO_TRIM_BUFFERS) {
        if {$buffer eq $master} {
          continue
        }
        replace_cell [get_cells $stage_name] $buffer
        set shift [expr {[tile_mean $pin $tile_offset] - $base}]
        replace_cell [get_cells $stage_name] $master
        lappend choices [list [expr {round($shift * 1000)}] $buffer]
      }
      lappend options [list $stage $master $choices]
      lappend removals [list $stage $master [list [list 0 keep] $remove]]
      puts $tile_report "$clock $name $stage_name $master [join [lmap choice $choices {join $choice :}]]"
    }
    foreach {kind choices} [list "removals and swaps" $options "removals alone" $removals] {
      set reach [fewest_edits $choices]
      set best_error 1e9
      dict for {sum edits} $reach {
        set best_error [expr {min($best_error, abs($sum - $goal))}]
      }
      set best_edits {}
      set best_shift 0
      set best_count -1
      dict for {sum edits} $reach {
        if {abs($sum - $goal) <= $best_error + 1 && ($best_count < 0 || [llength $edits] < $best_count)} {
          set best_edits $edits
          set best_shift $sum
          set best_count [llength $edits]
        }
      }
      # Swaps are made and checked first; removals wait until the set stands.
      set swapped {}
      foreach edit $best_edits {
        lassign $edit stage change
        if {$change ne "remove"} {
          lappend swapped [list $stage [[$stage getMaster] getName]]
          replace_cell [get_cells [$stage getName]] $change
        }
      }
      if {[sta::max_slew_violation_count] > $slew_misses ||
          [sta::max_capacitance_violation_count] > $load_misses} {
        foreach swap $swapped {
          lassign $swap stage master
          replace_cell [get_cells [$stage getName]] $master
        }
        puts $tile_report "$clock $name: the set of $kind adds a slew or load miss and is refused"
        continue
      }
      break
    }
    foreach edit $best_edits {
      lassign $edit stage change
      puts $tile_report "$clock $name edit [$stage getName] $change"
      if {$change eq "remove"} {
        lappend trimmed [remove_stage $stage]
      }
    }
    set message [format "%s: tile mean %.3f ns, %d edits of its %d own stages for %.3f ns (goal %.3f ns), %.3f ns expected" \
      $name $base [llength $best_edits] [llength $stages] [expr {$best_shift / 1000.0}] [expr {$goal / 1000.0}] \
      [expr {$base + $best_shift / 1000.0}]]
    puts $tile_report $message
    utl::info FLW 84 $message
  }
}
close $tile_report

# REGISTER WINDOW
# The top registers' clock arrivals, midway between early and late, on the routed wires
# without fill. The branch trim below keeps these against the floors of ECO_REGISTER_WINDOW.
set ::port_register_set [port_registers]

proc register_window {clock} {
  set latest 0.0
  set earliest 1e9
  set earliest_port 1e9
  set sample ""
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] * (0.95 / 1.05 + 1.0) / 2.0}]
    set latest [expr {max($latest, $arrival)}]
    if {[dict exists $::port_register_set [get_full_name $cell]]} {
      set earliest_port [expr {min($earliest_port, $arrival)}]
    } else {
      set earliest [expr {min($earliest, $arrival)}]
    }
    set sample $pin
  }
  return [dict create earliest $earliest earliest_port $earliest_port latest $latest sample $sample]
}

proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      dict set arrivals [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_rise] * (0.95 / 1.05 + 1.0) / 2.0}]
    }
  }
  return $arrivals
}

set unfilled [dict create]
set unfilled_arrivals [dict create]
foreach {clock floor port_floor ceiling} $::env(ECO_REGISTER_WINDOW) {
  dict set unfilled $clock [register_window $clock]
  dict set unfilled_arrivals $clock [register_arrivals $clock]
}

# FILL BOUND
# Setup is repaired on the routed database's own fill tied to VSS, the pessimistic end of the
# fill bracket, and hold on the routed wires alone.
read_spef -corner slow $build/8_fill_slow.spef

# REGISTER BRANCH TRIM
# The tree stage places the top's registers on placement estimates, and routing moved the
# latest leaves of one build 0.03 to 0.07 ns later and of another 0.01 to 0.11 ns earlier. A
# whole delay stage of the registers' own branch is about 0.1 ns, while the window left the
# registers about 0.07 ns to move. Each of the branch's delay stages can therefore go, or take
# another buffer of ECO_TRIM_BUFFERS, which moves the registers by 0.01 to 0.03 ns. Every
# swap is timed on the fill tied to VSS and undone, a removal counts as the stage's own delay,
# and the set of edits whose summed shift leaves the largest smallest margin to the window's
# edges wins: the ceiling with the fill tied to VSS, and both floors without fill. Of sets
# within a picosecond of each other the one with the fewest edits is taken. The SRAMs keep their
# branches, and the tiles' branches are trimmed above.
proc branch_stages {sample} {
  set stages {}
  set net [[sta::sta_to_db_pin $sample] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_branch_* [$inst getName]]} {
      return $stages
    }
    # Only the run of delay stages right below the branch buffer is common to every register.
    if {[string match clock_delay_* [$inst getName]]} {
      set stages [linsert $stages 0 $inst]
    } else {
      set stages {}
    }
    # A gated register's walk passes its clock gate.
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return {}
}

proc window_margin {window unfilled shift floor port_floor ceiling} {
  return [expr {min($ceiling - [dict get $window latest] - $shift,
                    [dict get $unfilled earliest_port] + $shift - $port_floor,
                    [dict get $unfilled earliest] + $shift - $floor)}]
}

# LEAF TRIM
# The branch trim below moves every top register alike, so it can't narrow their spread: on
# the commit cd0fb05 build the registers lay 0.46 ns apart without fill, and with the fill tied
# to VSS the latest came 0.035 ns later, which left no room for 0.03 ns at both edges of the
# 0.5 ns window. Here the stages nearest the registers that bind the window change: up to
# ECO_LEAF_DEPTH buffers above the earliest register (against its floor, without fill) and
# above the latest (against the ceiling, with the fill tied to VSS), passing clock gates. Each
# may take another buffer of ECO_TRIM_BUFFERS, timed on every top register and undone, and a
# delay stage may go, counted as its own delay taken from every register below it, like the
# branch trim's removals. The edit that most widens the room that the branch trim can share
# (the ceiling's margin plus the floor's) is kept where it widens it by a picosecond or more
# and a swap adds no slew or load miss; the search goes on for at most ECO_LEAF_ROUNDS edits,
# and the removals are made at its end. A register's arrival without fill is taken as its
# arrival with the fill tied to VSS less the difference that the routed wires gave it before
# the trim. Stages whose cone reaches a macro's or a tile's clock pin, and the branch's common
# stages, are left alone.
proc cone_reaches_block {inst depth} {
  if {$depth <= 0} {
    return 0
  }
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      return 1
    }
    if {([$load findITerm X] ne "NULL" || [$load findITerm GCLK] ne "NULL") &&
        [cone_reaches_block $load [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The registers below a stage, by their database names.
proc cone_registers {inst} {
  set registers {}
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[$load findITerm X] ne "NULL" || [$load findITerm GCLK] ne "NULL"} {
      lappend registers {*}[cone_registers $load]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$load getName]
    }
  }
  return $registers
}

proc leaf_stages {pin depth} {
  set stages {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {$net ne "NULL" && [llength $stages] < $depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    # A clock gate stays as it is, and the walk goes on above it.
    if {[$inst findITerm GATE] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm X] eq "NULL" ||
        [lsearch -exact $::env(ECO_TRIM_BUFFERS) [[$inst getMaster] getName]] < 0 ||
        [string match clock_branch_* [$inst getName]]} {
      break
    }
    lappend stages $inst
    set net [$input getNet]
  }
  return $stages
}

# Margins of the top registers: the ceiling on their arrival with the fill tied to VSS, the
# floors without fill, less the removals so far (shift, by database name) and a trial's.
proc window_room {clock floor port_floor ceiling shift {trial_shift 0.0} {trial_registers {}}} {
  set ceiling_margin 1e9
  set floor_margin 1e9
  set ceiling_pin ""
  set floor_pin ""
  set latest 0.0
  set earliest 1e9
  set earliest_port 1e9
  set delta [dict get $::fill_delta $clock]
  set trial [dict create]
  foreach name $trial_registers {
    dict set trial $name 1
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $delta $name]} {
      continue
    }
    set db_name [dict get $::register_db_names $name]
    set filled [expr {[get_property $pin arrival_max_rise] * (0.95 / 1.05 + 1.0) / 2.0}]
    if {[dict exists $shift $db_name]} {
      set filled [expr {$filled + [dict get $shift $db_name]}]
    }
    if {[dict exists $trial $db_name]} {
      set filled [expr {$filled + $trial_shift}]
    }
    set unfilled [expr {$filled - [dict get $delta $name]}]
    set port [dict exists $::port_register_set [get_full_name [get_cells -of_objects $pin]]]
    set low [expr {$port ? $port_floor : $floor}]
    if {$ceiling - $filled < $ceiling_margin} {
      set ceiling_margin [expr {$ceiling - $filled}]
      set ceiling_pin $name
    }
    if {$unfilled - $low < $floor_margin} {
      set floor_margin [expr {$unfilled - $low}]
      set floor_pin $name
    }
    set latest [expr {max($latest, $filled)}]
    if {$port} {
      set earliest_port [expr {min($earliest_port, $unfilled)}]
    } else {
      set earliest [expr {min($earliest, $unfilled)}]
    }
  }
  return [list [expr {$ceiling_margin + $floor_margin}] $ceiling_margin $floor_margin $ceiling_pin $floor_pin \
            $latest $earliest $earliest_port]
}

set fill_delta [dict create]
set leaf_latest [dict create]
set leaf_report [open $build/reports/9_eco_leaves.txt w]
foreach {clock floor port_floor ceiling} $::env(ECO_REGISTER_WINDOW) {
  set filled [register_arrivals $clock]
  set delta [dict create]
  dict for {name arrival} [dict get $unfilled_arrivals $clock] {
    dict set delta $name [expr {[dict get $filled $name] - $arrival}]
  }
  dict set fill_delta $clock $delta
  if {$::env(ECO_LEAF_ROUNDS) eq ""} {
    continue
  }
  set register_db_names [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set register_db_names [get_full_name $pin] [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  set common [branch_stages [dict get [dict get $unfilled $clock] sample]]
  set slew_misses [sta::max_slew_violation_count]
  set load_misses [sta::max_capacitance_violation_count]
  set refused {}
  set removed {}
  set shift [dict create]
  lassign [window_room $clock $floor $port_floor $ceiling $shift] room ceiling_margin floor_margin ceiling_pin floor_pin
  puts $leaf_report [format "%s: before, ceiling margin %.3f ns at %s with the fill tied to VSS, floor margin %.3f ns at %s without fill" \
    $clock $ceiling_margin $ceiling_pin $floor_margin $floor_pin]
  for {set round 0} {$round < $::env(ECO_LEAF_ROUNDS)} {incr round} {
    set best ""
    set best_room [expr {$room + 0.001}]
    set candidates {}
    foreach pin [list $ceiling_pin $floor_pin] {
      foreach stage [leaf_stages $pin $::env(ECO_LEAF_DEPTH)] {
        if {$stage ni $candidates && $stage ni $common && $stage ni $removed &&
            ![cone_reaches_block $stage 8]} {
          lappend candidates $stage
        }
      }
    }
    foreach stage $candidates {
      set name [$stage getName]
      set master [[$stage getMaster] getName]
      set choices [lsearch -all -inline -not -exact $::env(ECO_TRIM_BUFFERS) $master]
      if {[string match clock_delay_* $name]} {
        lappend choices remove
      }
      foreach choice $choices {
        if {[list $name $choice] in $refused} {
          continue
        }
        if {$choice eq "remove"} {
          set delay [expr {([get_property [get_pins $name/X] arrival_max_rise] -
                            [get_property [get_pins $name/A] arrival_max_rise]) *
                           (0.95 / 1.05 + 1.0) / 2.0}]
          set trial [lindex [window_room $clock $floor $port_floor $ceiling $shift [expr {-$delay}] [cone_registers $stage]] 0]
        } else {
          replace_cell [get_cells $name] $choice
          set trial [lindex [window_room $clock $floor $port_floor $ceiling $shift] 0]
          replace_cell [get_cells $name] $master
        }
        if {$trial >= $best_room} {
          set best_room $trial
          set best [list $stage $name $master $choice]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best stage name master choice
    set cell [get_cells $name]
    if {$choice eq "remove"} {
      set delay [expr {([get_property [get_pins $name/X] arrival_max_rise] -
                        [get_property [get_pins $name/A] arrival_max_rise]) * (0.95 / 1.05 + 1.0) / 2.0}]
      foreach register [cone_registers $stage] {
        dict set shift $register [expr {([dict exists $shift $register] ? [dict get $shift $register] : 0.0) - $delay}]
      }
      lappend removed $stage
    } else {
      replace_cell $cell $choice
      if {[sta::max_slew_violation_count] > $slew_misses ||
          [sta::max_capacitance_violation_count] > $load_misses} {
        replace_cell $cell $master
        lappend refused [list $name $choice]
        puts $leaf_report "$clock refused $name $master -> $choice: slew or load miss"
        continue
      }
    }
    lassign [window_room $clock $floor $port_floor $ceiling $shift] room ceiling_margin floor_margin ceiling_pin floor_pin
    puts $leaf_report [format "%s edit %s %s -> %s: ceiling margin %.3f ns, floor margin %.3f ns, room %.3f ns" \
      $clock $name $master $choice $ceiling_margin $floor_margin $room]
  }
  lassign [window_room $clock $floor $port_floor $ceiling $shift] room ceiling_margin floor_margin ceiling_pin floor_pin \
    latest earliest earliest_port
  puts $leaf_report [format "%s: after, ceiling margin %.3f ns at %s, floor margin %.3f ns at %s, room %.3f ns" \
    $clock $ceiling_margin $ceiling_pin $floor_margin $floor_pin $room]
  utl::info FLW 75 [format "%s: leaf trim, %d edits, ceiling margin %.3f ns with the fill tied to VSS and floor margin %.3f ns without fill" \
    $clock [expr {$round}] $ceiling_margin $floor_margin]

  # The branch trim counts from these figures, since the removals' registers keep their
  # routed wires only in part until the nets are routed again.
  dict set unfilled $clock earliest $earliest
  dict set unfilled $clock earliest_port $earliest_port
  dict set leaf_latest $clock $latest
  foreach stage $removed {
    lappend trimmed [remove_stage $stage]
  }
}
close $leaf_report

set scale [expr {(0.95 / 1.05 + 1.0) / 2.0}]
set trim_report [open $build/reports/9_eco_trim.txt w]
foreach {clock floor port_floor ceiling} $::env(ECO_REGISTER_WINDOW) {
  set window [register_window $clock]
  if {[dict exists $leaf_latest $clock]} {
    dict set window latest [dict get $leaf_latest $clock]
  }
  set sample [dict get $window sample]
  set stages [branch_stages $sample]
  if {![llength $stages]} {
    utl::error FLW 68 "$clock: no delay stage below the top registers' branch buffer"
  }
  set base [get_property $sample arrival_max_rise]

  # Each stage's options as {shift edit}, in picoseconds for the search.
  set options {}
  foreach stage $stages {
    set name [$stage getName]
    set master [[$stage getMaster] getName]
    set delay [expr {([get_property [get_pins $name/X] arrival_max_rise] -
                      [get_property [get_pins $name/A] arrival_max_rise]) * $scale}]
    set choices [list [list 0 keep]]
    lappend choices [list [expr {-round($delay * 1000)}] remove]
    foreach buffer $::env(ECO_TRIM_BUFFERS) {
      if {$buffer eq $master} {
        continue
      }
      replace_cell [get_cells $name] $buffer
      set shift [expr {([get_property $sample arrival_max_rise] - $base) * $scale}]
      replace_cell [get_cells $name] $master
      lappend choices [list [expr {round($shift * 1000)}] $buffer]
    }
    lappend options [list $stage $master $choices]
    puts $trim_report "$clock $name $master [join [lmap choice $choices {join $choice :}]]"
  }

  set reach [fewest_edits $options]
  set best_margin -1e9
  dict for {sum edits} $reach {
    set margin [window_margin $window [dict get $unfilled $clock] [expr {$sum / 1000.0}] $floor $port_floor $ceiling]
    set best_margin [expr {max($best_margin, $margin)}]
  }
  set best_edits {}
  set best_shift 0
  set best_count -1
  dict for {sum edits} $reach {
    set margin [window_margin $window [dict get $unfilled $clock] [expr {$sum / 1000.0}] $floor $port_floor $ceiling]
    if {$margin >= $best_margin - 0.001 && ($best_count < 0 || [llength $edits] < $best_count)} {
      set best_edits $edits
      set best_shift $sum
      set best_count [llength $edits]
    }
  }

  foreach edit $best_edits {
    lassign $edit stage change
    set name [$stage getName]
    if {$change eq "remove"} {
      lappend trimmed [remove_stage $stage]
    } else {
      replace_cell [get_cells $name] $change
    }
    puts $trim_report "$clock edit $name $change"
  }
  set after [register_window $clock]
  set shift [expr {[dict get $after latest] - [dict get $window latest]}]
  set margin [window_margin $window [dict get $unfilled $clock] $shift $floor $port_floor $ceiling]
  set message [format "%s: top registers %.3f to %.3f ns without fill, latest %.3f ns with the fill tied to VSS; %d edits of the branch's %d stages for %.3f ns (%.3f ns expected), smallest margin to the window %.3f ns" \
    $clock [dict get $unfilled $clock earliest] [dict get $unfilled $clock latest] [dict get $window latest] \
    [llength $best_edits] [llength $stages] $shift [expr {$best_shift / 1000.0}] $margin]
  puts $trim_report $message
  utl::info FLW 69 $message
}
close $trim_report

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the trim and the fill
# have moved.
read_constraints $::env(SDC_FUNC)
release_scan_enable
set_propagated_clock [all_clocks]
puts $report "with the routed database's fill tied to VSS at slow"
puts $report "[report_timing_summary slow]"

# NEIGHBOURS
# The blocks on the other side of the ports take the clock at NEIGHBOUR_ARRIVAL, a mid figure,
# which at fast lies later than the registers that the port delays count from. An output's data
# must therefore hold until the neighbour's late edge, so each functional output gets a second,
# hold-only delay against an ideal clock of the same period that stands for the neighbour's
# register, with the constraints' hold uncertainty. Setup at the outputs only gains from the
# later neighbour.
set neighbour_fast [dict get [string map {= " "} $::env(NEIGHBOUR_ARRIVAL)] fast]
foreach {clock ports} $::env(ECO_NEIGHBOUR_OUTPUTS) {
  set outputs [get_ports $ports]
  if {[llength $outputs] == 0} {
    utl::error FLW 73 "$clock: no output matches $ports"
  }
  create_clock -name ${clock}_neighbour -period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -hold $::env(ECO_NEIGHBOUR_HOLD_UNCERTAINTY) [get_clocks ${clock}_neighbour]
  set_output_delay -clock ${clock}_neighbour -min [expr {-1.05 * $neighbour_fast}] -add_delay $outputs
  utl::info FLW 74 [format "%s: %d outputs hold until the neighbours' late edge at fast, %.3f ns" \
    $clock [llength $outputs] [expr {1.05 * $neighbour_fast}]]
}

# An input's data leaves the neighbour's register at NEIGHBOUR_ARRIVAL at slow, later than the
# registers' mean that the constraints count from, so each functional input in
# ECO_NEIGHBOUR_INPUTS (clock, the constraints' budget, ports) takes, for setup, the budget plus
# the neighbour's late arrival at slow less that of the constraints' reference register. Its
# delay stays counted from that register, so that each corner keeps its own clock: an ideal
# clock at the slow figure would have put every input about 0.5 ns late at fast. At fast the
# slow offset is pessimistic, where setup has nanoseconds to spare. On a routed top of commit
# f5f2a0b the port check found s_tower_tlast to u_tower_in.row[2]_reg 0.112 ns short with the
# fill tied to VSS, behind a sg13g2_nor2_1 driving 54 fF, which the repair below did not see
# against the registers' mean.
set neighbour_slow [dict get [string map {= " "} $::env(NEIGHBOUR_ARRIVAL)] slow]
foreach {clock budget ports} $::env(ECO_NEIGHBOUR_INPUTS) {
  set inputs [get_ports $ports]
  if {[llength $inputs] == 0} {
    utl::error FLW 76 "$clock: no input matches $ports"
  }
  set reference [at_mean_arrival $clock]
  set pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
  if {[lsearch -exact $reference -reference_pin] < 0} {
    utl::error FLW 78 "$clock: the constraints' reference has no register pin"
  }
  set offset [expr {1.05 * $neighbour_slow - [get_property $pin arrival_max_rise]}]
  set_input_delay {*}$reference -max [expr {$budget + $offset}] $inputs
  utl::info FLW 77 [format "%s: %d inputs arrive from the neighbours' late edge at slow, %.3f ns after %s, with %.2f ns" \
    $clock [llength $inputs] $offset [get_full_name $pin] $budget]
}

# REPAIR
# Routing took the clock stage's margins away: hold at the SRAMs' address pins, whose branches
# come late at the fast corner, and setup on a few long paths. Load and slew are not repaired
# here: on the routed database repair_design put single small buffers on 1,500 um nets to the
# tiles, and with repeaters every 400 um instead, the incremental global route of the 2,171
# touched nets had not ended after 25 minutes. Repair runs on the extracted parasitics, and only the nets of new,
# resized or moved cells are routed again.
remove_fillers
global_route -start_incremental
# LOAD
# Extraction reads loads above the placement estimate that repair worked on, and two
# kernel-table registers once came 3% over their limit at slow. A cell that still drives more
# than ECO_LOAD_SHARE of its limit on the slow parasitics gets a buffer beside it, which takes
# over the whole net.
set_cmd_units -capacitance fF
report_check_types -max_capacitance -max_count 200 -scenes slow > $build/reports/9_eco_load.txt
set file [open $build/reports/9_eco_load.txt]
set text [read $file]
close $file
if {![regexp {max capacitance} $text]} {
  utl::error FLW 66 "the load report has no capacitance check"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {line name limit load} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $text] {
  if {$load <= $::env(ECO_LOAD_SHARE) * $limit} {
    continue
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 67 "the load report names $name, which the netlist does not hold"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets -of_objects $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.78}]] \
    -buffer_name eco_load_buffer_ -net_name eco_load_net_
  utl::info FLW 65 "$name drives $load fF of $limit fF, buffered"
}
set_cmd_units -capacitance pF

# Buffer removal stays off: after the clock trim it crashed in repair_timing's unbuffer move.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
# The longer delay cells are kept out of hold repair. A sg13g2_dlygate4sd3_1 that it put on
# s_tower_tlast, 0.83 ns at slow, left that input's paths 0.04 ns short of setup once routed,
# since the setup repair below sees a new cell's nets on wire-load estimates only.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# Hold buffers on the tower inputs left two of them short of setup, so setup is repaired once
# more.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
legalize_changed $clock_before
unroute_changed $clock_before
foreach net $trimmed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Fill and decap cells go back before routing: decap cells put in after it broke M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
set route_options [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $build/reports/9_eco_drc.rpt]
detailed_route {*}$route_options

# ANTENNAS
# The rerouted nets are checked again, with the margin on their detailed wires.
repair_antenna_margin $build/reports/9_eco_antennas eco_antenna_ 5 $route_options
check_antennas -report_file $build/reports/9_eco_antennas.txt
check_placement -verbose
source flow/spare_check.tcl

# DATABASE AND NETLIST
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/9_eco.v

# PARASITICS AND REPORTS
write_corner_parasitics $build/9_eco
puts $report "\nafter the ECO"
puts $report "[report_timing_summary slow]"
puts $report "[report_timing_summary slow hold]"
puts $report "[report_timing_summary fast hold]"
puts $report "[report_clock_spread]"
puts $report "[report_clock_insertion slow]"
puts $report "[report_utilization]"
close $report
report_checks -path_delay min -scenes fast -digits 3 > $build/reports/9_eco_hold.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $build/reports/9_eco_electrical.txt
puts [exec cat $build/reports/9_eco.txt]
