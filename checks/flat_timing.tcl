# SESSION
set top $env(FLAT_TOP)
set mode $env(FLAT_MODE)
set role $env(FLAT_CORNER)
set reports $env(FLAT_REPORTS)
array set outputs $env(FLAT_OUTPUTS)
if {![info exists outputs($top)]} {
  error "no sign-off output is given for the top $top"
}

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
switch $role {
  slow { set corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "corner $role is neither slow nor fast" }
}

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# Warnings go to the log, and the driver fails on any that it does not know.
set sta_continue_on_error 0

# LIBRARIES
read_liberty [need $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set macros {}
foreach level [array names outputs] {
  set netlist [need $outputs($level)/layout/final.v]
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} $text] {
    if {$name ni $macros} {
      lappend macros $name
    }
  }
}
foreach name $macros {
  read_liberty [need $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram_corner.lib]
}

# NETLISTS
# Blocks first, so that the top's instances of them link to their netlists.
foreach level [array names outputs] {
  if {$level ne $top} {
    read_verilog $outputs($level)/layout/final.v
  }
}
read_verilog $outputs($top)/layout/final.v
link_design -no_black_boxes $top
if {![sta::network_is_linked]} {
  error "$top did not link"
}

set blocks {}
foreach level [array names outputs] {
  if {$level eq $top} {
    continue
  }
  set found [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $found]} {
    error "$top holds no instance of $level"
  }
  foreach cell $found {
    lappend blocks [get_full_name $cell] $level
  }
}
puts "FLAT blocks [expr {[llength $blocks] / 2}]"

# PARASITICS
# A set_load after the SPEF is timed wrongly, so the SPEF is read again after the SDC.
# With blocks, the driver joins the levels' SPEF files into one, because OpenSTA keeps a single
# network per net and would drop one side of every net that crosses a block's pins.
proc read_parasitics {} {
  global outputs top blocks corner env
  if {[info exists env(FLAT_SPEF)]} {
    read_spef [need $env(FLAT_SPEF)]
  } elseif {[llength $blocks]} {
    error "$top holds blocks, and no joined SPEF is given"
  } else {
    read_spef [need $outputs($top)/parasitics/$corner.spef]
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need constraints/$top.$mode.sdc]
set_propagated_clock [all_clocks]
read_parasitics

# A driver that loads nothing has no wire to extract. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}
set stream [open $reports/annotation.$mode.$role.txt w]
puts $stream $annotation
close $stream
set loaded 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # A port that drives is an input, which always has a load.
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  # A spare cell's open output has no net at all, which the timer names NULL.
  if {$net eq "NULL"} {
    set net {}
  }
  set loads [expr {[llength $pin] ? 0 : 1}]
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]
  }
  if {$loads} {
    incr loaded
  } else {
    incr unloaded
  }
}
if {$loaded + $unloaded != $unannotated + $partial} {
  error "report_parasitic_annotation listed [expr {$loaded + $unloaded}] drivers for a count of [expr {$unannotated + $partial}]"
}
puts "FLAT annotation $loaded $unloaded"

# SLACK
proc worst {side check} {
  global reports mode role
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "FLAT slack $check none"
    return
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts "FLAT slack $check [format %.4f [get_property $end slack]] $start $finish"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    -group_path_count 5 > $reports/$check.$mode.$role.txt
}
if {$role eq "slow"} {
  worst max setup
  worst min hold_info
} else {
  worst min hold
  worst max setup_info
}

# CLOCK SINKS
if {$mode ne "func"} {
  puts "FLAT done"
  exit
}

proc group_of {pin} {
  global blocks
  foreach {instance level} $blocks {
    if {[string first $instance/ $pin] == 0} {
      return $instance
    }
  }
  return top
}

# A register is a port register when a timed path runs from a functional data input of the top
# to it, or from it to a functional output. The scan ports face the tester at the shift clock,
# where a register's place in the window costs nothing that matters. Startpoints of each output
# are listed in full, or the check stops.
set port_registers {}
set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
}
set limit 2000
foreach port [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}] {
  set ends [find_timing_paths -to $port -path_delay max -group_path_count $limit -endpoint_path_count $limit \
              -unique_paths_to_endpoint]
  if {[llength $ends] >= $limit} {
    error "[get_full_name $port] has $limit paths or more, so its startpoints are not all listed"
  }
  foreach end $ends {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
# The wrappers tie the BIST clocks low.
foreach cell $sram_cells {
  set clock_pins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    if {![string match *_BIST_CLK [get_full_name $pin]]} {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    error "SRAM [get_full_name $cell] has no clock pin"
  }
  foreach pin $clock_pins {
    dict set sinks [get_full_name $pin] $pin
  }
}
puts "FLAT srams [llength $sram_cells]"

# Every flop in the kit takes the rising edge. The latency is the clock arrival at the pin, early
# and late, less the clock's rising edge.
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "FLAT sink_clocks $name [llength $clocks]"
    continue
  }
  set clock [get_name $clocks]
  set edge [[lindex $clocks 0] time rise]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    set group sram
  } elseif {[dict exists $port_registers $instance]} {
    set group port
  } else {
    set group [group_of $name]
  }
  puts "FLAT sink $clock $group $name [format %.4f $early] [format %.4f $late]"
}
puts "FLAT done"
