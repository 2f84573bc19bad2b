include = "signoff/bank_group.limits.toml"
design = "designs/bank_group.json"
patience = 3

[files]
synth = "build/bank_group/synth.v"
def = "build/bank_group/final.def"
gds = "build/bank_group/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bank_group.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bank_group.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/bank_group.sdc"]
vars = { SDC_MODE = "capture" }

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "bank_pair"
lef = "build/views/bank_pair.lef"
gds = "build/bank_pair/final.gds"
lib = { slow = "build/views/bank_pair_SS.lib", typical = "build/views/bank_pair_TT.lib", fast = "build/views/bank_pair_FF.lib" }

[[macro]]
name = "parity_bank"
lef = "build/views/parity_bank.lef"
gds = "build/parity_bank/final.gds"
lib = { slow = "build/views/parity_bank_SS.lib", typical = "build/views/parity_bank_TT.lib", fast = "build/views/parity_bank_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is synchronized in its own domain for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the resets come straight from the pins through the bypass, so scan controls them"
