# Jelgava-HTB bank group

`bank_group` is one erasure-coded exact-match hash table bank group of a
data-center switch: 2,048 buckets of four 128-bit entries striped over eight
data banks and a parity bank that holds their XOR, two lookups per cycle at
1.0 GHz, and a read-modify-write update port. When both lookups want the same
bank, the second is rebuilt from the other seven banks and the parity bank.
It is built in ASAP7 as a top level with two hardened partitions, `bank_pair`
(placed four times) and `parity_bank`, with 36 `fakeram_256x128` macros.

![bank_group placed](doc/images/bank_group_placed.png)

The picture shows the placed top: the four pairs and the parity partition as
blocks, the top's own logic in the west column, and the reserved M6 bands.

## Status

The trial netlist is in: specification, protocol models, RTL of every level,
the self-checking testbench, constraints by mode, and every level placed at
1.0 GHz. Nothing is routed yet, so nothing is signed off. See "Open" below.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookup rate, one update per 16 cycles | at least 1.9 per cycle | 2.0 | bench `+test=workload` (signoff `bench`), see runs/ |
| Lookup latency, direct or rebuilt | at most 14 cycles | 12 | bench `+test=workload` |
| Placed setup slack at SS, bank_pair | WNS no worse than -50 ps | +29.2 ps | `make place-bank_pair`, run P1 |
| Placed setup slack at SS, parity_bank | WNS no worse than -50 ps | +33.8 ps | `make place-parity_bank`, run P1 |
| Placed setup slack at SS, bank_group | WNS no worse than -50 ps | +11.7 ps | `make place-bank_group`, run P1 |
| SLVT share per level | at most 28% | 6.4%, 2.2%, 6.3% | run P1 |
| Utilization of partitions (final netlist) | 55% | 50.9% (pair), 61.9% (parity), placed only | run P1 |
| Top channels | at most 12 um | 6.48 to 10.8 um | `flow/plan.json`, floorplan check |
| Static IR drop | 3% per rail (1% partition, 2% top) | not measured | open |
| Sign-off | SIGNOFF PASS at every level | not run whole | open |

Placement figures use ideal clocks and placement parasitics, so they are
estimates until the clock tree and routing are in. The SRAM has a
typical-only timing model, derated 10%, so every slack through it is an
estimate too. Run records are in `runs/`.

## Open

- Clock trees, routing, GDS and a whole `signoff` run of every level.
- IR drop, hold at FF, DRC and LVS: not run.
- Mutants: 22 of 30 caught (bar 26) and 13 of 20 in control logic (bar
  14). The survivors need better tests. They stand in `signoff/pending`.
- The M6 channel routing of the broadcast buses is not checked until global
  route of the top.

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and streaming, Verilator, and rumur for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design, bench, coverage and mutants of the RTL; bank_pair through global placement with its gates; equivalence of that netlist; early sign-off of every level; floorplan check and the checks' self-tests |
| `make place-LEVEL` | synthesis and placement of `bank_pair`, `parity_bank` or `bank_group` |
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
