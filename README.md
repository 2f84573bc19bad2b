# Jelgava-HTB bank group

`bank_group` is one erasure-coded exact-match hash table bank group of a
data-center switch: 2,048 buckets of four 128-bit entries striped over eight
data banks and a parity bank that holds their XOR, two lookups per cycle at
1.0 GHz, and a read-modify-write update port. When both lookups want the same
bank, the second is rebuilt from the other seven banks and the parity bank.
It is built in ASAP7 as a top level with two hardened partitions, `bank_pair`
(placed four times) and `parity_bank`, with 36 `fakeram_256x128` macros.

![bank_group routed](doc/images/bank_group_routed.png)

The picture shows the routed top: the four pairs and the parity partition as
blocks, the top's own logic in the west column, and the channels between.

## Status

The first full pass has reached every level's routed layout, GDS and whole
sign-off run. Both partitions are routed on the new floorplan (die 560.304 x
278.640 um): `parity_bank` passes sign-off, and `bank_pair` is OPEN on
mutants alone (25 of 30 through its own five bench runs, bar 85%). The top
routes globally now (review finding R9: the partitions' abstracts had kept
the top's M6 band closed), and its layout of this pass (run F17) reaches GDS
with 8,204 router markers left in the channels beside its column. Its whole
sign-off runs (S6, and S7 with the pending list in place) fail on routing,
DRC, LVS shorts, setup and hold, slew, port skew, static drop and one reset
crossing, all listed in `signoff/pending`, so S7 ends OPEN. Three RTL changes are called for, so RTL freeze is not
declared. Nothing is signed off at the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, one update per 16 cycles | at least 1.9 per cycle | 2.0 | bench `+test=workload` |
| Lookup latency, direct or rebuilt | at most 14 cycles | 12 in the workload; 17 with two flagged rows in turn (fails) | bench `+test=workload`, `+test=starvation` |
| Routed setup slack at SS, bank_pair | 0 | +33.8 ps | S5, sign-off |
| Routed hold slack at FF, bank_pair | 0 | +7.7 ps | S5, sign-off |
| Routed setup slack at SS, parity_bank | 0 | +18.0 ps | S3, sign-off |
| Routed hold slack at FF, parity_bank | 0 | +5.9 ps | S3, sign-off |
| Routed setup slack at SS, top | 0 | -432.6 ps, 1,568 endpoints | S6, sign-off |
| Routed hold slack at FF, top | 0 | -63.3 ps, 315 endpoints (lookup key ports) | S6, sign-off |
| SLVT share per level | at most 28% | 9.0%, 4.9%, 10.3% of cells (pair, parity, top) | `make targets` on F9 and F17 |
| Utilization of the final netlist, partitions | 55% | 51.6% (pair), 54.7% (parity), macros counted | `make targets` |
| Top channels | at most 12 um | 10.824 um at most | `make targets` |
| Static IR drop, bank_pair | 1% of 3% | 0.48% | S5, sign-off |
| Static IR drop, parity_bank | 1% of 3% | 0.67% | S3, sign-off |
| Static IR drop, top | 2% of 3% | 3.73% (VDD), 3.87% (VSS) | S6, sign-off |
| Static IR drop, partition plus top | at most 3% on each rail | 4.15% (VDD), 4.54% (VSS) | `make targets` on S5, S3, S6 |
| Scan shift through every chain | every chain | 4, 4 and 24 chains pass on the routed netlists | `make scan-LEVEL` on F9 and F17 |
| Control outputs after reset | never unknown | pass on the RTL and the gates | `make reset-xcheck` |
| Flat timing across the hierarchy | 0 | setup -432.5 ps at SS, hold -51.8 ps at FF | `make flat-timing` on F17 |
| Sign-off | SIGNOFF PASS at every level | bank_pair OPEN (mutants); parity_bank PASS; top OPEN, not signed off: routing, DRC, LVS, slack, slew, port skew, IR and one reset crossing fail and are listed | S5, S3, S7 |

Figures are those of the runs named, recorded in `runs/` (`runs/signoff.csv`
holds the sign-off runs' figures), on the commit that carries this README.
The SRAM has a typical-only timing model, derated 10%, so every slack through
it is an estimate.

## Open

- Top routes: global route still crowds the 10.8 um north and south channels
  at the column's corner and under-uses the M6 band over each pair row, so
  detailed route stops with 8,204 markers (F17, where the channels'
  horizontal layers count half their tracks; 20,061 without that in F15).
- Top timing: setup -432.6 ps at SS on 1,568 endpoints. The key and entry
  buses to the far pairs run about 450 um, and the far pairs' flags pass
  about 690 ps of scheduler logic into its repair records, which needs an
  RTL change. Hold misses by 63.3 ps at FF at the lookup key ports.
- Top static drop: 3.73% and 3.87% against the top's 2%, at the partitions'
  supply straps in the middle of the top's M6 band.
- Latency: with two flagged rows looked up in turn on both pipes, lookups
  take 17 cycles (bound 14, review case C5). `+test=starvation` fails on it,
  so sign-off's coverage and mutant checks of the top cannot run; with that
  phase taken out of a scratch copy they read 98.5% of lines, 96.4% of
  branches and 26 of 30 mutants.
- The test-mode reset bypass is merged into AND-OR gates by synthesis, so the
  raw reset reaches the partitions' reset pins in the netlist.
- Mutants of `bank_pair`: 25 of 30 through its own five bench runs (bar
  85%); the five survivors change nothing at its ports by our reading.
- RTL freeze is not declared (three RTL changes are called for), and `make
  signoff` has not been run end to end from a clean checkout: its steps were
  run one by one on this commit's flow.
- Every miss stands in `signoff/pending` with its figure.

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and streaming, Verilator, and rumur for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design, bench, coverage and mutants of the RTL; bank_pair through global placement with its gates; equivalence of that netlist; early sign-off of every level; floorplan check, the supply feed points against the die, and the checks' self-tests |
| `make place-LEVEL` | synthesis and placement of `bank_pair`, `parity_bank` or `bank_group` |
| `make route-LEVEL` | the layout of one level to GDS, through the repair stage on the routed design |
| `make signoff` | every level from synthesis to GDS, the sign-off command on each, and the own checks below |
| `make scan-LEVEL`, `make reset-xcheck` | scan shift through every chain of the routed netlist, and no unknown control output after reset (RTL and gates), in the four-state simulator |
| `make flat-timing` | setup at SS and hold at FF in every mode across the hierarchy, from every level's routed netlist and parasitics |
| `make clock-LEVEL` | clock insertion delay and skew of a level's routed layout |
| `make targets` | utilization, SLVT share, channel widths, the reserved M6 third, the IR sum and the lookup latency |
| `make model` | the protocol models (outside CI) |
| `make sim-4state TEST=NAME` | one bench run in the four-state simulator |

CI runs `.ci/run`, which installs what it uses and then calls `make ci`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the internals, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/top_notes.rst](doc/top_notes.rst): the top level's microarchitecture
- [doc/flow_notes.rst](doc/flow_notes.rst): constraints, budgets, floorplan numbers
- [model/README.rst](model/README.rst), [tb/README.rst](tb/README.rst)
