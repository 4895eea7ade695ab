include = ["signoff/saguenay.limits.toml", "signoff/saguenay_block.toml", "signoff/power.toml"]
design = "eco/design.json"

# Release 1.3 of the 137.5 MHz speed grade: the line peak, added by ECO on the
# grade's release 1.2 final layout. The RTL, bench and cases are release
# 1.2's with eco/line_peak.patch applied (make eco-source).
[files]
synth = "build/eco/synth/saguenay.v"
def = "build/eco/layout/saguenay.def"
gds = "build/eco/layout/saguenay.gds"

# The constraints take the core clock's period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.27" }

# The start is the grade's rebuilt release 1.2 final DEF, copied before the
# ECO runs to a folder that the ECO never writes. The ECO removes no start
# cell; its new flops are the clock tree's only added sinks.
[frozen]
start = "build/eco/start/saguenay.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_result_packer.peak_index*", "u_result_packer.peak_score*"]
reason = "the line peak's new flops, which the clock tree reports as added sinks"

[[goal]]
figure = "power_mw"
max = 96.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 700
