# SPEED GRADE: 160 MHz
# The faster grade of the same RTL, outline and pins. The project's make file
# and the layout settings both read this file; the core clock's period comes
# from the grade's design description, and the constraints take it from
# CORE_PERIOD.
GRADE_SUFFIX = _160
GRADE_DESIGN = design_160.json
GRADE_SIGNOFF_CONFIG = signoff/saguenay_160.toml

# The SRAM reads bind at 6.25 ns, and the offset that closes them is larger
# than the first-level trunk nodes give: a stage of strong buffers on the
# registers' side of each first-level node supplies the rest (specification,
# clock tree). The balance aims the SRAM taps this far ahead of the latest tap,
# which stands about 40 ps after the register mean that the offset counts from,
# so the setting lies 20 ps over the plan's 1.30 ns, inside the window.
export SRAM_CLOCK_OFFSET = 1.32
export REGISTER_CLOCK_STAGE = sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16

# Clock report targets (specification, clock tree): the insertion delay at the
# latest register and the SRAM offset window at each corner, in ns.
export CLOCK_INSERTION_TARGET = 3.4
export SRAM_OFFSET_WINDOWS = slow 1.20 1.40 typ 0.73 0.94 fast 0.48 0.66

# The ECO stage repairs setup on the extracted wires up to this slack. The
# SRAM reads keep about 0.21 ns at the offset above, and nothing between an
# SRAM's read pin and its register can be repaired.
export ECO_SETUP_MARGIN = 0.15

# CI's function checks under this grade's configuration; coverage and mutants
# run under the 137.5 MHz grade, on the same RTL and bench.
GRADE_FUNCTION_CHECKS = lock,design,bench
