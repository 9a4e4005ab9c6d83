# Synthesis with inferred clock gates ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
lappend synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Flops keep the names of the registers they hold, which equivalence checking needs.
splitnets
yosys rename -wire t:*DFF*

# Each group of registers with a common enable gets one clock gate. The test enable
# is tied low here and joined to scan_en by the scan insertion after floorplan.
# Registers that CLOCK_GATE_EXCLUDE names keep a mux enable, so that the tree
# can give them a tap of their own (the pin registers, held to the mean arrival).
foreach pattern [env_var_or_empty CLOCK_GATE_EXCLUDE] {
  dffunmap -ce-only c:$pattern
}
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:[lindex $::env(CLOCK_GATE_CELL) 0]

# clockgate rebuilds every gated flop as a new cell, which loses its name, so the
# flops are named again. Without this about 1,700 registers of the partition had
# no name that signoff's RTL comparison could match.
yosys rename -wire t:*DFF*

# cell mapping
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
