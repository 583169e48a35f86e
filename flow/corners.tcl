source flow/common.tcl

set ::clock_tree_built 1
load_design 8_final.odb

# PARASITICS BY CORNER
# The kit's extraction rules are nominal. The slow corner takes their capacitance times 1.12
# and the fast corner times 0.88, as sign-off does, so that the ECO repairs what sign-off sees.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/8_final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/8_final_fast.spef
