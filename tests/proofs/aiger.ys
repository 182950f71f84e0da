# ============================================================================
# aiger.ys
# Joined model and checks as an AIGER file for ABC
# ============================================================================

read_json pair.json
read_verilog -sv -formal proof.sv
prep -top proof
chformal -lower
async2sync
flatten

# Each x of the RTL may take any value in either copy
setundef -anyseq
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
setundef -anyseq
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map proof.aim proof.aig
