# SYNTHESIS
PLAN_CELLS := 17000
SRAMS := RM_IHPSG13_2P_256x16_c2_bm_bist
BLOCKS :=
SYNTH_BLACKBOXES :=
SYNTH_ARGS := -booth -noabc
SYNTH_KEEP_COST := 1000
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
ABC_PERIOD_PS := 7500
ABC_LOAD := 6.0

# FLOORPLAN
UTILIZATION := 0.52
GROWTH := 0.18
CORE_MARGIN := 4.8 3.78
MACRO_HALO := 4.8 7.56
PIN_PITCH_TRACKS := 3

# PLACEMENT
PLACE_DENSITY := 0.60
GPL_TIMING_DRIVEN := 1
# A register named lK_ holds the inputs of stage K, so stage K ends at the registers of stage
# K+1 and L4 at the register file's own entries, the exchange outputs and the result.
LOOP_STAGES := L1 {(^|[/.])l2_} L2 {(^|[/.])l3_} L3 {(^|[/.])l4_} \
               L4 {^regfile/.*[.]own[.]|exchange[.](east|west)_out_|result[.]result_}
MAX_ROUTING_LAYER := Metal4
