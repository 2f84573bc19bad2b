# Jelgava-HTB bank group

`bank_group` is one erasure-coded exact-match hash table bank group of a
data-center switch: 2,048 buckets of four 128-bit entries striped over eight
data banks and a parity bank that holds their XOR, two lookups per cycle at
1.0 GHz, and a read-modify-write update port. When both lookups want the same
bank, the second is rebuilt from the other seven banks and the parity bank.
It is built in ASAP7 as a top level with two hardened partitions, `bank_pair`
(placed four times) and `parity_bank`, with 36 `fakeram_256x128` macros.

![bank_group routed](doc/images/bank_group_routed.png)

The picture shows the routed top of run F23: the four pairs and the parity
partition as blocks, the top's own logic in the west column, the channels
between, and the top's wires in the M6 band over each pair row.

## Status

RTL freeze is declared (doc/plan.rst, RTL freeze), with the outlines of
`bank_pair` (209.952 x 123.120 um), `parity_bank` (80.352 x 257.040 um) and
the die (560.304 x 278.640 um). The first full pass called for three RTL
changes, and all three are in: the scheduler's join rule (review case C5),
the repair records off the flag path, and a reset bypass built from fixed
cells. Every bench run passes on the RTL and the netlists, with coverage of
98.3% of lines and 96.7% of branches, now in CI. The netlist runs predate the
macro enable check, review cases C7 and C8 and the scheduler's stall budget
rule for case CE-5, which have run on the RTL alone. The top has not been
synthesized into a layout since that rule.

`parity_bank` passes sign-off. `bank_pair` was OPEN on mutants alone in S11.
The bench now checks the macro enables and catches 28 of its 30 mutants
(run S13, bench and mutants only), so nothing of it is pending, but it has
not had a full sign-off run since.
The top is laid out with a planned clock trunk, a stronger supply grid, its
exit repeaters in the column and repair on the global and routed designs
(run F23). Its sign-off run S12 is OPEN: setup misses by 22.1 ps at SS on
105 endpoints, 37 pins exceed the slew limit, and the route keeps 144
markers, 13 of them shorts in the GDS. Every miss stands in
`signoff/pending`. Hold, port skew, static drop, crossings, equivalence and
the gate-level runs pass. Nothing is signed off at the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, one update per 16 cycles | at least 1.9 per cycle | 2.0 | bench `+test=workload` |
| Lookup latency, direct or rebuilt | at most 14 cycles | 12 in the workload; every lookup within 14, or within the interface's allowance where more than two parity errors fall within 12 cycles (bench check, every run passes on the RTL, see Open) | every bench run |
| Routed setup slack at SS, bank_pair | 0 | +33.8 ps | S11, sign-off |
| Routed hold slack at FF, bank_pair | 0 | +7.7 ps | S11, sign-off |
| Routed setup slack at SS, parity_bank | 0 | +18.0 ps | S11, sign-off |
| Routed hold slack at FF, parity_bank | 0 | +5.9 ps | S11, sign-off |
| Routed setup slack at SS, top | 0 | -22.1 ps, 105 endpoints | S12, sign-off |
| Routed hold slack at FF, top | 0 | meets | S12, sign-off |
| SLVT share per level | at most 28% | 9.0%, 4.9%, 25.5% of cells (pair, parity, top) | `make targets` on S11 and F23 |
| Utilization of the final netlist, partitions | 55% | 51.6% (pair), 54.7% (parity), macros counted | `make targets` on S11 |
| Top channels | at most 12 um | 10.824 um at most | `make targets` |
| Static IR drop, bank_pair | 1% of 3% | 0.48% | S11, sign-off |
| Static IR drop, parity_bank | 1% of 3% | 0.67% | S11, sign-off |
| Static IR drop, top | 2% of 3% | 1.56% (VDD), 1.72% (VSS) | S12, sign-off |
| Static IR drop, partition plus top | at most 3% on each rail | 1.98% (VDD, pair), 2.39% (VSS, parity) | `make targets` on S11 and S12 |
| Scan shift through every chain | every chain | 4, 4 and 24 chains pass on the routed netlists | `make scan-LEVEL` on F9 and F23 |
| Control outputs after reset | never unknown | pass on the RTL and the gates | `make reset-xcheck` |
| Flat timing across the hierarchy | 0 | setup -18.5 ps at SS (22 endpoints), hold +2.6 ps at FF | `make flat-timing` on F23 |
| Sign-off | SIGNOFF PASS at every level | bank_pair OPEN (mutants, S11), mutants 28 of 30 in S13; parity_bank PASS; top OPEN, not signed off: slack, slew, routing, DRC and LVS shorts fail and are listed | S11, S12, S13 |

