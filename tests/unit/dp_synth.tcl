# ==============================================================================
# dp_synth.tcl
# Stand-alone synthesis of one datapath unit
# ==============================================================================

yosys -import

set lib $::env(DP_LIB)
set out $::env(DP_OUT)

read_liberty -lib $lib
read_slang {*}$::env(DP_FILES) --top $::env(DP_TOP) {*}$::env(DP_PARAMS)
hierarchy -top $::env(DP_TOP)
synth -top $::env(DP_TOP) -flatten
dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero

# Same mapping script as the implementation flow
set constr [open $out.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $lib -constr $out.constr -D 7500 \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2

splitnets
opt_clean -purge
autoname
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out.stat stat -liberty $lib
write_verilog -noattr $out.v
