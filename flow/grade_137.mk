# SPEED GRADE: 137.5 MHz
# Release 1.1's grade. The project's make file and the layout settings both
# read this file; the core clock's period comes from the grade's design
# description, and the constraints take it from CORE_PERIOD.
GRADE_SUFFIX =
GRADE_DESIGN = design.json
GRADE_SIGNOFF_CONFIG = signoff/saguenay.toml

# The SRAM clock pins run this much ahead of the registers at the slow corner
# (specification, clock tree). The first-level trunk nodes give it without a
# register stage.
export SRAM_CLOCK_OFFSET = 0.90
export REGISTER_CLOCK_STAGE =

# Clock report targets (specification, clock tree): the insertion delay at the
# latest register and the SRAM offset window at each corner, in ns.
export CLOCK_INSERTION_TARGET = 3.0
export SRAM_OFFSET_WINDOWS = slow 0.80 1.00 typ 0.49 0.64 fast 0.32 0.44

# The ECO stage repairs setup on the extracted wires up to this slack. Long
# nets on single-drive cells came out up to 0.3 ns slower there than on the
# global router's estimate, and the specification's target is 0.25 ns.
export ECO_SETUP_MARGIN = 0.3

# CI's function checks under this grade's configuration.
GRADE_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
