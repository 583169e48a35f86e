source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
set corner_name [dict get {slow SLOW typ TYP fast FAST} $corner]
read_db $build/$::env(VIEW_SOURCE)
foreach lib [concat $::env(STD_LIB_$corner_name) $::env(MACRO_LIBS_$corner_name)] {
  read_liberty $lib
}
set ::timing_view 1
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
