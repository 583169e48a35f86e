# SESSION
set top $env(PORT_TOP)
set role $env(PORT_CORNER)
set reports $env(PORT_REPORTS)
set neighbour_arrival $env(PORT_NEIGHBOUR)
array set netlists $env(PORT_NETLISTS)
if {![info exists netlists($top)]} {
  error "no netlist is given for the top $top"
}

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
switch $role {
  slow { set corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set side max; set check setup }
  fast { set corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set side min; set check hold }
  default { error "corner $role is neither slow nor fast" }
}

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

set sta_continue_on_error 0

# LIBRARIES
read_liberty [need $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set macros {}
foreach level [array names netlists] {
  set stream [open [need $netlists($level)]]
  foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]] {
    if {$name ni $macros} {
      lappend macros $name
    }
  }
  close $stream
}
foreach name $macros {
  read_liberty [need $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram_corner.lib]
}

# NETLISTS
# Blocks first, so that the top's instances of them link to their netlists.
foreach level [array names netlists] {
  if {$level ne $top} {
    read_verilog $netlists($level)
  }
}
read_verilog $netlists($top)
link_design -no_black_boxes $top
if {![sta::network_is_linked]} {
  error "$top did not link"
}

# CONSTRAINTS
# The functional constraints as sign-off reads them, except that the delays of the neighbours'
# ports count from a virtual clock of the same waveform, clk_neighbour or axil_clk_neighbour,
# that stands for the register outside, and not from the block's own mean arrival. Each of those
# ports then carries the neighbour's budget alone. Both budgets on one port can't be told apart:
# after any earlier path search, OpenSTA finds no path with -from a clock and -through a port.
set neighbour_ports {}
foreach pattern $env(PORT_NEIGHBOUR_PORTS) {
  foreach port [get_ports $pattern] {
    lappend neighbour_ports [get_full_name $port]
  }
}
set budgets {}
set timed_on {}

proc neighbour_delay {command args} {
  global neighbour_ports budgets timed_on
  set ours {}
  set others {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $neighbour_ports} {
      lappend ours $port
    } else {
      lappend others $port
    }
  }
  if {[llength $others]} {
    ::port_timing::$command {*}[lrange $args 0 end-1] $others
  }
  if {![llength $ours]} {
    return
  }

  set value [lindex $args end-1]
  set words [lrange $args 0 end-2]
  set clock ""
  set limits {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -reference_pin { incr index }
      -max - -min { lappend limits $word }
      -add_delay {}
      default { error "$command $word on [get_full_name [lindex $ours 0]] is not expected on a neighbour's port" }
    }
  }
  if {$clock ni {clk axil_clk}} {
    error "$command times [get_full_name [lindex $ours 0]] on '$clock', neither clk nor axil_clk"
  }
  set outside ${clock}_neighbour
  if {![llength [get_clocks -quiet $outside]]} {
    set own [get_clocks $clock]
    create_clock -name $outside -period [get_property $own period] \
      -waveform [lmap edge [$own waveform] {format %.6f [sta::time_sta_ui $edge]}]
  }
  foreach port $ours {
    set name [get_full_name $port]
    foreach limit [expr {[llength $limits] ? $limits : {-max -min}}] {
      dict set budgets $name [string range $limit 1 end] $value
    }
    if {[dict exists $timed_on $name] && [dict get $timed_on $name] ne $clock} {
      error "$name has delays on both [dict get $timed_on $name] and $clock"
    }
    dict set timed_on $name $clock
  }
  ::port_timing::$command -clock $outside {*}$limits -add_delay $value $ours
}

namespace eval port_timing {}
foreach command {set_input_delay set_output_delay} {
  rename $command ::port_timing::$command
  proc $command {args} "neighbour_delay $command {*}\$args"
}

# A set_load after the SPEF is timed wrongly, so the SPEF is read again after the constraints.
set spef [need $env(PORT_SPEF)]
read_spef $spef
set ::clock_tree_built 1
read_sdc [need $env(PORT_SDC)]
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename ::port_timing::$command $command
}
set_propagated_clock [get_clocks {clk axil_clk}]
read_spef $spef

