include = ["signoff/parity_bank.limits.toml", "constraints/parity_bank.ports.toml"]
design = "designs/parity_bank.json"

[files]
synth = "build/parity_bank/synth.v"
def = "build/parity_bank/9_eco.def"
gds = "build/parity_bank/9_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/parity_bank.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/parity_bank.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/parity_bank.sdc"]
vars = { SDC_MODE = "capture" }

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"
