# Barite-ME synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what has no cell
chformal -remove
delete t:\$print
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Insert clock gates
# Gate only sets of eight or more flops that share an enable. A smaller set keeps its enable multiplexers, which
# cost less than a gate and its own branch of the clock tree. SE is tied low here and moved to test_mode by the
# scan stage, so that these gates open in test like the ones that the RTL instantiates.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Name flops after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty [lindex $::env(DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
