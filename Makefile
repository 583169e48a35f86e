SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVEL ?= alcor_tile
# Placement and repair repeat exactly only at a fixed thread count: the recorded figures come
# from runs at 8.
THREADS := 8
LEVELS := alcor_tile alcor_suf

export DESIGN := $(LEVEL)
export BUILD := build/$(LEVEL)
export THREADS
B := $(BUILD)

# KIT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STD_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STD_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STD_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

include flow/outline.mk
include flow/$(LEVEL).mk
export SRAMS BLOCKS

# MACROS
# SRAMs come from the kit; a hardened level's views come from its own build.
export MACRO_LEFS := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef)
export MACRO_LIBS_SLOW := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_LIBS_TYP := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export MACRO_LIBS_FAST := $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export BLOCK_LIBS_SLOW := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_slow.lib)
export BLOCK_LIBS_TYP := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_typ.lib)
export BLOCK_LIBS_FAST := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_fast.lib)
export BLOCK_LATENCIES_SLOW := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_clock_latency_slow.txt)
export BLOCK_ANTENNA_PINS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_antenna_pins.txt)
export BLOCK_SCAN_CHAINS := $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_scan_chains.txt)
BLOCK_VIEWS := $(MACRO_LEFS) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_TYP) $(BLOCK_LIBS_FAST) $(BLOCK_LATENCIES_SLOW)

# CONSTRAINTS
export SDC_FUNC := constraints/$(LEVEL).func.sdc
export SDC_SHIFT := constraints/$(LEVEL).shift.sdc

# Clock arrival at the registers outside the ports, in ns, midway between early and late, for the
# port check and the integration constraints. The specification plans the link and readout blocks
# on the clk root and the register bus master on the fabric's root at 4.6 ns at slow. At fast they
# take the clock at the share of that which this block's own tree gives: its registers' mean
# arrival is 1.780 ns at fast against 4.276 ns at slow in release 1.2.2, so 4.6 x 1.780 / 4.276
# = 1.91 ns.
NEIGHBOUR_ARRIVAL := slow=4.6 fast=1.91

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)
STAMP := python3 flow/stamp.py
VARS = $(foreach v,$(1),--var "$(v)=$($(v))")
COMMON := flow/common.tcl flow/tracks.tcl flow/spare_check.tcl $(SDC_FUNC)

.PHONY: all synth floorplan pdn place views scan cts global_route route final eco gds fill image check early clean FORCE \
        signoff_tile_run signoff_top_flow $(addprefix signoff_check_,$(SIGNOFF_CHECKS)) \
        scan_shift reset_x flat_timing port_timing ir_total power_corners power_points power_points_cts strict_antenna density fill_timing decap_capacitance selftest signoff \
        unit_tests reset_access_test tile_wake_test mutant_equivalence \
        handoff handoff_check
FORCE:

all:
	$(MAKE) LEVEL=alcor_tile views
	$(MAKE) LEVEL=alcor_suf place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place: $(B)/4_place.odb
views: $(B)/views/$(LEVEL).lef
scan: $(B)/5_scan.odb
cts: $(B)/6_cts.odb
global_route: $(B)/7_global_route.odb
route: $(B)/7_route.odb
final: $(B)/8_final.odb

