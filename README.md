# Jelgava-HTB bank group

`bank_group` is one erasure-coded exact-match hash table bank group of a
data-center switch: 2,048 buckets of four 128-bit entries striped over eight
data banks and a parity bank that holds their XOR, two lookups per cycle at
1.0 GHz, and a read-modify-write update port. When both lookups want the same
bank, the second is rebuilt from the other seven banks and the parity bank.
It is built in ASAP7 as a top level with two hardened partitions, `bank_pair`
(placed four times) and `parity_bank`, with 36 `fakeram_256x128` macros.

![bank_group routed](doc/images/bank_group_routed.png)

The picture shows the routed top of run F31: the four pairs and the parity
partition as blocks, the top's own logic in the west column, the channels
between, the top's wires in the M6 band over each pair row, and the M7 legs
from the bands to the north and south channels.

## Revisions

There are two revisions, built from the same floorplan, pin, macro and grid
files. The base revision is the RTL freeze (doc/plan.rst, RTL freeze), and
early silicon takes it. The final revision adds the background scrubber
(doc/plan.rst, Background scrubber). Its RTL and testbench changes are the
patches in `eco/`, which make applies to a copy in `build/final/src`, and it
is laid out in `build/final` with the base revision's scripts and the
settings in `eco/final_flow.tcl`. Outline, pins, pin order and macro
placement stay as the base revision's floorplan has them, and each level's
sign-off configuration in `signoff/final/` holds them by a `[frozen]` table.

## Status

