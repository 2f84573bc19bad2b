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
1.0 GHz within 5% of the period. The first full pass has begun: `bank_pair`
is routed and its whole sign-off run fails only on mutants and on the missing
run record; `parity_bank` is routed and its whole sign-off run also fails on
test-mode hold at its inputs and two slew items; the top is placed with its
clock tree but does not route globally (review finding R9). Nothing is
signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate, one update per 16 cycles | at least 1.9 per cycle | 2.0 | bench `+test=workload` |
| Lookup latency, direct or rebuilt | at most 14 cycles | 12 | bench `+test=workload` |
| Placed setup slack at SS, every level | WNS no worse than -50 ps | +29.2, +33.8, +11.7 ps | P1 |
| Routed setup slack at SS, bank_pair | 0 | +15.6 ps | B7, sign-off |
| Routed hold slack at FF, bank_pair | 0 | +0.07 ps (shift) | B7, sign-off |
| Routed setup slack at SS, parity_bank | 0 | +1.1 ps | Q5, sign-off |
| Routed hold slack at FF, parity_bank | 0 | -7.1 ps (shift and capture) | Q5, sign-off |
| SLVT share per level | at most 28% | 6.4%, 2.2%, 6.3% | P1 |
| Utilization of the pair (final netlist) | 55% | 52.0% | B7, sign-off |
| Utilization of the parity partition | 55% | 71.1% | Q5, sign-off |
| Top channels | at most 12 um | 6.48 to 10.8 um | `flow/plan.json` |
| Static IR drop, bank_pair | 1% of 3% | 0.42% | B7, sign-off |
| Static IR drop, parity_bank | 1% of 3% | 0.79% | Q5, sign-off |
| Static IR drop, top | 2% of 3% | not measured | open |
| Sign-off | SIGNOFF PASS at every level | bank_pair 26 passed (mutants, record failed); parity_bank 23 passed; top not run | B7, Q5 |

Figures are those of the runs named, recorded in `runs/`, on the commit that
carries this README. Placement figures use ideal clocks and placement
parasitics. The SRAM has a typical-only timing model, derated 10%, so every
slack through it is an estimate.

## Open

- The top does not route globally: 3,537 nets must leave the west column
  over about 1,414 tracks (R9). The floorplan change in the plan (wider
  channels, a wider top M6 band over each pair row) is not built yet.
- The parity partition routes only with congestion allowed in its first
  global route (four edges short of real tracks), its test-mode input hold
  misses by 7.1 ps, and two slew items fail. Its outline is too small for
  55% utilization (71.1% now) and should widen by 10 to 15 um.
- Mutants: 25 of 30 caught (bar 26). Three survivors need better tests, and
  two change nothing at the ports by our reading of their netlists.
- One pipe 1 lookup took 15 cycles in a double-fault phase of an
  intermediate bench version, on the current design. The bench's allowance
  counts repeated errors in one bank and row as one, so it is not yet known
  whether this is the listed case of more than two stolen slots or a real
  latency fault.
- Every miss stands in `signoff/pending` with its figure.
- No `runs/signoff.csv` record yet, no flat timing across the hierarchy, no
  scan shift simulation, no four-state reset check script, no `make signoff`
  from a clean checkout.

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
