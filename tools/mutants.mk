# Simulator of the line peak's own mutant check (scripts/peak_mutants.py):
# the simulator's Verilator-compatible front end builds the bench once, with
# the mutant chosen at run time.
PEAK_MUTANT_SIMULATOR = poppy verilate
