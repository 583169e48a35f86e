# SESSION
set top $env(POWER_TOP)
set work $env(POWER_WORK)
array set block_level [expr {[info exists env(POWER_BLOCKS)] ? $env(POWER_BLOCKS) : {}}]

proc need {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# Warnings go to the log, and the driver fails on any that it does not know.
set sta_continue_on_error 0

# LIBRARIES
read_liberty [need $env(POWER_CELL_LIBERTY)]
foreach path $env(POWER_MACRO_LIBERTY) {
  read_liberty [need $path]
}

# NETLISTS
foreach path [expr {[info exists env(POWER_BLOCK_NETLISTS)] ? $env(POWER_BLOCK_NETLISTS) : {}}] {
  read_verilog [need $path]
}
read_verilog [need $env(POWER_TOP_NETLIST)]
link_design -no_black_boxes $top
if {![sta::network_is_linked]} {
  error "$top did not link"
}
foreach instance [array names block_level] {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $block_level($instance)} {
    error "$top holds no instance $instance of $block_level($instance)"
  }
}

# PARASITICS AND CONSTRAINTS
# A set_load after the SPEF is timed wrongly, so the SPEF is read again after the SDC.
read_spef [need $env(POWER_SPEF)]
set ::clock_tree_built 1
read_sdc [need $env(POWER_SDC)]
# An ideal clock has no slew, which would leave out most of the clock pins' internal power.
set_propagated_clock [all_clocks]
read_spef $env(POWER_SPEF)

# A driver that loads nothing has no wire to extract. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}
set loaded 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # A port that drives is an input, which always has a load.
  set pin [get_pins -quiet $name]
  set loads [expr {[llength $pin] ? 0 : 1}]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  # A spare cell's open output has no net at all, which the timer names NULL.
  if {$net eq "NULL"} {
    set net {}
  }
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
    puts "POWER unannotated $name"
  } else {
    incr unloaded
  }
}
if {$loaded + $unloaded != $unannotated + $partial} {
  error "report_parasitic_annotation listed [expr {$loaded + $unloaded}] drivers for a count of [expr {$unannotated + $partial}]"
}
puts "POWER annotation $loaded $unloaded"

# PINS AND CELLS
# Names are compared with escapes dropped and every divider a dot, as the activity tables write them.
proc plain {name} {
  return [string map {\\ {} / .} $name]
}

set pins {}
set pin_names {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  lappend pins $pin
  lappend pin_names [plain [get_full_name $pin]]
}
if {[llength [lsort -unique $pin_names]] != [llength $pin_names]} {
  error "pin names are not unique once escapes and dividers are dropped"
}
set ports [all_inputs]
set port_names [lmap port $ports {get_full_name $port}]
puts "POWER pins [llength $pins] [llength $ports]"

# A cell belongs to the clock network when every output carries a clock.
set cells [open $work/cells.txt w]
foreach cell [sta::network_leaf_instances] {
  if {[$cell liberty_cell] eq "NULL"} {
    error "[get_full_name $cell] has no Liberty cell"
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
  }
  puts $cells "[get_full_name $cell] [get_property $cell ref_name] $clock"
}
close $cells

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts "POWER clock [get_name $clock] [get_full_name $source] [get_property $clock period]"
  }
}

# ACTIVITY WINDOWS
# Each table gives every pin and input port its density in transitions per second and its duty.
# A pin that a table leaves out is unset, so that no window keeps another's figure.
proc apply_activity {path} {
  global pins pin_names ports port_names
  array unset ::activity
  set stream [open [need $path]]
  while {[gets $stream line] >= 0} {
    lassign $line name density duty
    set ::activity($name) [list $density $duty]
  }
  close $stream
  set found 0
  set missing {}
  foreach port $ports name $port_names {
    if {[info exists ::activity($name)]} {
      sta::set_power_input_port_activity $port {*}$::activity($name)
    } else {
      lappend missing $name
    }
  }
  foreach pin $pins name $pin_names {
    if {[info exists ::activity($name)]} {
      sta::set_power_pin_activity $pin {*}$::activity($name)
      incr found
    } else {
      sta::unset_power_pin_activity $pin
      lappend missing $name
    }
  }
  return [list $found $missing]
}

set scene [sta::cmd_scene]
set stream [open [need $env(POWER_WINDOWS)]]
set windows [split [string trim [read $stream]] \n]
close $stream
foreach line $windows {
  lassign $line name kind path
  lassign [apply_activity $path] found missing
  puts "POWER covered $name $found [llength $missing]"
  foreach pin [lrange $missing 0 4] {
    puts "POWER missing $name $pin"
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set source_name [get_full_name $source]
      if {[info exists ::activity($source_name)]} {
        puts "POWER clock_density $name $source_name [lindex $::activity($source_name) 0]"
      }
    }
  }

  # Per-cell figures for the tables, the design's sum alone for the peak windows.
  if {$kind eq "cells"} {
    set table [open $work/$name.power w]
    foreach cell [sta::network_leaf_instances] {
      puts $table "[get_full_name $cell] [join [lrange [sta::instance_power $cell $scene] 0 2] { }]"
    }
    close $table
  }
  puts "POWER window $name [join [lrange [sta::design_power $scene] 0 3] { }]"

  # A block read as its timing view counts in its own session, so the top's driver subtracts it.
  if {[info exists env(POWER_VIEW_BLOCKS)] && $env(POWER_VIEW_BLOCKS) ne ""} {
    set block_sums {0.0 0.0 0.0}
    foreach instance $env(POWER_VIEW_BLOCKS) {
      set figures [sta::instance_power [get_cells $instance] $scene]
      set block_sums [lmap sum $block_sums figure [lrange $figures 0 2] {expr {$sum + $figure}}]
    }
    puts "POWER blocks $name [join $block_sums { }]"
  }
}
puts "POWER done"