foreach name $neighbour_ports {
  foreach limit {max min} {
    if {![dict exists $budgets $name $limit]} {
      error "the constraints give $name no -$limit budget"
    }
  }
  puts "PORT budget $name [dict get $timed_on $name] [dict get $budgets $name max] [dict get $budgets $name min]"
}

# A driver that loads nothing has no wire to extract. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}
set loaded 0
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  # A spare cell's open output has no net at all, which the timer names NULL.
  if {$net eq "NULL"} {
    set net {}
  }
  set loads [expr {[llength $pin] ? 0 : 1}]
  if {[llength $net]} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]
  }
  if {$loads} {
    incr loaded
    puts "PORT unannotated $name"
  }
}
if {$listed != $unannotated + $partial} {
  error "report_parasitic_annotation listed $listed drivers for a count of [expr {$unannotated + $partial}]"
}
puts "PORT annotation $loaded [expr {$listed - $loaded}]"

# NEIGHBOUR ARRIVAL
# The neighbours' figure lies midway between early and late, like the block's own insertion, so
# it takes the constraints' derates: late for a launch, early for a capture at setup, and the
# other way round at hold. Sign-off's reference register takes the data path's side instead,
# which at an output is the lenient one. A neighbour takes the uncertainty of the clock it mirrors.
# Derates and uncertainty are read back from the session.
set written $reports/constraints.$role.sdc
write_sdc -digits 4 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
set uncertainty {}
set derate {}
foreach line $lines {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (clk|axil_clk)$} $line -> kind value clock]} {
    dict set uncertainty $clock $kind $value
  } elseif {[regexp {^set_timing_derate} $line]} {
    # The neighbour's clock tree is cells and wires alike, so it takes one figure a side.
    if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> kind value]} {
      error "derates that differ by kind of delay can't be applied to the neighbour's arrival: $line"
    }
    dict set derate $kind $value
  }
}
foreach kind {early late} {
  if {![dict exists $derate $kind]} {
    error "the constraints set no $kind derate"
  }
}
foreach clock {clk axil_clk} {
  set neighbour [get_clocks -quiet ${clock}_neighbour]
  if {![llength $neighbour]} {
    error "no neighbour's port on $clock has a delay in the constraints"
  }
  foreach kind {setup hold} {
    if {![dict exists $uncertainty $clock $kind]} {
      error "the constraints set no $kind uncertainty on $clock"
    }
    set_clock_uncertainty -$kind [dict get $uncertainty $clock $kind] $neighbour
  }
  set_clock_latency -source -early [expr {$neighbour_arrival * [dict get $derate early]}] $neighbour
  set_clock_latency -source -late [expr {$neighbour_arrival * [dict get $derate late]}] $neighbour
  puts "PORT neighbour ${clock}_neighbour $neighbour_arrival [dict get $derate early] [dict get $derate late]"
}

# PORTS
# The worst path from each input and to each output. An output that a tie cell drives has none.
set tied {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_tie*" *] {
  foreach pin [get_pins -of_objects $cell] {
    foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      lappend tied [get_full_name $port]
    }
  }
}
set clock_ports [get_ports {clk axil_clk}]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$port in $clock_ports} {
    puts "PORT port $name clock"
    continue
  }
  set direction [get_property $port direction]
  set reference [expr {$name in $neighbour_ports ? "neighbour" : "own"}]
  set paths [list [expr {$direction eq "input" ? "-from" : "-to"}] $port]
  set ends [find_timing_paths -path_delay $side {*}$paths -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "PORT port $name $direction $reference $check [expr {$name in $tied ? "tied" : "none"}]"
    continue
  }
  set worst [lindex $ends 0]
  puts "PORT port $name $direction $reference $check [format %.4f [get_property $worst slack]]\
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  report_checks -path_delay $side {*}$paths -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    >> $reports/paths.$check.txt

  # Every failing endpoint of the port
  foreach end [find_timing_paths -path_delay $side {*}$paths -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 0] {
    puts "PORT fail $name $check [format %.4f [get_property $end slack]]\
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}
puts "PORT done"
