source flow/common.tcl

set ::clock_tree_built 1
load_design 8_final.odb
release_scan_enable
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted in a session of their own, since extraction drops the router's patches from the
# wires that the incremental routing starts from.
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
    set output [[$first findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    lappend trimmed $port_net
    utl::info FLW 64 "$clock: registers at [format %.3f $mean] ns, one common stage of [format %.3f $step] ns taken out"
  }
}

# REPAIR
# Routing took the clock stage's margins away: hold at the SRAMs' address pins, whose branches
# come late at the fast corner, and setup on a few long paths. Load and slew are not repaired
# here: on the routed database repair_design put single small buffers on 1,500 um nets to the
# tiles, and with repeaters every 400 um instead, the incremental global route of the 2,171
# touched nets had not ended after 25 minutes. Repair runs on the extracted parasitics, and only the nets of new,
# resized or moved cells are routed again.
proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# The wires of every net on a cell that is new, resized or moved since the snapshot go, so
# that the router connects them again.
proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 60 "[llength $touched] nets routed again"
}

remove_fillers
global_route -start_incremental
# Buffer removal stays off: after the clock trim it crashed in repair_timing's unbuffer move.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
unroute_changed $clock_before
foreach net $trimmed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_options [list -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $build/reports/9_eco_drc.rpt]
detailed_route {*}$route_options

# ANTENNAS
# The rerouted nets are checked again. On the long nets to the tiles, three rounds of
# repair_antennas left their diodes at the far loads while the near pin still broke the rule,
# so each net that breaks it gets a diode beside every gate that it drives instead.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $build/reports/9_eco_antennas_$round.txt
  set file [open $build/reports/9_eco_antennas_$round.txt]
  set names {}
  foreach {line name} [regexp -all -inline -line {^Net: (.*)$} [read $file]] {
    lappend names [string trim $name]
  }
  close $file
  set names [lsort -unique $names]
  if {![llength $names]} {
    break
  }
  set before [placement_snapshot]
  global_route -start_incremental
  foreach name $names {
    # The report escapes brackets; the database keeps them escaped in flat names only.
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 61 "the antenna report names $name, which the database does not hold"
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || [$master getName] eq "sg13g2_antennanp" || [$master isBlock]} {
        continue
      }
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master eco_antenna_[incr count]]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
    }
  }
  utl::info FLW 62 "round $round: diodes beside the gates of [llength $names] nets"
  global_connect
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/9_eco_antennas.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DATABASE AND NETLIST
write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/9_eco.v

# PARASITICS AND REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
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