# SYNTHESIS
# A black box's body is still parsed, so the SRAMs inside it are read as kit cells too.
export SYNTH_LIBS := $(MACRO_LIBS_SLOW) $(foreach m,$(BLOCK_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_SETTINGS := RTL_FILES SYNTH_LIBS SYNTH_BLACKBOXES SYNTH_ARGS SYNTH_KEEP_COST ABC_SCRIPT ABC_PERIOD_PS ABC_LOAD \
                  STD_LIB_SLOW MACRO_LIBS_SLOW DONT_USE_CELLS PLAN_CELLS
export SYNTH_BLACKBOXES SYNTH_ARGS SYNTH_KEEP_COST ABC_SCRIPT ABC_PERIOD_PS ABC_LOAD PLAN_CELLS

$(B)/.stamp/1_synth: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/synth_report.py $(RTL_FILES) $(call VARS,$(SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/.stamp/1_synth
	mkdir -p $(B)/logs $(B)/reports
	TMPDIR=/tmp yosys -q -c flow/synth.tcl -l $(B)/logs/1_synth.log
	python3 flow/synth_report.py $(B)/reports/synth_stat.json $(LEVEL) $(PLAN_CELLS) | tee $(B)/reports/cells.txt

# FLOORPLAN
FLOORPLAN_SETTINGS := MACRO_LEFS DONT_USE_CELLS UTILIZATION GROWTH ASPECT_RATIO TILES CHANNEL TOP_MARGIN \
                      TOP_CORE_NEED CORE_MARGIN MACRO_HALO PIN_PITCH_TRACKS
export UTILIZATION GROWTH ASPECT_RATIO TILES CHANNEL TOP_MARGIN TOP_CORE_NEED CORE_MARGIN MACRO_HALO \
       PIN_PITCH_TRACKS

$(B)/.stamp/2_floorplan: $(B)/1_synth.v $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ flow/floorplan.py flow/tracks.tcl $(B)/1_synth.v $(BLOCK_VIEWS) $(call VARS,$(FLOORPLAN_SETTINGS))

$(B)/2_floorplan.odb: $(B)/.stamp/2_floorplan
	$(OPENROAD_PYTHON) flow/floorplan.py 2>&1 | tee $(B)/logs/2_floorplan.log

# POWER GRID
$(B)/.stamp/3_pdn: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl flow/pdn_$(LEVEL).tcl $(COMMON) $(B)/2_floorplan.odb $(BLOCK_VIEWS)

$(B)/3_pdn.odb: $(B)/.stamp/3_pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/logs/3_pdn.log

# PLACEMENT
PLACE_SETTINGS := PLACE_DENSITY GPL_TIMING_DRIVEN LOOP_STAGES MAX_ROUTING_LAYER \
                  SPARE_PITCH SPARE_REACH SPARE_CELLS SPARE_TIE_HIGH SPARE_CLOCK SPARE_CLOCK_GATE TIE_LOADS
export PLACE_DENSITY GPL_TIMING_DRIVEN LOOP_STAGES MAX_ROUTING_LAYER \
       SPARE_PITCH SPARE_REACH SPARE_CELLS SPARE_TIE_HIGH SPARE_CLOCK SPARE_CLOCK_GATE

$(B)/.stamp/4_place: $(B)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/spares.tcl flow/image.py $(COMMON) $(B)/3_pdn.odb $(BLOCK_VIEWS) $(call VARS,$(PLACE_SETTINGS))

$(B)/4_place.odb: $(B)/.stamp/4_place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/logs/4_place.log
	klayout -zz -r flow/image.py -rd layout_def=$(B)/4_place.def -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd image=$(B)/$(LEVEL).png > $(B)/logs/4_place_image.log 2>&1

# SCAN
# The tiles' chain lengths come with their views, since the top's own flops are shared out over them.
SCAN_SETTINGS := SCAN_BAND_ROWS SCAN_CLOCKS SCAN_BALANCE TIE_REACH TIE_LOADS
export SCAN_BAND_ROWS SCAN_CLOCKS SCAN_BALANCE TIE_REACH TIE_LOADS

$(B)/.stamp/5_scan: $(B)/4_place.odb $(BLOCK_SCAN_CHAINS) FORCE
	@$(STAMP) $@ flow/scan.tcl $(COMMON) $(B)/4_place.odb $(BLOCK_SCAN_CHAINS) $(call VARS,$(SCAN_SETTINGS))

$(B)/5_scan.odb: $(B)/.stamp/5_scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/logs/5_scan.log

# CLOCK TREE
CTS_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                CTS_BUFFER_DISTANCE ELECTRICAL_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN SRAM_BUFFER SRAM_BUFFER_DISTANCE \
                CLOCK_PORTS CLOCK_TARGET CLOCK_DELAY_BUFFER CLOCK_BRANCH_SPACING \
                CLOCK_SETTLE CLOCK_BRANCH_BUFFER CLOCK_REGISTER_SPREAD CLOCK_PORT_REGISTER_SPREAD CLOCK_REGISTER_TARGETS CLOCK_TRIM_BUFFERS CLOCK_PORT_REGISTER_FLOOR SPARE_CLOCK SPARE_GATE_DELAY SPARE_GATE_REACH SPARE_GATE_PADS
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE \
       ELECTRICAL_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN SRAM_BUFFER SRAM_BUFFER_DISTANCE \
       CLOCK_PORTS CLOCK_TARGET CLOCK_DELAY_BUFFER CLOCK_BRANCH_SPACING CLOCK_SETTLE \
       CLOCK_BRANCH_BUFFER CLOCK_REGISTER_SPREAD CLOCK_PORT_REGISTER_SPREAD CLOCK_REGISTER_TARGETS CLOCK_TRIM_BUFFERS CLOCK_PORT_REGISTER_FLOOR SPARE_GATE_DELAY SPARE_GATE_REACH SPARE_GATE_PADS

$(B)/.stamp/6_cts: $(B)/5_scan.odb FORCE
	@$(STAMP) $@ flow/cts.tcl flow/clock_balance.tcl flow/port_diodes.tcl $(COMMON) $(B)/5_scan.odb $(BLOCK_LIBS_SLOW) $(BLOCK_LATENCIES_SLOW) \
	  $(call VARS,$(CTS_SETTINGS))

$(B)/6_cts.odb: $(B)/.stamp/6_cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/6_cts.log

# ROUTING
# Global routing is judged on its own before the long detailed routing starts.
ROUTE_SETTINGS := GRT_LAYER_ADJUSTMENTS ANTENNA_MARGIN FILL_CELLS DRT_END_ITERATION
export GRT_LAYER_ADJUSTMENTS ANTENNA_MARGIN FILL_CELLS DRT_END_ITERATION GRT_HOLD_MARGIN

$(B)/.stamp/7_global_route: $(B)/6_cts.odb $(BLOCK_ANTENNA_PINS) FORCE
	@$(STAMP) $@ flow/global_route.tcl flow/block_antennas.tcl $(COMMON) $(B)/6_cts.odb $(BLOCK_ANTENNA_PINS) \
	  $(call VARS,$(ROUTE_SETTINGS)) $(call VARS,GRT_HOLD_MARGIN)

$(B)/7_global_route.odb: $(B)/.stamp/7_global_route
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(B)/logs/7_global_route.log

$(B)/.stamp/7_route: $(B)/7_global_route.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/antennas.tcl $(COMMON) $(B)/7_global_route.odb $(call VARS,$(ROUTE_SETTINGS))

$(B)/7_route.odb: $(B)/.stamp/7_route
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/7_route.log

# FINAL DATABASE AND GDS
export CLOCK_SINK_WINDOW
$(B)/.stamp/8_final: $(B)/7_route.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(COMMON) $(B)/7_route.odb $(call VARS,FILL_CELLS CLOCK_SINK_WINDOW)

$(B)/8_final.odb: $(B)/.stamp/8_final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(B)/logs/8_final.log

$(B)/8_final.def $(B)/8_final.v $(B)/8_final_slow.spef $(B)/8_final_typ.spef $(B)/8_final_fast.spef: $(B)/8_final.odb

# ECO
# A level whose routed database keeps misses gets a scripted ECO on it (ECO_HOLD_MARGIN in the
# level's settings), and the ECO's database, netlist and GDS stand in for the final ones.
ECO_SETTINGS := ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_CLOCK_TARGET ECO_TILE_TARGET ECO_REGISTER_WINDOW ECO_TRIM_BUFFERS ECO_LEAF_ROUNDS ECO_LEAF_DEPTH ECO_NEIGHBOUR_OUTPUTS ECO_NEIGHBOUR_HOLD_UNCERTAINTY ECO_NEIGHBOUR_INPUTS NEIGHBOUR_ARRIVAL ECO_LOAD_SHARE ECO_LOAD_BUFFER CLOCK_PORTS ANTENNA_MARGIN FILL_CELLS DRT_END_ITERATION
export ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_CLOCK_TARGET ECO_TILE_TARGET ECO_REGISTER_WINDOW ECO_TRIM_BUFFERS ECO_LEAF_ROUNDS ECO_LEAF_DEPTH ECO_NEIGHBOUR_OUTPUTS ECO_NEIGHBOUR_HOLD_UNCERTAINTY ECO_NEIGHBOUR_INPUTS NEIGHBOUR_ARRIVAL ECO_LOAD_SHARE ECO_LOAD_BUFFER ANTENNA_MARGIN
FINAL := $(if $(ECO_HOLD_MARGIN),9_eco,8_final)

$(B)/.stamp/9_eco: $(B)/8_final.odb $(B)/8_final_slow.spef $(B)/8_final_fast.spef $(B)/8_fill_slow.spef $(BLOCK_LATENCIES_SLOW) FORCE
	@$(STAMP) $@ flow/eco.tcl flow/clock_balance.tcl flow/antennas.tcl $(COMMON) $(B)/8_final.odb $(B)/8_final_slow.spef $(B)/8_final_fast.spef $(B)/8_fill_slow.spef \
	  $(BLOCK_LATENCIES_SLOW) \
	  $(call VARS,$(ECO_SETTINGS))

$(B)/9_eco.odb: $(B)/.stamp/9_eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/9_eco.log

$(B)/9_eco.def $(B)/9_eco.v $(B)/9_eco_slow.spef $(B)/9_eco_typ.spef $(B)/9_eco_fast.spef: $(B)/9_eco.odb

eco: $(B)/9_eco.odb

# KLayout reads the cells' LEFs by paths relative to the DEF, so the technology file is
# written beside it; the platform's map puts pins and their labels on the kit's datatypes.
SRAM_GDS := $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
BLOCK_GDS := $(foreach b,$(BLOCKS),build/$(b)/10_fill.gds)
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(B)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --reference-dir $(B) --map-files $(PLATFORM_DIR)/sg13g2.map

# The database stands first: the DEF has no recipe of its own, so make would not see it renewed.
GDS_STAGES := $(sort $(B)/$(FINAL).gds $(if $(ECO_HOLD_MARGIN),$(B)/8_final.gds))
$(GDS_STAGES): $(B)/%.gds: $(B)/%.odb $(B)/%.def $(B)/klayout.lyt $(BLOCK_GDS)
	klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(B)/$*.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B)/logs/$*_gds.log

gds: $(B)/10_fill.gds

# FILL
# The kit's fill in the level's own cell, from the GDS, and the same shapes tied to VSS in a
# session's copy of the routed database, which gives an upper bound of their parasitics. The
# delivered fill is 10_fill, from the final stage. A level with an ECO also fills its routed
# database first (8_fill), so that the ECO repairs setup on that bound.
FILL_SETTINGS := FILL_LAYERS FILL_DIE_LAYERS FILL_EDGE FILL_METAL_SPACES FILL_CLOCK_SPACE FILL_CLOCK_COVER FILL_TARGET BLOCKS

# $(1) the fill's stem, $(2) the stage that it fills
define fill_rules
$(B)/.stamp/$(1): $(B)/$(2).gds $(B)/$(2).odb FORCE
	@$$(STAMP) $$@ flow/fill.py flow/clock_shapes.py $(B)/$(2).gds $(B)/$(2).odb $$(call VARS,$$(FILL_SETTINGS))

$(B)/$(1).gds: $(B)/.stamp/$(1)
	CLOCK_DB=$(B)/$(2).odb CLOCK_SHAPES=$(B)/$(1)_clock_shapes.txt $$(OPENROAD_PYTHON) flow/clock_shapes.py \
	  2>&1 | tee $(B)/logs/$(1)_clock_shapes.log
	$$(PYTHON_EXE) flow/fill.py $(B)/$(2).gds $$@ --top $$(LEVEL) --layers "$$(FILL_LAYERS)" \
	  --die-layers "$$(FILL_DIE_LAYERS)" --blocks "$$(BLOCKS)" --edge $$(FILL_EDGE) --metal-spaces "$$(FILL_METAL_SPACES)" \
	  --clock-shapes $(B)/$(1)_clock_shapes.txt --clock-space $$(FILL_CLOCK_SPACE) \
	  --clock-cover $$(FILL_CLOCK_COVER) --target $$(FILL_TARGET) --spares $(B)/4_place_spares.txt \
	  --threads $$(THREADS) --report $(B)/reports/$(1).json 2>&1 | tee $(B)/logs/$(1).log

$(B)/.stamp/$(1)_parasitics: $(B)/$(1).gds $(B)/$(2).odb FORCE
	@$$(STAMP) $$@ flow/fill_parasitics.tcl flow/fill_shapes.py $$(COMMON) $(B)/$(1).gds $(B)/$(2).odb

$(B)/$(1)_slow.spef: $(B)/.stamp/$(1)_parasitics
	$$(PYTHON_EXE) flow/fill_shapes.py $(B)/$(1).gds $$(LEVEL) $(B)/$(1)_shapes.txt
	FILL_SOURCE=$(2) FILL_STEM=$(1) FILL_SHAPES=$(B)/$(1)_shapes.txt $$(OPENROAD) flow/fill_parasitics.tcl 2>&1 \
	  | tee $(B)/logs/$(1)_parasitics.log
	rm $(B)/$(1)_shapes.txt

$(B)/$(1)_typ.spef $(B)/$(1)_fast.spef: $(B)/$(1)_slow.spef
endef

$(eval $(call fill_rules,10_fill,$(FINAL)))
ifneq ($(ECO_HOLD_MARGIN),)
$(eval $(call fill_rules,8_fill,8_final))
endif

fill: $(B)/10_fill.gds $(B)/10_fill_slow.spef

# A picture of the filled GDS.
image: $(B)/10_fill.gds
	klayout -zz -r flow/gds_image.py -rd gds=$< -rd image=$(B)/10_fill.png 2>&1 | tee $(B)/logs/10_fill_image.log

# The same with the spare clusters marked, the blocks' own among them.
spare_image: $(B)/10_fill.gds
	klayout -zz -r flow/spare_image.py -rd gds=$< -rd spares=$(B)/4_place_spares.txt \
	  -rd block_spares="$(foreach b,$(BLOCKS),$(b)=build/$(b)/4_place_spares.txt)" -rd image=$(B)/10_fill_spares.png \
	  2>&1 | tee $(B)/logs/10_fill_spare_image.log

# TIMING VIEWS AND ABSTRACT
# One corner a session, so that each view keeps its own clock-to-output. The views come from
# the routed tile with its extracted parasitics; VIEW_SOURCE=4_place.odb gives early views
# from the placed tile. Only the routed tile's abstract gets antenna figures, since the placed
# tile's clock net still reaches the SRAMs' clock pins, which have none.
# Each view takes the end of the fill bracket that is pessimistic for it: the slow and typical
# views the grounded fill's parasitics, for setup, slew and power, the fast view the routed
# wires alone, for hold. The tile's mean tree latency, on which the top's tree balances it, is
# measured at slow without fill.
VIEW_SOURCE ?= 8_final.odb
export VIEW_SOURCE VIEW_CLOCK_SLEW
VIEW_PARASITICS := slow=10_fill_slow typ=10_fill_typ fast=8_final_fast
VIEW_SPEFS := $(if $(filter 8_final.odb,$(VIEW_SOURCE)),$(foreach c,$(VIEW_PARASITICS),$(B)/$(lastword $(subst =, ,$(c))).spef))
LATENCY_SPEF := $(if $(VIEW_SPEFS),$(B)/8_final_slow.spef)
VIEW_INPUTS := $(B)/$(VIEW_SOURCE) $(VIEW_SPEFS) $(LATENCY_SPEF)

$(B)/.stamp/views: $(VIEW_INPUTS) FORCE
	@$(STAMP) $@ flow/views.tcl flow/abstract_antennas.py flow/common.tcl $(SDC_FUNC) $(VIEW_INPUTS) \
	  --var VIEW_SOURCE=$(VIEW_SOURCE) --var "VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW)"

$(B)/views/$(LEVEL).lef: $(B)/.stamp/views
	mkdir -p $(B)/views
	for pair in $(VIEW_PARASITICS); do \
	  corner=$${pair%%=*}; \
	  spef=$(if $(VIEW_SPEFS),$(B)/$${pair#*=}.spef); \
	  for step in slews views; do \
	    CORNER=$$corner VIEW_STEP=$$step VIEW_SPEF=$$spef $(OPENROAD) flow/views.tcl 2>&1 \
	      | tee $(B)/logs/$${step}_$$corner.log; \
	  done; \
	done
	CORNER=slow VIEW_STEP=latency VIEW_SPEF=$(LATENCY_SPEF) $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(B)/logs/latency_slow.log
	CORNER=slow VIEW_STEP=chains VIEW_SPEF= $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/scan_chains.log
	$(if $(filter 8_final.odb,$(VIEW_SOURCE)),ANTENNA_DB=$(B)/$(VIEW_SOURCE) ANTENNA_LEF=$@ \
	  ANTENNA_PINS=$(B)/views/$(LEVEL)_antenna_pins.txt $(OPENROAD_PYTHON) flow/abstract_antennas.py 2>&1 | tee $(B)/logs/views_antennas.log,\
	  printf '# Views of the unrouted $(LEVEL) ($(VIEW_SOURCE)): no wire to read and no pins listed.\n' > $(B)/views/$(LEVEL)_antenna_pins.txt)

# A hardened block's views are made by its own level's run, in its own build folder even when
# this level's BUILD is set on the command line.
ifneq ($(BLOCKS),)
$(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef) : FORCE
	$(MAKE) LEVEL=$(patsubst build/%/views/,%,$(dir $@)) BUILD=$(patsubst %/views/,%,$(dir $@)) views

$(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_TYP) $(BLOCK_LIBS_FAST) $(BLOCK_LATENCIES_SLOW) $(BLOCK_ANTENNA_PINS) $(BLOCK_SCAN_CHAINS) : $(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef)
endif

# CHECKS
CHECK_DB ?= 4_place.odb
check: $(B)/$(CHECK_DB)
	mkdir -p $(B)/reports
	openroad -python -no_splash -exit flow/check_floorplan.py $(B)/$(CHECK_DB) 2>&1 | tee $(B)/reports/check_$(basename $(CHECK_DB)).txt

EARLY_INPUT_alcor_tile := 4_place.odb
EARLY_INPUT_alcor_suf := 4_place.odb
early: $(B)/$(EARLY_INPUT_$(LEVEL))
	signoff run signoff/$(LEVEL).toml --early $(B)/$(EARLY_INPUT_$(LEVEL)) -j $(THREADS)

# OWN CHECKS
# What sign-off leaves to the project: scan shift through every chain, a four-state reset run,
# timing flat across both levels, the port budgets against the neighbours on both clock roots, the
# hierarchy's IR drop and current density, average power flat at typ and slow, and the routed
# utilization, channels and outline. Flat timing and IR read both levels' sign-off outputs, and
# power reads their workload activity.
# The top's GDS also gets the kit's antenna deck with diodes credited only on the layer that
# joins them, because sign-off reads the tiles as abstracts without antenna figures and misses
# the nets that cross a tile's edge.
scan_shift:
	python3 checks/scan_shift.py $(LEVEL) --netlist $(B)/$(FINAL).v --work build/checks/scan_$(LEVEL)

reset_x:
	python3 checks/reset_x.py rtl --work build/checks/reset_rtl
	python3 checks/reset_x.py netlist --work build/checks/reset_netlist
	python3 checks/reset_x.py netlist --netlists $(CURDIR)/build/alcor_suf/9_eco.v $(CURDIR)/build/alcor_tile/8_final.v \
	  --work build/checks/reset_final

flat_timing:
	python3 checks/flat_timing.py alcor_suf alcor_suf=build/signoff/alcor_suf alcor_tile=build/signoff/alcor_tile \
	  --out build/checks/flat_timing

# Setup at slow and hold at fast of every port, flat on the final netlists at both ends of the
# fill bracket. The streams and AXI4-Lite are timed against registers outside at
# NEIGHBOUR_ARRIVAL, the scan ports and resets as the functional constraints time them.
port_timing:
	python3 checks/port_timing.py alcor_suf alcor_suf=build/alcor_suf/9_eco alcor_tile=build/alcor_tile/8_final \
	  --neighbour $(NEIGHBOUR_ARRIVAL) --out build/checks/port_timing

ir_total:
	openroad -python -no_splash -exit checks/ir_total.py alcor_tile=build/signoff/alcor_tile \
	  --top alcor_suf=build/signoff/alcor_suf

power_corners:
	python3 checks/power_corners.py alcor_suf alcor_suf=build/alcor_suf/9_eco alcor_tile=build/alcor_tile/8_final \
	  --signoff build/signoff --out build/checks/power_corners

# Average power at the sustained workload, the detector's accept rate and idle, by group and by
# unit, with the sustained run's peak over a cycle and over an event interval. Each point is a
# gate-level run of the final netlists whose every result is checked against the model, and its
# activity is timed flat on the flow's SPEF at typ and slow. power_points_cts measures the same on
# the clock-tree databases, each level on its own with parasitics estimated from placement.
power_points:
	mkdir -p build/checks/power_points
	python3 checks/power_points.py --stage final --out build/checks/power_points 2>&1 | tee build/checks/power_points/check.log

power_points_cts:
	mkdir -p build/checks/power_points_cts
	python3 checks/power_points.py --stage cts --out build/checks/power_points_cts 2>&1 | tee build/checks/power_points_cts/check.log

strict_antenna:
	python3 checks/strict_antenna.py build/alcor_suf/10_fill.gds alcor_suf --threads $(THREADS) \
	  --work build/checks/strict_antenna

# The kit's density rules on each level's filled GDS. Every marker fails, except the minimums
# of the layers that a level leaves to the chip: TopMetal1 and TopMetal2 in the tile, which the
# top fills and draws over, and TopMetal2 at the top.
density:
	python3 checks/density.py build/alcor_tile/10_fill.gds alcor_tile --chip-layers "TopMetal1 TopMetal2" \
	  --threads $(THREADS) --work build/checks/density_alcor_tile
	python3 checks/density.py build/alcor_suf/10_fill.gds alcor_suf --chip-layers TopMetal2 \
	  --threads $(THREADS) --work build/checks/density_alcor_suf

# Both levels and flat timing on the delivered fill tied to VSS, the pessimistic end of the fill
# bracket; sign-off and flat_timing time the other end, without fill.
fill_timing:
	python3 checks/fill_timing.py alcor_suf alcor_suf=build/alcor_suf/9_eco alcor_tile=build/alcor_tile/8_final \
	  --out build/checks/fill_timing

# The kit's decap cells' capacitance between the supplies at each corner, by AC simulation of their
# netlists, for the integration notes' droop estimate.
decap_capacitance:
	python3 checks/decap_capacitance.py --work build/checks/decap_capacitance

selftest:
	bash checks/selftest.sh

# UNIT TESTS
# The register file's compute side with the tower input, the sequencer and the kernel table, driven
# cycle by cycle where the top bench can't place an access from the ports. UNIT_RTL builds them on
# another copy of the RTL, such as one with an ECO patch applied.
UNIT_RTL ?= rtl
UNIT_TESTS := frame_errors_clear kernel_write_beat0 ctrl_write_beat0 counter_limits
UNIT_FILES := $(addprefix $(UNIT_RTL)/,alcor_pkg.sv tower_in.sv sequencer.sv kernel_sram.sv kernel_table.sv regs_compute.sv) \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v tb/units/register_units_tb.sv

unit_tests:
	rm -rf build/units/obj && mkdir -p build/units
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module register_units_tb --Mdir build/units/obj -o units -j 2 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(UNIT_FILES) > build/units/build.log 2>&1 \
	  || { tail -n 20 build/units/build.log; exit 1; }
	failed=""; for test in $(UNIT_TESTS); do \
	  if ! build/units/obj/units +test=$$test > build/units/$$test.log 2>&1 || \
	     ! grep -q "^UNIT PASS $$test$$" build/units/$$test.log; then failed="$$failed $$test"; fi; \
	  grep "^UNIT " build/units/$$test.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi; \
	echo "unit tests: $(words $(UNIT_TESTS)) of $(words $(UNIT_TESTS)) passed"

# A compute reset falling at every phase of a register access, on the whole top driven from its
# ports: each kind of access at three alignments of the two clocks, with bready and rready held
# high and held low, the fall stepped by RESET_ACCESS_STEP_PS from before the request to after the
# response. The default step simulates in about 35 s, and 500 gives the finest grid.
RESET_ACCESS_STEP_PS ?= 1500
RESET_ACCESS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/alcor_suf.json"))["files"]))')
RESET_ACCESS_FILES := $(patsubst rtl/%,$(UNIT_RTL)/%,$(RESET_ACCESS_RTL)) \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v checks/sg13g2_slgcp_1.v \
                      tb/units/reset_access_tb.sv

reset_access_test:
	rm -rf build/units_reset_access/obj && mkdir -p build/units_reset_access
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module reset_access_tb --Mdir build/units_reset_access/obj -o reset_access -j 2 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(RESET_ACCESS_FILES) > build/units_reset_access/build.log 2>&1 \
	  || { tail -n 20 build/units_reset_access/build.log; exit 1; }
	log=build/units_reset_access/reset_access.log; \
	build/units_reset_access/obj/reset_access +step_ps=$(RESET_ACCESS_STEP_PS) > $$log 2>&1 && passed=1 || passed=0; \
	grep "^COUNT \|^UNIT " $$log || true; \
	if [ $$passed = 0 ] || ! grep -q "^UNIT PASS reset_access$$" $$log; then echo "reset_access_test failed"; exit 1; fi

# Four tiles behind the top's tile clock gate against four on clk, on the same random tile bus,
# compared every cycle. A run is a seed and a percentage of stall words. The model is compiled at
# -O1, because at -O0 the eight tiles simulate about seven times slower.
TILE_WAKE_RUNS := 1:0 2:5 3:15 4:15 5:40 6:80
TILE_WAKE_FILES := $(addprefix $(UNIT_RTL)/,alcor_pkg.sv clock_gate.sv gated_register.sv compressor_3to2.sv \
                     compressor_4to2.sv carry_select_block.sv hybrid_adder.sv seed_store.sv tile_input.sv \
                     tile_control.sv tile_regfile.sv tile_product.sv tile_scale.sv tile_clamp.sv tile_update.sv \
                     tile_exchange.sv tile_result.sv alcor_tile.sv tile_wake.sv) \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v checks/sg13g2_slgcp_1.v tests/units/tile_wake_tb.sv

tile_wake_test:
	rm -rf build/units_tile_wake/obj && mkdir -p build/units_tile_wake
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module tile_wake_tb --Mdir build/units_tile_wake/obj -o tile_wake -j 2 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(TILE_WAKE_FILES) > build/units_tile_wake/build.log 2>&1 \
	  || { tail -n 20 build/units_tile_wake/build.log; exit 1; }
	failed=""; for run in $(TILE_WAKE_RUNS); do \
	  seed=$${run%:*}; stall=$${run#*:}; log=build/units_tile_wake/seed$${seed}_stall$${stall}.log; \
	  if ! build/units_tile_wake/obj/tile_wake +seed=$$seed +stall=$$stall > $$log 2>&1 || \
	     ! grep -q "^UNIT PASS tile_wake$$" $$log; then failed="$$failed $$run"; fi; \
	  grep "^COUNT \|^UNIT " $$log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "tile_wake_test failed at seed:stall$$failed"; exit 1; fi; \
	echo "tile_wake_test: $(words $(TILE_WAKE_RUNS)) of $(words $(TILE_WAKE_RUNS)) runs passed"

# Equivalence of the tower input's surviving mutants, proved on a miter of the two copies.
mutant_equivalence:
	python3 tb/formal/mutant_equivalence.py

# The tower input against release 1.2.2's, whose next state the late port bits now only select.
tower_in_release:
	python3 tb/formal/tower_in_release.py

# HAND-OFF
# The views of the signed-off top for the chip: the filled GDS that sign-off's DRC and LVS
# passed, the abstract, a timing view a corner, both levels' netlists and SPEF by corner, and the
# boundary constraints by mode. The slow and typical SPEF and views carry the fill tied to VSS,
# the fast ones the routed wires alone. HANDOFF_SOURCE holds both levels' routed builds. Every run writes the
# whole set again, in about four minutes.
HANDOFF_SOURCE ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP := $(HANDOFF_SOURCE)/alcor_suf/9_eco
HANDOFF_TILE := $(HANDOFF_SOURCE)/alcor_tile/8_final
HANDOFF_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) HANDOFF_DIR=$(HANDOFF_DIR)

handoff:
	cd $(HANDOFF_DIR) 2>/dev/null && rm -rf gds lef lib verilog spef sdc logs reports work MANIFEST || true
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib verilog spef sdc logs reports work)
	for stage in $(HANDOFF_TILE) $(HANDOFF_TOP); do \
	  level=$$(basename $$(dirname $$stage)); \
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$$level HANDOFF_DB=$$stage.odb $(OPENROAD) flow/handoff_parasitics.tcl \
	    2>&1 | tee $(HANDOFF_DIR)/logs/parasitics_$$level.log; \
	  $(HANDOFF_ENV) HANDOFF_LEVEL=$$level HANDOFF_DB=$$stage.odb HANDOFF_ABSTRACT=alcor_suf HANDOFF_SUPPLY_LAYER=TopMetal1 \
	    $(OPENROAD_PYTHON) flow/handoff_layout.py 2>&1 | tee $(HANDOFF_DIR)/logs/layout_$$level.log; \
	done
	python3 flow/handoff.py spef $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_DIR)/logs/spef.log
	for corner in slow typ fast; do \
	  for step in slews views; do \
	    $(HANDOFF_ENV) CORNER=$$corner HANDOFF_STEP=$$step sta -no_splash -exit -threads $(THREADS) flow/handoff_views.tcl \
	      2>&1 | tee $(HANDOFF_DIR)/logs/$${step}_$$corner.log; \
	  done; \
	done
	rm -rf $(HANDOFF_DIR)/work
	cp $(HANDOFF_SOURCE)/alcor_suf/10_fill.gds $(HANDOFF_DIR)/gds/alcor_suf.gds
	python3 flow/handoff.py finish $(HANDOFF_DIR) $(HANDOFF_TOP).odb $(HANDOFF_SOURCE)/alcor_suf/10_fill.gds \
	  $(HANDOFF_TILE).odb $(HANDOFF_SOURCE)/alcor_tile/10_fill.gds --neighbour $(NEIGHBOUR_ARRIVAL) 2>&1 \
	  | tee $(HANDOFF_DIR)/logs/finish.log

# The views against the interface note, sign-off's layout and flat timing of the netlists.
handoff_check:
	python3 checks/handoff_check.py --views $(HANDOFF_DIR) --signoff build/signoff --threads $(THREADS) \
	  --work build/checks/handoff

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, then the own checks.
# Every step runs; the summary names each one that failed. Only SIGNOFF PASS counts. The tile's
# sign-off run shares the machine with the top's flow, and the own checks run four at a time,
# each with its log in build/signoff_logs.
SIGNOFF_CHECKS := tile_scan top_scan reset flat fill_timing port_timing ir power power_points tile_routed top_routed \
                  strict_antenna density handoff
check_command_tile_scan := $(MAKE) LEVEL=alcor_tile scan_shift
check_command_top_scan := $(MAKE) LEVEL=alcor_suf scan_shift
check_command_reset := $(MAKE) reset_x
check_command_flat := $(MAKE) flat_timing
check_command_fill_timing := $(MAKE) fill_timing
check_command_port_timing := $(MAKE) port_timing
check_command_ir := $(MAKE) ir_total
check_command_power := $(MAKE) power_corners
check_command_power_points := $(MAKE) power_points
check_command_tile_routed := $(MAKE) LEVEL=alcor_tile CHECK_DB=8_final.odb check
check_command_top_routed := $(MAKE) LEVEL=alcor_suf CHECK_DB=9_eco.odb check
check_command_strict_antenna := $(MAKE) strict_antenna
check_command_density := $(MAKE) density
check_command_handoff := $(MAKE) handoff

signoff:
	@mkdir -p build/signoff_logs && rm -f build/signoff.status
	-$(MAKE) LEVEL=alcor_tile gds views || echo tile_flow >> build/signoff.status
	-$(MAKE) -j2 signoff_tile_run signoff_top_flow
	-set +e; signoff run signoff/alcor_suf.toml -j $(THREADS) | tee build/signoff_alcor_suf.log; \
	  grep -q '^SIGNOFF PASS' build/signoff_alcor_suf.log || echo top_signoff >> build/signoff.status
	-$(MAKE) -j4 $(addprefix signoff_check_,$(SIGNOFF_CHECKS))
	-$(MAKE) handoff_check || echo handoff_check >> build/signoff.status
	-$(MAKE) selftest || echo selftest >> build/signoff.status
	@if [ -s build/signoff.status ]; then echo "make signoff: failed: $$(tr '\n' ' ' < build/signoff.status)"; exit 1; fi
	@echo "make signoff: every step passed"

signoff_tile_run:
	-set +e; signoff run signoff/alcor_tile.toml -j $(THREADS) > build/signoff_alcor_tile.log 2>&1; \
	  grep '^SIGNOFF' build/signoff_alcor_tile.log; \
	  grep -q '^SIGNOFF PASS' build/signoff_alcor_tile.log || echo tile_signoff >> build/signoff.status

signoff_top_flow:
	-$(MAKE) LEVEL=alcor_suf gds fill > build/signoff_logs/top_flow.log 2>&1 || echo top_flow >> build/signoff.status
	@tail -3 build/signoff_logs/top_flow.log

$(addprefix signoff_check_,$(SIGNOFF_CHECKS)): signoff_check_%:
	@if $(check_command_$*) > build/signoff_logs/$*.log 2>&1; then echo "$*: passed"; \
	  else echo "$*: failed, see build/signoff_logs/$*.log"; echo $* >> build/signoff.status; fi

clean:
	rm -rf $(B)

# SPARE CELL TRIAL
include eco/spare_trial/spare_trial.mk
