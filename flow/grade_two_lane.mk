# TWO-LANE DERIVATIVE
# The same RTL built with two lanes and six SRAMs at 137.5 MHz, on its own
# outline. The project's make file and the layout settings both read this
# file; the lane macro comes from the derivative's design description, which
# synthesis, equivalence and the simulations pass on.
GRADE_SUFFIX = _two_lane
GRADE_DESIGN = design_two_lane.json
GRADE_SIGNOFF_CONFIG = signoff/saguenay_two_lane.toml
export LANES = 2
# Spare cell groups over the smaller core (floorplan note, section "Spare cells").
export SPARE_GROUPS = 16

# OUTLINE
# A 4:1 die of 186 rows, with the four-lane margins: cells after scan and
# placement repair plus the six macros fill 52% of the core (floorplan note,
# section "Two-lane derivative").
export DIE_AREA = 0 0 2812.32 703.08
export CORE_AREA = 11.52 11.34 2800.80 691.74

# CLOCK PLAN
# Release 1.1's plan: the first-level trunk nodes give the SRAM clock pins
# their offset ahead of the registers, with no register stage.
export SRAM_CLOCK_OFFSET = 0.90
export REGISTER_CLOCK_STAGE =

# Clock report targets: the insertion delay at the latest register and the
# SRAM offset window at each corner, in ns. The slow window is the four-lane
# one; the others follow this tree's corner ratio (specification, section
# "Two-lane derivative").
export CLOCK_INSERTION_TARGET = 3.0
export SRAM_OFFSET_WINDOWS = slow 0.80 1.00 typ 0.51 0.64 fast 0.34 0.43

# The ECO stage repairs setup on the extracted wires up to this slack.
export ECO_SETUP_MARGIN = 0.3

# CI's function checks under the derivative's configuration.
GRADE_FUNCTION_CHECKS = lock,design,bench

# The chip's feed points over this outline, for sign-off's IR drop.
GRADE_FEED_POINTS = signoff/power_two_lane.toml
