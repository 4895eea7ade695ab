include = ["signoff/saguenay_160.limits.toml", "signoff/saguenay_block.toml", "signoff/power.toml"]
design = "design_160.json"

# The 160 MHz speed grade: the same RTL, outline, pins and SRAMs, with its own
# layout.
[files]
synth = "build/flow_160/synth/saguenay.v"
def = "build/flow_160/final/saguenay.def"
gds = "build/flow_160/final/saguenay.gds"

# The constraints take the core clock's period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "6.25" }

# The 137.5 MHz grade's budget at the same energy a cycle: 96.0 mW x 160 / 137.5.
[[goal]]
figure = "power_mw"
max = 111.7
