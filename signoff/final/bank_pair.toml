include = ["signoff/bank_pair.limits.toml", "constraints/bank_pair.ports.toml"]
design = "designs/final/bank_pair.json"
name = "bank_pair_final"

[files]
synth = "build/final/bank_pair/synth.v"
def = "build/final/bank_pair/9_eco.def"
gds = "build/final/bank_pair/9_eco.gds"

# The final revision starts from the base revision's floorplan: outline, pins, pin order and
# macro placement stay as frozen there.
[frozen]
start = "build/bank_pair/1_floorplan_frozen.def"
keep = ["pins", "pin_order", "outline", "placement"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bank_pair.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bank_pair.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/bank_pair.sdc"]
vars = { SDC_MODE = "capture" }

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["build/final/src/tb/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"
