include = ["signoff/saguenay_two_lane.limits.toml", "signoff/saguenay_block.toml", "signoff/power_two_lane.toml"]
design = "design_two_lane.json"

# The two-lane derivative: the same RTL built with two lanes and six SRAMs,
# with its own layout.
[files]
synth = "build/flow_two_lane/synth/saguenay.v"
def = "build/flow_two_lane/final/saguenay.def"
gds = "build/flow_two_lane/final/saguenay.gds"

# The constraints take the core clock's period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.27" }

# Targets set from the first full pass (cbc0a06: 55.6 mW, 516,552 um2)
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "cell_area_um2"
max = 530000
