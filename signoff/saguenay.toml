include = ["signoff/saguenay.limits.toml", "signoff/saguenay_block.toml", "signoff/power.toml"]
design = "design.json"

# The 137.5 MHz speed grade.
[files]
synth = "build/flow/synth/saguenay.v"
def = "build/flow/final/saguenay.def"
gds = "build/flow/final/saguenay.gds"

# The constraints take the core clock's period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.27" }

[[goal]]
figure = "power_mw"
max = 96.0
