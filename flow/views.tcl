source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
set corner_name [dict get {slow SLOW typ TYP fast FAST} $corner]
read_db $build/$::env(VIEW_SOURCE)
foreach lib [concat $::env(STD_LIB_$corner_name) $::env(MACRO_LIBS_$corner_name)] {
  read_liberty $lib
}

# A routed tile is timed on its extracted parasitics with its built tree, and these are read
# ahead of the constraints, whose port budgets count from the tree's mean arrival. A placed
# tile is timed on estimates with an ideal clock.
set spef $build/[file rootname $::env(VIEW_SOURCE)]_$corner.spef
set ::clock_tree_built [file exists $spef]
if {$::clock_tree_built} {
  read_spef $spef
}
set ::timing_view 1
read_constraints $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
