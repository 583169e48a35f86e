source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
set corner_name [dict get {slow SLOW typ TYP fast FAST} $corner]
read_db $build/$::env(VIEW_SOURCE)

# SCAN CHAINS
# The top shares its own flops out over the tile's chains by their lengths. Each chain is
# counted from its scan input port to its scan output port, from one flop's output to the next
# flop's scan input through port, repair and hold buffers.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $loads
}

if {$::env(VIEW_STEP) eq "chains"} {
  set block [ord::get_db_block]
  set flops 0
  set stitched 0
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
      incr flops
      incr stitched [expr {[$scan_input getNet] ne "NULL"}]
    }
  }
  set report [open $build/views/${design}_scan_chains.txt w]
  if {!$stitched} {
    puts $report "# Views of the unstitched $design ($::env(VIEW_SOURCE)): no chain lengths."
    close $report
    exit
  }

  set counted 0
  set scan_inputs [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]
  foreach scan_in [lsort -dictionary $scan_inputs] {
    set length 0
    set loads [scan_loads [[$block findBTerm $scan_in] getNet]]
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length < $flops} {
      incr length
      set loads [scan_loads [[[lindex $loads 0 1] findITerm Q] getNet]]
    }
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} {
      utl::error FLW 90 "the chain from $scan_in breaks after $length flops"
    }
    set scan_out [[lindex $loads 0 1] getName]
    puts $report "$scan_in $scan_out $length"
    utl::info FLW 91 "$scan_in to $scan_out: $length flops"
    incr counted $length
  }
  close $report
  if {$counted != $flops} {
    utl::error FLW 92 "the chains hold $counted of $flops scan flops"
  }
  exit
}

foreach lib [concat $::env(STD_LIB_$corner_name) $::env(MACRO_LIBS_$corner_name)] {
  read_liberty $lib
}

# A routed tile is timed on its extracted parasitics with its built tree, and these are read
# ahead of the constraints, whose port budgets count from the tree's mean arrival. A placed
# tile is timed on estimates with an ideal clock.
set ::clock_tree_built [expr {$::env(VIEW_SPEF) ne ""}]
if {$::clock_tree_built} {
  read_spef $::env(VIEW_SPEF)
}
if {$::env(VIEW_STEP) ne "slews"} {
  set ::timing_view 1
}
read_constraints $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# TREE LATENCY
# The top's tree balances a tile on the mean latency of its registers, which the view's clock
# tree path arcs don't give: they hold the earliest and latest register, whose midpoint was
# 1.455 ns at slow while flat timing found the registers a mean of 1.421 ns behind the pin. The
# top balances on its wires without fill, so the tile's latency is measured without fill too,
# with the clock slew that the top delivers. The mean is taken as the port budgets take it,
# midway between early and late, SRAMs left out; an ideal clock gives 0.
if {$::env(VIEW_STEP) eq "latency"} {
  set_input_transition [dict get $::env(VIEW_CLOCK_SLEW) $corner] [get_ports clk]
  set latency [open $build/views/${design}_clock_latency_$corner.txt w]
  puts $latency [format %.4f [mean_clock_arrival clk]]
  close $latency
  exit
}

# INPUT SLEWS
# Without its driver a data input would reach the first gate with no slew. The driver's slew at
# each input is measured in a session of its own, since a driving cell can't be taken back, and
# set on the inputs of the view's session.
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
set slews $build/views/input_slews_$corner.txt
if {$::env(VIEW_STEP) eq "slews"} {
  set report [open $slews w]
  foreach port $inputs {
    set values [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {get_property $port $property}]
    puts $report "[get_full_name $port] $values"
  }
  close $report
  exit
}
set stream [open $slews]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line name min_rise max_rise min_fall max_fall
  set port [get_ports $name]
  set_input_transition -rise -min $min_rise $port
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -min $min_fall $port
  set_input_transition -fall -max $max_fall $port
}
close $stream

# CLOCK SLEW
# The view's clock tree latency is one value, whatever slew the clock pin gets, so the tree is
# timed with the slew that the top delivers. At zero slew the slow view came 0.026 ns short of
# flat timing inside the tiles.
set_input_transition [dict get $::env(VIEW_CLOCK_SLEW) $corner] [get_ports clk]

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
