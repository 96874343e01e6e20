# Yosys synthesis of sca, run by ORFS after its canonicalize step

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the wrappers' clock cells as instantiated. opt merges cells with equal
# inputs, and the scan group gates, the AXI gate and the test clock mux must
# reach the layout under their RTL names.
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_mux2_1

# Generic synthesis without its own ABC pass, which took minutes on the
# multipliers. The liberty ABC pass below maps all logic.
set synth_args [list -top $::env(DESIGN_NAME) -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
scratchpad -set flatten.separator /
synth -flatten -run :fine {*}$synth_args
synth -run fine:check {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Registers and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
