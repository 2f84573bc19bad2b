include = "signoff/bank_group.limits.toml"
design = "designs/bank_group.json"
patience = 3

[files]
synth = "build/bank_group/synth.v"
def = "build/bank_group/9_eco.def"
gds = "build/bank_group/9_eco.gds"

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

# Supply feed points: on every M9 strap, 50 um apart along it
[power]
sources.VDD = [["M9", 7.2, 10.0], ["M9", 28.8, 10.0], ["M9", 50.4, 10.0], ["M9", 72.0, 10.0], ["M9", 93.6, 10.0], ["M9", 115.2, 10.0], ["M9", 136.8, 10.0], ["M9", 158.4, 10.0], ["M9", 180.0, 10.0], ["M9", 201.6, 10.0], ["M9", 223.2, 10.0], ["M9", 244.8, 10.0], ["M9", 266.4, 10.0], ["M9", 288.0, 10.0], ["M9", 309.6, 10.0], ["M9", 331.2, 10.0], ["M9", 352.8, 10.0], ["M9", 374.4, 10.0], ["M9", 396.0, 10.0], ["M9", 417.6, 10.0], ["M9", 439.2, 10.0], ["M9", 460.8, 10.0], ["M9", 482.4, 10.0], ["M9", 504.0, 10.0], ["M9", 525.6, 10.0], ["M9", 7.2, 60.0], ["M9", 28.8, 60.0], ["M9", 50.4, 60.0], ["M9", 72.0, 60.0], ["M9", 93.6, 60.0], ["M9", 115.2, 60.0], ["M9", 136.8, 60.0], ["M9", 158.4, 60.0], ["M9", 180.0, 60.0], ["M9", 201.6, 60.0], ["M9", 223.2, 60.0], ["M9", 244.8, 60.0], ["M9", 266.4, 60.0], ["M9", 288.0, 60.0], ["M9", 309.6, 60.0], ["M9", 331.2, 60.0], ["M9", 352.8, 60.0], ["M9", 374.4, 60.0], ["M9", 396.0, 60.0], ["M9", 417.6, 60.0], ["M9", 439.2, 60.0], ["M9", 460.8, 60.0], ["M9", 482.4, 60.0], ["M9", 504.0, 60.0], ["M9", 525.6, 60.0], ["M9", 7.2, 110.0], ["M9", 28.8, 110.0], ["M9", 50.4, 110.0], ["M9", 72.0, 110.0], ["M9", 93.6, 110.0], ["M9", 115.2, 110.0], ["M9", 136.8, 110.0], ["M9", 158.4, 110.0], ["M9", 180.0, 110.0], ["M9", 201.6, 110.0], ["M9", 223.2, 110.0], ["M9", 244.8, 110.0], ["M9", 266.4, 110.0], ["M9", 288.0, 110.0], ["M9", 309.6, 110.0], ["M9", 331.2, 110.0], ["M9", 352.8, 110.0], ["M9", 374.4, 110.0], ["M9", 396.0, 110.0], ["M9", 417.6, 110.0], ["M9", 439.2, 110.0], ["M9", 460.8, 110.0], ["M9", 482.4, 110.0], ["M9", 504.0, 110.0], ["M9", 525.6, 110.0], ["M9", 7.2, 160.0], ["M9", 28.8, 160.0], ["M9", 50.4, 160.0], ["M9", 72.0, 160.0], ["M9", 93.6, 160.0], ["M9", 115.2, 160.0], ["M9", 136.8, 160.0], ["M9", 158.4, 160.0], ["M9", 180.0, 160.0], ["M9", 201.6, 160.0], ["M9", 223.2, 160.0], ["M9", 244.8, 160.0], ["M9", 266.4, 160.0], ["M9", 288.0, 160.0], ["M9", 309.6, 160.0], ["M9", 331.2, 160.0], ["M9", 352.8, 160.0], ["M9", 374.4, 160.0], ["M9", 396.0, 160.0], ["M9", 417.6, 160.0], ["M9", 439.2, 160.0], ["M9", 460.8, 160.0], ["M9", 482.4, 160.0], ["M9", 504.0, 160.0], ["M9", 525.6, 160.0], ["M9", 7.2, 210.0], ["M9", 28.8, 210.0], ["M9", 50.4, 210.0], ["M9", 72.0, 210.0], ["M9", 93.6, 210.0], ["M9", 115.2, 210.0], ["M9", 136.8, 210.0], ["M9", 158.4, 210.0], ["M9", 180.0, 210.0], ["M9", 201.6, 210.0], ["M9", 223.2, 210.0], ["M9", 244.8, 210.0], ["M9", 266.4, 210.0], ["M9", 288.0, 210.0], ["M9", 309.6, 210.0], ["M9", 331.2, 210.0], ["M9", 352.8, 210.0], ["M9", 374.4, 210.0], ["M9", 396.0, 210.0], ["M9", 417.6, 210.0], ["M9", 439.2, 210.0], ["M9", 460.8, 210.0], ["M9", 482.4, 210.0], ["M9", 504.0, 210.0], ["M9", 525.6, 210.0], ["M9", 7.2, 260.0], ["M9", 28.8, 260.0], ["M9", 50.4, 260.0], ["M9", 72.0, 260.0], ["M9", 93.6, 260.0], ["M9", 115.2, 260.0], ["M9", 136.8, 260.0], ["M9", 158.4, 260.0], ["M9", 180.0, 260.0], ["M9", 201.6, 260.0], ["M9", 223.2, 260.0], ["M9", 244.8, 260.0], ["M9", 266.4, 260.0], ["M9", 288.0, 260.0], ["M9", 309.6, 260.0], ["M9", 331.2, 260.0], ["M9", 352.8, 260.0], ["M9", 374.4, 260.0], ["M9", 396.0, 260.0], ["M9", 417.6, 260.0], ["M9", 439.2, 260.0], ["M9", 460.8, 260.0], ["M9", 482.4, 260.0], ["M9", 504.0, 260.0], ["M9", 525.6, 260.0]]
sources.VSS = [["M9", 4.0, 10.0], ["M9", 25.6, 10.0], ["M9", 47.2, 10.0], ["M9", 68.8, 10.0], ["M9", 90.4, 10.0], ["M9", 112.0, 10.0], ["M9", 133.6, 10.0], ["M9", 155.2, 10.0], ["M9", 176.8, 10.0], ["M9", 198.4, 10.0], ["M9", 220.0, 10.0], ["M9", 241.6, 10.0], ["M9", 263.2, 10.0], ["M9", 284.8, 10.0], ["M9", 306.4, 10.0], ["M9", 328.0, 10.0], ["M9", 349.6, 10.0], ["M9", 371.2, 10.0], ["M9", 392.8, 10.0], ["M9", 414.4, 10.0], ["M9", 436.0, 10.0], ["M9", 457.6, 10.0], ["M9", 479.2, 10.0], ["M9", 500.8, 10.0], ["M9", 522.4, 10.0], ["M9", 4.0, 60.0], ["M9", 25.6, 60.0], ["M9", 47.2, 60.0], ["M9", 68.8, 60.0], ["M9", 90.4, 60.0], ["M9", 112.0, 60.0], ["M9", 133.6, 60.0], ["M9", 155.2, 60.0], ["M9", 176.8, 60.0], ["M9", 198.4, 60.0], ["M9", 220.0, 60.0], ["M9", 241.6, 60.0], ["M9", 263.2, 60.0], ["M9", 284.8, 60.0], ["M9", 306.4, 60.0], ["M9", 328.0, 60.0], ["M9", 349.6, 60.0], ["M9", 371.2, 60.0], ["M9", 392.8, 60.0], ["M9", 414.4, 60.0], ["M9", 436.0, 60.0], ["M9", 457.6, 60.0], ["M9", 479.2, 60.0], ["M9", 500.8, 60.0], ["M9", 522.4, 60.0], ["M9", 4.0, 110.0], ["M9", 25.6, 110.0], ["M9", 47.2, 110.0], ["M9", 68.8, 110.0], ["M9", 90.4, 110.0], ["M9", 112.0, 110.0], ["M9", 133.6, 110.0], ["M9", 155.2, 110.0], ["M9", 176.8, 110.0], ["M9", 198.4, 110.0], ["M9", 220.0, 110.0], ["M9", 241.6, 110.0], ["M9", 263.2, 110.0], ["M9", 284.8, 110.0], ["M9", 306.4, 110.0], ["M9", 328.0, 110.0], ["M9", 349.6, 110.0], ["M9", 371.2, 110.0], ["M9", 392.8, 110.0], ["M9", 414.4, 110.0], ["M9", 436.0, 110.0], ["M9", 457.6, 110.0], ["M9", 479.2, 110.0], ["M9", 500.8, 110.0], ["M9", 522.4, 110.0], ["M9", 4.0, 160.0], ["M9", 25.6, 160.0], ["M9", 47.2, 160.0], ["M9", 68.8, 160.0], ["M9", 90.4, 160.0], ["M9", 112.0, 160.0], ["M9", 133.6, 160.0], ["M9", 155.2, 160.0], ["M9", 176.8, 160.0], ["M9", 198.4, 160.0], ["M9", 220.0, 160.0], ["M9", 241.6, 160.0], ["M9", 263.2, 160.0], ["M9", 284.8, 160.0], ["M9", 306.4, 160.0], ["M9", 328.0, 160.0], ["M9", 349.6, 160.0], ["M9", 371.2, 160.0], ["M9", 392.8, 160.0], ["M9", 414.4, 160.0], ["M9", 436.0, 160.0], ["M9", 457.6, 160.0], ["M9", 479.2, 160.0], ["M9", 500.8, 160.0], ["M9", 522.4, 160.0], ["M9", 4.0, 210.0], ["M9", 25.6, 210.0], ["M9", 47.2, 210.0], ["M9", 68.8, 210.0], ["M9", 90.4, 210.0], ["M9", 112.0, 210.0], ["M9", 133.6, 210.0], ["M9", 155.2, 210.0], ["M9", 176.8, 210.0], ["M9", 198.4, 210.0], ["M9", 220.0, 210.0], ["M9", 241.6, 210.0], ["M9", 263.2, 210.0], ["M9", 284.8, 210.0], ["M9", 306.4, 210.0], ["M9", 328.0, 210.0], ["M9", 349.6, 210.0], ["M9", 371.2, 210.0], ["M9", 392.8, 210.0], ["M9", 414.4, 210.0], ["M9", 436.0, 210.0], ["M9", 457.6, 210.0], ["M9", 479.2, 210.0], ["M9", 500.8, 210.0], ["M9", 522.4, 210.0], ["M9", 4.0, 260.0], ["M9", 25.6, 260.0], ["M9", 47.2, 260.0], ["M9", 68.8, 260.0], ["M9", 90.4, 260.0], ["M9", 112.0, 260.0], ["M9", 133.6, 260.0], ["M9", 155.2, 260.0], ["M9", 176.8, 260.0], ["M9", 198.4, 260.0], ["M9", 220.0, 260.0], ["M9", 241.6, 260.0], ["M9", 263.2, 260.0], ["M9", 284.8, 260.0], ["M9", 306.4, 260.0], ["M9", 328.0, 260.0], ["M9", 349.6, 260.0], ["M9", 371.2, 260.0], ["M9", 392.8, 260.0], ["M9", 414.4, 260.0], ["M9", 436.0, 260.0], ["M9", 457.6, 260.0], ["M9", 479.2, 260.0], ["M9", 500.8, 260.0], ["M9", 522.4, 260.0]]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "bank_pair"
lef = "build/views/bank_pair.lef"
gds = "build/bank_pair/9_eco.gds"
lib = { slow = "build/views/bank_pair_SS.lib", typical = "build/views/bank_pair_TT.lib", fast = "build/views/bank_pair_FF.lib" }

[[macro]]
name = "parity_bank"
lef = "build/views/parity_bank.lef"
gds = "build/parity_bank/9_eco.gds"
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
