# One corner a session: with several loaded, every view takes the slow corner's delays.
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# DESIGN
# Flat, from both levels' final netlists and their SPEF joined at the tiles' pins, so that paths
# into the tiles are timed on the tiles' own wires. Written from the routed top with the tiles'
# views instead, the scan ports' arcs came up to 0.19 ns off flat timing: those views count the
# tile's port drivers and loads into their arcs, hold scalar checks and lump each pin's wire.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$kit_corner.lib
set srams {}
foreach level {alcor_tile alcor_suf} {
  set stream [open $out/verilog/$level.v]
  foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]] {
    if {$name ni $srams} {
      lappend srams $name
      read_liberty $::env(SRAM_DIR)/lib/${name}_$sram_corner.lib
    }
  }
  close $stream
}
read_verilog $out/verilog/alcor_tile.v
read_verilog $out/verilog/alcor_suf.v
link_design -no_black_boxes alcor_suf
read_spef $out/work/joined_$corner.spef

# CONSTRAINTS
# The integration constraints give the clock ports no driving cell, and a timing view no
# drivers or loads at all, which write_timing_model would count into the arcs. The arcs do not
# depend on the port budgets, so the clock arrival that the budgets count from is measured after
# reading them, and the neighbours' arrival is not needed here.
foreach side {slow fast} {
  foreach clock {clk axil_clk} {
    set ${clock}_arrival_$side 0.0
  }
  set neighbour_$side 0.0
}
set step $::env(HANDOFF_STEP)
if {$step eq "views"} {
  set ::timing_view 1
}
read_sdc constraints/alcor_suf.integration.func.sdc
set_propagated_clock [all_clocks]
# A set_load after the SPEF is timed wrongly, so the SPEF is read again after the constraints.
read_spef $out/work/joined_$corner.spef

# The resets' bounds ignore the clock latency, which a view cannot hold: its arcs count from the
# clock port. The view gets their plain recovery arcs against their own clock instead, and no
# arc from the compute reset to the fabric side, whose synchronizer takes it asynchronously.
unset_path_exceptions -setup -from [get_ports {rst_n axil_rst_n}]
set_false_path -from [get_ports rst_n] -to [get_clocks axil_clk]
set_false_path -from [get_ports axil_rst_n] -to [get_clocks clk]

# INPUT SLEWS
# Without its driver a data input would reach the first gate with no slew, and its arcs came up
# to 56 ps short of flat timing. The driver's slew at each input is measured in a session of its
# own, since a driving cell can't be taken back, and set on the inputs of the view's session.
set clock_ports [get_ports {clk axil_clk}]
set inputs [lmap port [all_inputs] {expr {$port in $clock_ports ? [continue] : $port}}]
if {$step eq "slews"} {
  set report [open $out/reports/input_slews_$corner.txt w]
  foreach port $inputs {
    set slews [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {get_property $port $property}]
    puts $report "[get_full_name $port] $slews"
  }
  close $report
  exit
}
set stream [open $out/reports/input_slews_$corner.txt]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line name min_rise max_rise min_fall max_fall
  set port [get_ports $name]
  set_input_transition -rise -min $min_rise $port
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -min $min_fall $port
  set_input_transition -fall -max $max_fall $port
}
close $stream

# CLOCK ARRIVAL
# The mean over the top's own registers, midway between early and late, as the sign-off
# constraints take it with the tiles as blocks.
set tiles [lmap cell [get_cells -filter "ref_name == alcor_tile" *] {get_full_name $cell}]
set report [open $out/reports/arrival_$corner.txt w]
foreach clock {clk axil_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner in $tiles || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  puts $report [format "%s %.4f %d" $clock [expr {$total / $count}] $count]
}
close $report

# TIMING MODEL
# write_timing_model leaves the derates out, so the view is nominal at its corner.
write_timing_model -library_name alcor_suf_$corner -cell_name alcor_suf $out/lib/alcor_suf_$corner.lib
