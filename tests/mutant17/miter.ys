# Miter of the two models, written as AIGER for the prover; runs in the work folder
read_json gold_model.json
read_json mutant_model.json

# Undefined constants are the same 0 in both designs
setundef -zero
miter -equiv -flatten -make_assert gold mutant miter
hierarchy -top miter

# Single clock, registers stepped by the global clock
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean

# Bit-level netlist
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
tee -o miter.stat stat
write_rtlil miter.il
write_aiger -I -B -zinit -no-startoffset -map miter.aim -ywmap miter.ywa miter.aig
