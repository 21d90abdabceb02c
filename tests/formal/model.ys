# Solver model

# Turn clocks, latches and asynchronous resets into logic on the solver's steps
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean

# Leave the inputs free and keep only the assertions as outputs
setundef -undriven -anyseq
opt -fast
delete -output

# Map to gates and write the graph
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit proof.aig
