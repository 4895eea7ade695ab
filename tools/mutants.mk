# Simulator of the line peak's own mutant check (scripts/peak_mutants.py):
# the simulator's Verilator-compatible front end builds the bench once, with
# the mutant chosen at run time.
PEAK_MUTANT_SIMULATOR = poppy verilate

# Simulator of the window coverage check (scripts/window_coverage.sh): the
# same front end builds the bench with the probe module beside it.
WINDOW_SIMULATOR = poppy verilate
