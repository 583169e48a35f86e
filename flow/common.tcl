set build $::env(BUILD)
set design $::env(DESIGN)

# The slow corner times setup, the fast one hold; both bound slew and capacitance in repair.
proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(STD_LIB_SLOW) $::env(MACRO_LIBS_SLOW) $::env(BLOCK_LIBS_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(STD_LIB_FAST) $::env(MACRO_LIBS_FAST) $::env(BLOCK_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

# A constraint that matches nothing stops the stage: OpenSTA only warns about it.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(not found|no match|matches nothing).*$} $messages]
  if {[llength $misses]} {
    utl::error FLW 1 "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and clock faults stop the stage. Until
# the chains are stitched, scan inputs of flops float and a tile's scan outputs have no arc;
# those are only counted.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set messages [utl::redirectStringEnd]
  set faults {}
  set pending 0
  set section ""
  foreach line [split $messages \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $section] && [scan_pending $name]} {
      incr pending
    } else {
      lappend faults "$section $name"
    }
  }
  if {$pending} {
    utl::info FLW 4 "$pending scan pins wait for the chains"
  }
  if {[llength $faults]} {
    utl::error FLW 2 "check_setup is not clean:\n[join $faults \n]"
  }
}

proc scan_pending {name} {
  set escaped [string map {[ \[ ] \]} $name]
  if {[regexp {/SC[DE]$} $name]} {
    return [expr {[get_nets -quiet -of_objects [get_pins $escaped]] in {"" NULL}}]
  }
  if {[string match scan_out* $name]} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $escaped] -filter "direction == output"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(BLOCKS)} {
        return 1
      }
    }
  }
  return 0
}

# Scan enable stays free in the flow, so that shift paths get hold repair as well; the modes'
# constraints hold it by case analysis. Its tree is timed for setup alone, within one cycle
# of the clock, because the tester settles it cycles before a capture edge.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk -max 0.0 [get_ports scan_en]
}

proc load_design {odb} {
  read_db $::env(BUILD)/$odb
  read_libraries
  read_constraints $::env(SDC_FUNC)
  set_corner_rc
  set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
}

# PARASITICS BY CORNER
# The kit's extraction rules and the platform's wire estimates are nominal. Sign-off times
# the slow corner on their capacitance times 1.12 and the fast one times 0.88, so estimates
# and extraction here take the same factors: with nominal capacitance the flow read the
# routed tile's setup 0.29 ns better than sign-off.
set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_corner_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set settings [read [set file [open $::env(PLATFORM_DIR)/setRC.tcl]]]
  close $file
  foreach corner {slow fast} {
    set scale [dict get $::rc_scale $corner]
    set count 0
    foreach line [split $settings \n] {
      if {[regexp {^\s*(set_(layer|wire)_rc\s.*)-capacitance\s+(\S+)(.*)$} $line -> head - capacitance tail]} {
        {*}$head -capacitance [expr {$capacitance * $scale}] {*}$tail -corner $corner
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 70 "no wire capacitance found in the platform's RC settings"
    }
  }
}

# Extracted once, then written for each corner with its capacitance factor. Each adjust_rc
# scales the extracted values, not what the last call left: chained factors wrote the typical
# SPEF at 1/1.12 of nominal.
proc write_corner_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {slow typ fast} {
    set factor [dict get $::rc_scale $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
  }
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
}

# Worst slack, total negative slack and failing endpoints of setup or hold at one corner.
proc report_timing_summary {scene {check setup}} {
  set delay [dict get {setup max hold min} $check]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "%s at %s: worst slack %.3f ns, total negative slack %.3f ns, %d failing endpoints" \
    $check $scene $worst $total [llength $failing]]
}

# Clock latency at one corner, early and late derates included.
proc report_clock_insertion {scene} {
  utl::redirectStringBegin
  report_clock_latency -scenes $scene -digits 3
  return "clock latency at $scene\n[string trim [utl::redirectStringEnd]]"
}

# Spread of the late clock arrivals over the registers and macros, which is the tree's own
# skew. The late arrival is the slow corner's.
proc report_clock_spread {} {
  set arrivals [lsort -real -index 0 [lmap pin [all_registers -clock_pins] {
    list [get_property $pin arrival_max_rise] [get_full_name $pin]
  }]]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  return [format "clock arrival at slow: %.3f to %.3f ns, spread %.3f ns (%s to %s)" \
    $early $late [expr {$late - $early}] $early_pin $late_pin]
}

# Worst setup slack of each stage of the tile's update loop, by the names of the registers
# that end it (LOOP_STAGES: stage and pattern pairs).
proc report_loop_stages {} {
  set stages $::env(LOOP_STAGES)
  if {$stages eq ""} {
    return "no loop stages named"
  }
  set lines {}
  foreach {stage pattern} $stages {
    set pins {}
    foreach reg [all_registers -cells] {
      if {[regexp -nocase $pattern [get_full_name $reg]]} {
        lappend pins {*}[get_pins -of_objects $reg -filter "direction == input && name == D"]
      }
    }
    if {![llength $pins]} {
      lappend lines "loop stage $stage: no register matches $pattern"
      continue
    }
    set paths [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    lappend lines [format "loop stage %s: %d register bits, worst setup slack %.3f ns at slow" $stage [llength $pins] $worst]
  }
  return [join $lines \n]
}

# Utilization as the plan defines it: standard cells and SRAMs over the core, less the
# footprints of hardened blocks at the top. Fill cells are left out.
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set footprints 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getName] in $::env(BLOCKS)} {
      set footprints [expr {$footprints + $area}]
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $footprints}]
  return [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core less tiles %.0f um2)" \
    [expr {100.0 * ($cells + $srams) / $free}] $cells $srams $free]
}
