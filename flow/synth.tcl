source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
set synth_args [env_var_or_empty SYNTH_ARGS]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine {*}$synth_args
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of their RTL registers, which the equivalence proof and
# the scan report rely on.
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# The stock flow infers none. The test enable is tied low here and moved to
# test_mode by the scan stage, which sees the flat netlist.
# Registers named in CLOCK_GATE_EXCLUDE keep their enable as a multiplexer:
# a gate's clock pin stands early in the tree, and a late enable misses it.
# The pass converts whole modules only, so these flops lose their enable
# before it.
if {[env_var_exists_and_non_empty CLOCK_GATE_EXCLUDE]} {
  dffunmap -ce-only {*}[lmap pattern $::env(CLOCK_GATE_EXCLUDE) {string cat c:$pattern}]
}
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:[lindex $::env(CLOCK_GATE_CELL) 0]

# MAPPING
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# BLACK BOXES
# The slice enters the pool's netlist as a black box, which the front end
# gives the slice's local parameters. The netlist readers of the later
# stages take no parameters on a cell, so they go.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