Figures are those of the runs named, recorded in `runs/` (`runs/signoff.csv`
holds the sign-off runs' figures), on the commit that carries this README.
The SRAM has a typical-only timing model, derated 10%, so every slack through
it is an estimate.

## Open

- Top setup: -22.1 ps at SS on 105 endpoints, the far pairs' flags into
  the scheduler's replay queue (S12). The same flow gave -5.4 ps on F22,
  whose 6.4 um M9 straps broke the kit's width rule; the route's repair
  varies by tens of ps from one layout to the next.
- Top slew: 37 pins over 320 ps at SS, up to 427 ps, on repeaters of the
  long wires. Repair of the design rules on the global routes buffered
  21,540 nets and was not kept.
- Top routes: 144 router markers after the repair on the routed design
  (139 on F22: 101 metal spacing on M5 beside the partitions' pins, where
  the abstracts leave too little room for the router's via pads, and 24
  shorts, most on M6 where the top band meets the column).
- Mutants of `bank_pair`: 28 of 30 (bar 85%, run S13). The two survivors
  change only the pair bus, one in a way that cancels over the four copies
  and one in reset. They are visible at the partition's ports alone, which
  the bench may not reach (tb/README.rst, Mutants of bank_pair).
- Lookup latency with a forced slot just before two replays (case CE-5):
  the directed case now passes, but with a lookup offered on the pipe in
  every cycle after the flagged ones, one lookup still takes 15 cycles with
  two parity errors. The forced slot is decided before those flags are
  known, and no slot rule can keep the bound there (doc/plan.rst, Stall
  budget). No bench run covers this traffic.
- The pipeline model's two-flip run fails on the stall budget of two slots
  since the CE-5 rule took away its extra slot: an update replay and two
  lookup needs of one slot, one of them queued, hold a lookup for three
  slots with two flipped words (model/README.rst, Results). A need already
  in the replay queue still leaves while a lookup has used its budget.
- `make signoff` from a clean checkout (run S11, commit 47b4b6c) rebuilt
  every level to GDS and signed each off: `bank_pair` OPEN on mutants,
  `parity_bank` PASS, both bit for bit the layouts of S5 and S3, and the top
  bit for bit F23 with the same misses as S12. The top's verdict there is
  FAIL on the record alone, because `runs/signoff.csv` in that commit still
  held S7's figures; S12 renewed them with `--record` afterwards. A first
  clean-checkout run had stopped at the top's clock tree on a missing FF
  view of `bank_pair`, and the top now waits for every corner's views. Its
  own checks ran to the end (78 minutes in all): scan shift and the reset
  check pass at every level, flat timing fails on the top's setup (-18.5 ps
  at SS, hold +2.6 ps at FF), and the targets fail on `m6_top_wires` alone,
  so `make signoff` exits non-zero, as it must while misses stand.

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and streaming, Verilator, and rumur for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design, bench, coverage and mutants of the RTL; lock, design and bench of the final revision; bank_pair through global placement with its gates; equivalence of that netlist; early sign-off of every level; floorplan check, the supply feed points against the die, and the checks' self-tests |
| `make place-LEVEL` | synthesis and placement of `bank_pair`, `parity_bank` or `bank_group` |
| `make route-LEVEL` | the layout of one level to GDS, through the repair stage on the routed design |
| `make signoff` | every level from synthesis to GDS, the sign-off command on each, and the own checks below |
| `make scan-LEVEL`, `make reset-xcheck` | scan shift through every chain of the routed netlist, and no unknown control output after reset (RTL and gates), in the four-state simulator |
| `make flat-timing` | setup at SS and hold at FF in every mode across the hierarchy, from every level's routed netlist and parasitics |
| `make clock-LEVEL` | clock insertion delay and skew of a level's routed layout |
| `make targets` | utilization, SLVT share, channel widths, the reserved M6 third, the IR sum and the lookup latency |
| `make final-src`, `make final-bench` | the final revision's sources (the frozen RTL and testbench with the patches in `eco/`) in `build/final/src`, and its lock, design, bench and mutants |
| `make handoff` | every level's GDS, abstract, timing models at SS, TT and FF, netlist, parasitics and per-mode SDC in `build/handoff/base/` (doc/integration.rst) |
| `make pin-order`, `make pin-order-check` | the partitions' pin orders into doc/pin_order.rst, and the check that the committed file matches a fresh run |
| `make readme-picture` | the picture above, from the routed top |
| `make model` | the protocol models (outside CI) |
| `make sim-4state TEST=NAME` | one bench run in the four-state simulator |

CI runs `.ci/run`, which installs what it uses and then calls `make ci`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the internals, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/top_notes.rst](doc/top_notes.rst): the top level's microarchitecture
- [doc/flow_notes.rst](doc/flow_notes.rst): constraints, budgets, floorplan numbers
- [doc/integration.rst](doc/integration.rst): hand-off views, clocks, resets, budgets, power, reserved M6 tracks and scan for chip integration
- [doc/pin_order.rst](doc/pin_order.rst): every partition pin's edge, layer, order and position (generated)
- [model/README.rst](model/README.rst), [tb/README.rst](tb/README.rst)
