yosys -import

set top $::env(DESIGN)
set build $::env(BUILD)
set reports $build/reports
set stdlib $::env(STD_LIB_SLOW)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $stdlib
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --threads $::env(THREADS) --keep-hierarchy --ignore-assertions --top $top {*}$blackboxes {*}$::env(RTL_FILES)
# Initial values mean nothing on silicon and would stop flop mapping.
setattr -unset init
hierarchy -check -top $top

# UNITS
# The level's own units keep their hierarchy when they are large enough to matter, so that
# placement and reports see them by name; small wrappers are flattened into their parent.
# Kit cells and black boxes count as one gate, so that only the units' own logic decides.
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $::env(SYNTH_KEEP_COST)
select -set units $top/c:* %M
setattr -mod -unset keep_hierarchy A:keep_hierarchy @units %d
select -clear

# GENERIC SYNTHESIS
# Registers are named inside their own modules before flattening, so that a flop keeps the
# path of the RTL register that holds it (l2_register.group[0].stored[3]_reg) and not the name
# of a wire that it feeds.
set synth_args [list -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
chformal -remove
delete t:\$print
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# CELL MAPPING
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $stdlib {*}$dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $stdlib {*}$dont_use -constr $build/abc.constr -D $::env(ABC_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -liberty $stdlib {*}[concat {*}[lmap lib $::env(MACRO_LIBS_SLOW) {list -liberty $lib}]]
tee -q -o $reports/synth_stat.json stat -json -liberty $stdlib {*}[concat {*}[lmap lib $::env(MACRO_LIBS_SLOW) {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