The figures below come from layouts that make built with the files of the
commit that carries this README: the base revision's from an empty build
folder (its layouts' inputs are unchanged since commit 424e1e3), the final
revision's from the same files plus `eco/` and `tools/final_pnr_extras.tcl`
(layouts R1, R2 and R7, runs/final_revision.rst). Only SIGNOFF PASS is
signed off.

| Level | Base revision | Final revision |
|---|---|---|
| `bank_pair` | SIGNOFF PASS (S20) | SIGNOFF PASS (S24), the same layout as the base (R1) |
| `parity_bank` | SIGNOFF PASS (S21) | not signed off: static drop on VSS 1.71% (at most 1%), every other check passes (S25) |
| `bank_group` (top) | not signed off: slew, routing, DRC and LVS open (S19, S23) | not signed off: setup, hold, slew, routing, DRC, LVS and levels open (S28; `[frozen]` passes in S33) |

Runs with `--release`, which excuses nothing on the pending list:
`bank_pair` SIGNOFF PASS in both revisions (S29, S32), `parity_bank`
SIGNOFF PASS in the base revision (S30), and the base top SIGNOFF FAIL on
routing, DRC, LVS and slew, the listed misses (S31). The final parity
partition and the final top had no `--release` run: their whole runs (S25,
S28) already fail on listed items. The final top's `[frozen]` item failed in
S28 on a start file that named the fence's members; with the start mended
it passes on R7 (S33).

The base top closes setup and hold at sign-off, in every mode, and flat
timing across the hierarchy passes. It stays open on four classes, each
listed in `signoff/pending` with its best figure and cause, after three or
more attempts each (runs/top_closure.rst):

- Slew: 47 pins over 320 ps at SS, up to 562 ps. Exit repeaters at the
  column's edge drive 260 to 370 um of route over a partition, where no
  repeater can stand, and the wire alone then exceeds the limit
  (doc/plan.rst, Long wires).
- Routing: 35 router markers, 11 of them shorts, almost all within 1 um of
  the column's east edge or of the south pairs' lower edge.
- DRC and LVS: the same markers, seen in the GDS (three DRC markers in the
  windows drawn, 12 shorts).
- `m6_top_wires`: 13 top M6 shapes over the partitions' rims, the router's
  via pads on M5 pins.

| Target | Limit | Base | Final |
|---|---|---|---|
| Lookup rate, one update per 16 cycles | at least 1.9 per cycle | 2.0 (S19, `+test=workload`) | 2.0, also with the scrubber on (S28) |
| Lookup latency, direct or rebuilt | at most 14 cycles | 12 in every bench run (S19) | 12 in every bench run (S28) |
| Setup slack at SS, bank_pair | 0 | +33.8 ps (S20) | +33.8 ps (S24) |
| Hold slack at FF, bank_pair | 0 | +7.7 ps (S20) | +7.7 ps (S24) |
| Setup slack at SS, parity_bank | 0 | +18.0 ps (S21) | +22.2 ps (S25) |
| Hold slack at FF, parity_bank | 0 | +5.9 ps (S21) | +8.1 ps (S25) |
| Setup slack at SS, top | 0 | +8.8 ps (S19) | -68.7 ps, 492 endpoints (S28) |
| Hold slack at FF, top | 0 | +7.6 ps (S19) | -0.02 ps, 1 endpoint (S28) |
| Flat timing across the hierarchy, every mode | 0 | setup +2.8 ps at SS, hold +3.0 ps at FF (`make flat-timing` on F31) | setup -81.5 ps at SS, hold -5.1 ps at FF on 8 input-port endpoints (`make final-flat-timing` on R7) |
| Slew at SS, top | at most 320 ps | 562 ps, 47 pins over (S19) | 482 ps, 47 pins over (S28) |
| SLVT share per level | at most 28% | 9.0%, 4.9%, 19.9% of cells (pair, parity, top; `make targets` on F31) | 9.0%, 6.1%, 18.7% (`make final-targets` on R1, R2, R7) |
| Utilization, partitions | 55% | 51.6% (pair), 54.7% (parity), macros counted, measured on the base netlist (`make targets`) | 51.6% (pair), 54.8% (parity) |
| Top channels | at most 12 um | 10.824 um at most (`make targets`) | same floorplan |
| Power at TT, whole block | none | 289 mW (S27), of which 269 mW in the partitions | 290 mW (S28), of which 269 mW in the partitions |
| Static IR drop, partition plus top | at most 3% on each rail | 2.04% (VDD, pair plus top), 2.39% (VSS, parity plus top), from S20, S21 and S27 | 2.06% (VDD, parity plus top), 3.43% (VSS, parity plus top: over), from S24, S25 and S28 (`make final-targets`) |
| Scan shift through every chain | every chain | 4, 4 and 24 chains pass on the routed netlists (`make scan-LEVEL` on F31) | 4, 4 and 24 chains pass (`make final-scan-LEVEL` on R1, R2, R7) |
| Control outputs after reset | never unknown | pass on the RTL and the gates (`make reset-xcheck`) | pass on the RTL and the gates (`make final-reset-xcheck`) |
| Scrubber coverage, repair, syndrome, restart, workload | pass | | pass, with lookup rate 2.0 and latency 12 with the scrubber on (`make final-bench-runs`) |

The SRAM has a typical-only timing model, derated 10%, so every slack through
it is an estimate. Sign-off run figures are kept in `runs/signoff.csv`, and
every run is listed in `runs/README.rst` with its record.

## Open

- The base top's slew, routing, DRC, LVS and `m6_top_wires`, as above.
- The final top (layout R7) misses setup at SS by 68.7 ps on 492 endpoints
  and hold at FF by 0.02 ps on one input-port endpoint (S28), has 47 pins
  over the slew limit and 23 shorts in the GDS, and 15 top M6 shapes lie
  outside the bands. The worst paths are the far pairs' flags into the front
  ends' skid gates and the pairs' results into the merge: synthesis of the
  larger scheduler put about 100 ps more logic after the flag than in the
  base. R7 gained 82 ps over R3 by keeping the routed repair from its slew
  rounds; moving the scrubber out of the column's fence (R6) made placement
  worse, and no RTL or synthesis change was tried (runs/final_revision.rst).
- The final parity partition (layout R2) drops 1.71% on VSS (at most 1%)
  under the top's M6 band between its upper macros, where it has no M6
  straps and where 902 of its busiest registers sit. Two layouts that held
  that strip's density (R4, R5) emptied it but failed routing with M6 shorts
  at the macros' outer edges. Every timing, routing and layout check of its
  sign-off run S25 passes. With the final top's own 1.73%, the VSS drop of
  the parity partition and the top together is 3.43% (at most 3%,
  `make final-targets`).
- The final top's flat timing fails: setup -81.5 ps at SS and hold -5.1 ps
  at FF on 8 input-port endpoints (`make final-flat-timing` on R7).
- Lookup latency with a forced slot just before two replays (case CE-5):
  the directed case passes, but with a lookup offered on the pipe in every
  cycle after the flagged ones, one lookup still takes 15 cycles with two
  parity errors. The forced slot is decided before those flags are known,
  and no slot rule can keep the bound there (doc/plan.rst, Stall budget).
  No bench run covers this traffic.
- The pipeline model's two-flip run fails on the stall budget of two slots:
  an update replay and two lookup needs of one slot, one of them queued,
  hold a lookup for three slots with two flipped words (model/README.rst,
  Results).
- Mutants of the final revision: 26 of 30 caught (bar 85%), 7 survivors
  listed in the bench README, one of them a counter that needs 255 walks.
- Equivalence of the final revision against the base with the scrubber
  disabled did not finish with a decision, so the claim that the final
  revision matches the base at every port while the scrubber is off rests on
  the bench alone.
- Release 1.0 is commit ed72b9f, with every miss above listed in
  `signoff/pending` with its best figure and cause: `bank_pair` is signed off
  in both revisions and `parity_bank` in the base, also with `--release`
  (S29, S30, S32); the tops of both revisions and the final parity partition
  are not signed off. What was not done for it: one `make signoff` from a
  clean checkout, end to end. Make rebuilt each layout from the release's
  files one at a time (the base's F31 from an empty build folder; the
  final's R1 and R2 again, identical to the first builds; R7 continues R3's
  route, whose stages repeated R3's figures exactly), and
  `make handoff HANDOFF_REVISIONS="base final"` ran in the working build
  folder on those layouts.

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
| `make signoff` | every level of both revisions from synthesis to GDS, the sign-off command on each, and the own checks below |
| `make final-src`, `make final-bench`, `make final-bench-runs` | the final revision's sources (the frozen RTL and testbench with the patches in `eco/`) in `build/final/src`; its lock, design, bench and mutants; the same without mutants |
| `make final-route-LEVEL`, `make final-signoff-LEVEL` | a level of the final revision to GDS in `build/final`, and its sign-off |
| `make final-scan-LEVEL`, `make final-reset-xcheck`, `make final-flat-timing`, `make final-targets` | the own checks on the final revision's RTL and layouts |
| `make scan-LEVEL`, `make reset-xcheck` | scan shift through every chain of the routed netlist, and no unknown control output after reset (RTL and gates), in the four-state simulator |
| `make flat-timing` | setup at SS and hold at FF in every mode across the hierarchy, from every level's routed netlist and parasitics |
| `make clock-LEVEL` | clock insertion delay and skew of a level's routed layout |
| `make targets` | utilization, SLVT share, channel widths, the reserved M6 third, the IR sum and the lookup latency |
| `make handoff` | every level's GDS, abstract, timing models at SS, TT and FF, netlist, parasitics and per-mode SDC in `build/handoff/` (doc/integration.rst) |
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
