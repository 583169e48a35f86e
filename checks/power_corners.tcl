# SESSION
set top $env(POWER_TOP)
set work $env(POWER_WORK)
array set block_level $env(POWER_BLOCKS)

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
foreach path $env(POWER_BLOCK_NETLISTS) {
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
read_sdc [need constraints/$top.func.sdc]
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

# ACTIVITY
# Densities are in transitions per second, so each clock port's must be two edges a period.
set stream [open [need $env(POWER_ACTIVITY)]]
while {[gets $stream line] >= 0} {
  lassign [split $line " "] name density duty
  set activity($name) [list $density $duty]
}
close $stream

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set density [expr {[info exists activity($name)] ? [lindex $activity($name) 0] : "none"}]
    puts "POWER clock [get_name $clock] [get_property $clock period] $density"
  }
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
  }
}

# POWER BY LEVEL
# A net's switching power counts for the instance that drives it.
proc group_of {instance cell} {
  global block_level
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return sram
  }
  set first [lindex [split $instance /] 0]
  if {[info exists block_level($first)]} {
    return $first
  }
  return top
}

set scene [sta::cmd_scene]
set groups {}
set pins 0
array set origins {}
set uncovered [open $work/uncovered.txt w]
foreach cell [sta::network_leaf_instances] {
  set instance [get_full_name $cell]
  if {[$cell liberty_cell] eq "NULL"} {
    error "$instance has no Liberty cell"
  }
  set group [group_of $instance $cell]
  set figures [sta::instance_power $cell $scene]
  if {![dict exists $groups $group]} {
    dict set groups $group {0.0 0.0 0.0}
  }
  set sums {}
  foreach sum [dict get $groups $group] figure [lrange $figures 0 2] {
    lappend sums [expr {$sum + $figure}]
  }
  dict set groups $group $sums

  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set used [get_property $pin activity]
    set origin [lindex $used 2]

    # OpenSTA's activity search starts at no clock port, and the pins of a clock tree that it
    # does not reach take the clock's full rate. That counts as the workload's activity only
    # where the workload's density at the pin agrees with it.
    if {$origin eq "clock"} {
      set name [string map {\\ {} / .} [get_full_name $pin]]
      if {![info exists activity($name)]
          || abs([lindex $used 0] - [lindex $activity($name) 0]) > 0.01 * [lindex $used 0]} {
        set origin clock_differs
      }
    }
    incr origins($origin)
    if {$origin ni {user constant clock}} {
      puts $uncovered "[get_full_name $pin] $used"
    }
  }
}
close $uncovered

dict for {group sums} $groups {
  puts "POWER group $group [join $sums { }]"
}
puts "POWER design [join [lrange [sta::design_power $scene] 0 3] { }]"
foreach origin [lsort [array names origins]] {
  puts "POWER origin $origin $origins($origin)"
}
puts "POWER pins $pins"
puts "POWER done"
