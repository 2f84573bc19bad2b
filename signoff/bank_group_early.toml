# The top before its partitions have views: the partitions are boxes with their
# RTL's ports and no arcs, so CI can judge the top's constraints from a clean clone.
include = "signoff/bank_group.limits.toml"
name = "bank_group"
design = "designs/bank_group.json"

[files]
synth = "build/bank_group/synth.v"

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

[[macro]]
name = "parity_bank"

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
