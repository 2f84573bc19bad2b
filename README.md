# Jelgava-HTB bank group

`bank_group` is one erasure-coded exact-match hash table bank group of a
data-center switch: 2,048 buckets of four 128-bit entries striped over eight
data banks and a parity bank that holds their XOR, two lookups per cycle at
1.0 GHz, and a read-modify-write update port. When both lookups want the same
bank, the second is rebuilt from the other seven banks and the parity bank.
It is built in ASAP7 as a top level with two hardened partitions, `bank_pair`
(placed four times) and `parity_bank`, with 36 `fakeram_256x128` macros.

![bank_group routed](doc/images/bank_group_routed.png)

The picture shows the routed base top of run F54: the four pairs and the parity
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

A due forced slot (an update read or write, a repair, or an update replay
that has waited 16 cycles) goes at most four slots after it becomes due when
no more than two parity errors fall within 12 cycles. From its fourth slot
of waiting it goes even while a lookup has used its stall budget, so rows
that stay flagged, such as rows whose parity-bank word is flipped, cannot
hold an update or a repair for as long as their lookups come (doc/plan.rst,
Forced slot). Lookups of a flagged row share the row's replay. With both
lookups in one bank at different rows, a lookup of the flagged row issues
blind once the row's replay is known clean, or gives its slot to the row's
ready repair when the replay is not clean (early repair). One pipe issues
while the other waits only where no waiting lookup of the other pipe is at
its bucket (doc/plan.rst, Replay, Repair write and Stall budget). The
directed tests `forced_behind_errors`, `unrepaired_rows`,
`flagged_replay_hold`, `join_hold`, `starvation_rebuild`, `three_rows`,
`update_order` and `update_starvation` pass on both revisions
(tests/known_misses/README.rst, runs/parity_bounds.rst). `ce5_full_rate`
and `two_flips`, cases of two parity errors at full rate, fail by one cycle
and are listed.

The figures below come from the layouts that make gives with the scripts of
commit 2254a10: F54 (base top) and R35 (final top), laid out from an empty
build folder with every level. Both tops meet setup and hold at sign-off in
every mode and in flat timing. Both stay open on the physical classes
listed below the first table, so neither is signed off. The partitions'
layouts are those of the earlier runs, and their sign-off was run again
with the tops' (S99 to S102). Only SIGNOFF PASS is signed off.

| Level | Base revision | Final revision |
|---|---|---|
| `bank_pair` | SIGNOFF PASS (S99) | SIGNOFF PASS (S101), the same layout as the base |
| `parity_bank` | SIGNOFF PASS (S100) | not signed off: static drop on VSS 1.71% (at most 1%), every other check passes (S102) |
| `bank_group` (top) | not signed off: SIGNOFF OPEN on F54 (S105), with routing, DRC, LVS and slew open and listed, timing, mutants (28 of 30) and levels passing | not signed off: SIGNOFF OPEN on R35 (S106), with routing, DRC, LVS and slew open and listed, and levels on the parity partition; timing and mutants (27 of 30) pass |

Runs with `--release` exist only for the layouts of release 1.1 (F31 and
R11, S29 to S32, S43, S45), all listed in the Releases below.

Each physical class is listed in `signoff/pending` with its figure and
cause, and runs/top_closure.rst and runs/exit_slew.rst record the attempts
at each:

- Slew: 2 pins over the limit on each top (up to 338 ps on the base, 347 ps
  on the final), on nets that the routed stage's last step leaves. That
  step gives the drivers of the pins over the limit the SLVT cell of their
  footprint, and breaks exit wires of 150 um or more into stages whose
  repeaters stand in the column and the channels (doc/plan.rst, Long
  wires).
- Routing: 14 failing rule items in the base (S105) and 18 in the final
  (S106), at the column's east part near y 133 to 146 and 222 to 223 um,
  in the final also in the column near y 228 to 237 um, where the repair
  after the clock tree fills 92 to 100% of the area, and at `u_pair3`'s
  south edge.
- DRC and LVS: the same markers, seen in the GDS (6 DRC markers and 13
  shorts in the base, 4 DRC markers and 14 shorts in the final; the DRC deck
  ran on 320 of the die's 1,596 windows in each run).
- `m6_top_wires`: 15 (base, F54) and 12 (final, R35) top M6 shapes over
  the partitions' rims, the router's via pads on M5 pins, and in the base
  3 shapes of one such via pad in a reserved band.

| Target | Limit | Base | Final |
|---|---|---|---|
| Lookup rate, one update per 16 cycles | at least 1.9 per cycle with keys spread over the banks | 2.0 (S105, `+test=workload`) | 2.0, also with the scrubber on (S106) |
| Lookup latency, direct or rebuilt | at most 14 cycles | 12 in every bench run (S105); 15 in the directed tests `ce5_full_rate` (8 of 522 lookups) and `two_flips` (9 of 414) of two parity errors at full rate (`make known-misses`, listed) | 12 in every bench run (S106); the same in the same two tests (`make final-known-misses`, listed) |
| Setup slack at SS, bank_pair | 0 | +33.8 ps (S99) | +33.8 ps (S101) |
| Hold slack at FF, bank_pair | 0 | +7.7 ps (S99) | +7.7 ps (S101) |
| Setup slack at SS, parity_bank | 0 | +18.0 ps (S100) | +22.2 ps (S102) |
| Hold slack at FF, parity_bank | 0 | +5.9 ps (S100) | +8.1 ps (S102) |
| Setup slack at SS, top | 0 | +26.6 ps (S105; F54) | +19.9 ps (S106; R35) |
| Hold slack at FF, top | 0 | +13.4 ps (S105) | +13.7 ps (S106) |
| Flat timing across the hierarchy, every mode | 0 | setup +10.4 ps at SS, hold +6.6 ps at FF (`make flat-timing`, F54) | setup +10.1 ps at SS, hold +7.5 ps at FF (`make final-flat-timing`, R35) |
| Slew at SS, top | at most 320 ps | 338 ps, 2 pins over (S105) | 347 ps, 2 pins over (S106) |
| SLVT share per level | at most 28% | 9.0%, 4.9%, 22.7% of cells (pair, parity, top; `make targets`, F54) | 9.0%, 6.1%, 24.9% (`make final-targets`, R35) |
| Utilization, partitions | 55% | 51.6% (pair), 54.7% (parity), macros counted, measured on the base netlist (`make targets`) | 51.6% (pair), 54.8% (parity) |
| Top channels | at most 12 um | 10.824 um at most (`make targets`) | same floorplan |
| Power at TT, whole block | none | 292 mW (S105) | 293 mW (S106) |
| Static IR drop, partition plus top | at most 3% on each rail | 2.05% (VDD, pair plus top), 2.40% (VSS, parity plus top), from S99, S100 and S105 (`make targets`) | 2.07% (VDD, parity plus top), 3.45% (VSS, parity plus top: over), from S101, S102 and S106 (`make final-targets`) |
| Scan shift through every chain | every chain | 4, 4 and 24 chains pass on the routed netlists (`make scan-LEVEL`; the top on F54) | 4, 4 and 24 chains pass (`make final-scan-LEVEL`; the top on R35) |
| Control outputs after reset | never unknown | pass on the RTL and the gates (`make reset-xcheck`) | pass on the RTL and the gates (`make final-reset-xcheck`) |
| Scrubber coverage, repair, syndrome, restart, workload | pass | | pass, with lookup rate 2.0 and latency 12 with the scrubber on (`make final-bench-runs`) |

The SRAM has a typical-only timing model, derated 10%, so every slack through
it is an estimate. Sign-off run figures are kept in `runs/signoff.csv`, and
every run is listed in `runs/README.rst` with its record.

Equivalence of the final revision against the base with the scrubber off
is proved at RTL for every unit, the parity partition, the configuration
ring and the whole top included (`make final-equiv-off`, 4 minutes,
runs/final_equivalence.rst). Where the equivalence tool could not find a
fact, the fact is a property of one revision proved by the open model
checker, and the proof uses a stand-in with that fact built in. The top
is compared with its partitions as boxes, and `bank_pair` is the same
file in both revisions. The self-test catches four broken copies of the
final RTL.

## Open

- The top's slew, routing, DRC, LVS and `m6_top_wires` in both revisions,
  as above. Wide exit wires held to M4 to M7 leave more pins over the slew
  limit (F33, S46), the router's marker mending step on the routed
  databases leaves the markers where they are (F34, R15), and routing the
  nets of the failing routing items again adds markers (F35), so none of
  them is kept (runs/closure_attempts_4.rst). The final top's routing items
  are over the bar of the layouts before the flagged-stream rules (18
  against R23's 12): holding the column's densest spot to half its area in
  placement (R36) or spreading it after the clock tree (R37) cost 25 to
  27 ps of setup and raised the router's count of markers, and R37 left
  more items at that spot, not fewer (runs/exit_slew.rst).
- Steps that keep the tops' timing in both revisions (runs/final_revision.rst,
  runs R8 to R11, and runs/parity_bounds.rst). Synthesis bounds the paths
  through every partition's flags at 400 ps (`constraints/bank_group_synth.sdc`,
  `eco/final_synth.sdc`), because it sees neither their wire nor the pairs'
  clock latency and would otherwise build the flag's logic for area. The
  top's repairs price 1% of the period at 10% of cell area from detailed
  placement on, the routed repair leaves out repair_design and keeps 15 ps
  of hold margin (tools/pnr_extras.tcl), and a scripted step after it puts a
  repeater in front of three scan inputs of `u_pair0` and drives late scan
  outputs from the repeater at the partition's pin (`flow/bank_group/eco.tcl`).
- The final parity partition (layout R2) misses its static drop on VSS
  (S102, in the first table) under the top's M6 band between its upper
  macros, where it has no M6 straps and where 902 of its busiest registers
  sit. Holding that strip's density empties it but fails routing with M6
  shorts at the macros' outer edges (R4, R5). Trading those registers for
  gated ones outside it leaves 21,925 gcell edges short of tracks (R9).
  Keeping only the busy key line registers out of the strip's middle by
  placement regions cuts the strip's current at placement to about 0.3 mW,
  but leaves 64 to 221 gcell edges short at the partition's east mouth and
  a route that extraction refuses (R12 to R14, runs/closure_attempts_4.rst).
  Every timing, routing and layout check of its sign-off passes. With the
  final top's own drop, the VSS drop of the parity partition and the top
  together is over its 3% (in the second table, `make final-targets`), and
  the final top's levels check fails on the parity partition's run.
- Lookup latency with two parity errors and a lookup offered in every cycle:
  two directed tests (`make known-misses`, tests/known_misses/README.rst)
  fail their bound on both revisions, by one cycle (figures in the second
  table), and `forced_behind_errors`, which checks the forced read and not
  latency, has one lookup at 15 cycles in 6 of its 297 runs, where the two
  errors fall one to three cycles apart around the moment the insert
  becomes due. In case CE-5 a forced slot just before two replays holds the
  lookups behind them, because the forced slot is decided before those
  flags are known, and no slot rule can keep the bound there (doc/plan.rst,
  Stall budget). In the pipeline model's two-flip case a replay need
  already queued leaves while a lookup has used its stall budget, so
  lookups are held for three slots (budget two), as the model's two-flip
  run fails (model/README.rst, Results). Seven other stall rules in the
  pipeline model keep neither case (model/README.rst, Other stall rules).
  The directed CE-5 case of the main bench, with a few filler cycles,
  passes in 14 cycles.
- Mutants: the whole runs catch 28 of 30 on the base top (S105) and 27 of
  30 on the final (S106), over the bar of 26, but three kinds survive and
  no test catches them yet: bit 0 of the parity partition's update way
  stuck at 1 in the compare that picks the way its write takes (both
  revisions), bit 1 of the scheduler's `record_update` stuck at 1 in its
  reset branch (both revisions), and bit 0 of the parity operation stuck
  at 0 in the scrubber's compare that marks a parity row written (final).
- Counter reads after a core reset (review case S14): `make reset-counters`
  reads zero in all 50 reads of `counter_reset` (both revisions) and of
  `scrub_reset` (final revision), and CI runs it.
- Port paths into a partition read up to 30 ps worse at sign-off than in
  the flow, because sign-off's extraction spreads a long wire's capacitance
  along it (runs/port_rows.rst). The routed stage removes buffer rows at
  input ports under 50 ps of slack, but the flow itself times those paths
  optimistically.
- Words that only rebuilt lookups read (a parity-bank word, for example)
  are never repaired by lookups, so rows with such a word stay flagged and
  each of their lookups is a parity error. With three or more such rows in
  turn, lookups take up to 17 cycles (`unrepaired_rows`, which the
  interface allows for more than two errors within 12 cycles), while
  updates still get their forced slots.
- A forced slot issues pipe 0 on another bank than the forced one without
  checking pipe 1's skid buffer for a lookup of pipe 0's bucket, so pipe 0
  could pass an older lookup of its bucket on pipe 1 there. A probe of 756
  cases on the bench found no failure, and no test drives the case.
- The pipeline model (model/) follows the RTL of 0587330, and `make -C
  model` fails: the two-flip run on its known stall-budget case, and the
  one-flip runs on covers that three lookups cannot reach, among them the
  overdue slot and the early repair (`make -C model due-slots` reaches the
  overdue slot with the counts cut). The skid buffers' buckets and four
  older details are not modelled (model/README.rst, Left out).
- The main bench keeps its ordering floors per bucket, so only the
  directed test `update_order` checks the order across buckets
  (tb/README.rst).
- Not done for these layouts: a clean checkout, `--release` runs, and the
  hand-off views.

## Releases

Release 1.1 is commit 22caa1e, with the tops F31 and R11. It has neither
the counter fix nor the update-order fix, so its counter reads after a core
reset can be stale, and a later update can become visible before an
earlier move. The commits after it carry both fixes (from 8cf8b9e and
b577e0a), the fix for updates behind joined lookups (from d892604), the
flagged-stream rules (from 22df0eb) and the forced-slot wait count, early
repair and skid buckets (from 59c60e3 to 0587330), and are not released. For release
1.1, `make signoff` from a clean checkout reproduced that release's figures
(runs/clean_checkout.rst) for both revisions on df61957, whose netlists and
layouts 22caa1e keeps: in the clone of df61957, a checkout of 22caa1e
rebuilt no stage of either revision (C2, C3). Every miss is listed in
`signoff/pending` with its best figure and cause, except the final top's
mutants item, which failed in S42 on a loaded machine and passed alone
(S44) and in the final top's `--release` run (S45). Signed off, also with
`--release`: `bank_pair` in both revisions and `parity_bank` in the base.
Not signed off: both tops and the final `parity_bank`. Early silicon takes
the base revision.

Release 1.0 is commit ed72b9f. Its base revision is the one above, and its
final revision's figures come from layouts R7 and older, which no clean
checkout has rebuilt.

## Using it

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and streaming, Verilator, and rumur for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the CI test: lock, design, bench, coverage and mutants of the RTL; lock, design, bench and mutants of the final revision; the counter, update-order, flagged-stream and parity-bound directed tests on both revisions; bank_pair through global placement with its gates; equivalence of that netlist; early sign-off of every level; floorplan check, the supply feed points against the die, and the checks' self-tests |
| `make place-LEVEL` | synthesis and placement of `bank_pair`, `parity_bank` or `bank_group` |
| `make route-LEVEL` | the layout of one level to GDS, through the repair stage on the routed design |
| `make signoff` | every level of both revisions from synthesis to GDS, the sign-off command on each, and the own checks below |
| `make final-src`, `make final-bench`, `make final-bench-runs` | the final revision's sources (the frozen RTL and testbench with the patches in `eco/`) in `build/final/src`; its lock, design, bench and mutants; the same without mutants |
| `make final-route-LEVEL`, `make final-signoff-LEVEL` | a level of the final revision to GDS in `build/final`, and its sign-off |
| `make final-scan-LEVEL`, `make final-reset-xcheck`, `make final-flat-timing`, `make final-targets` | the own checks on the final revision's RTL and layouts |
| `make final-equiv-off`, `make final-equiv-off-selftest` | the final revision's RTL against the base with the scrubber off, unit by unit, one line per unit, failing on a unit that differs, fails or stays undecided; and the check that four broken copies of the final RTL fail it |
| `make known-misses`, `make final-known-misses` | the directed tests of the known misses (tests/known_misses/README.rst) on the base and the final RTL, one line each with the figure and its bound; they fail, as listed in `signoff/pending` |
| `make reset-counters` | the counter reads after a core reset on both revisions (CI runs it) |
| `make update-order` | the order in which a move and a later update of another bucket become visible, on both revisions (CI runs it) |
| `make flagged-streams`, `make parity-bounds` | streams of lookups of flagged rows beside rebuilt lookups, a move and an insert; and updates, repairs and lookups behind parity errors, on both revisions (CI runs both) |
| `make scan-LEVEL`, `make reset-xcheck` | scan shift through every chain of the routed netlist, and no unknown control output after reset (RTL and gates), in the four-state simulator |
| `make flat-timing` | setup at SS and hold at FF in every mode across the hierarchy, from every level's routed netlist and parasitics |
| `make clock-LEVEL` | clock insertion delay and skew of a level's routed layout |
| `make targets` | utilization, SLVT share, channel widths, the reserved M6 third, the IR sum and the lookup latency |
| `make handoff` | for both revisions, every level's GDS, abstract, timing models at SS, TT and FF, netlist, parasitics and per-mode SDC in `build/handoff/` (doc/integration.rst) |
| `make pin-order`, `make pin-order-check` | the partitions' pin orders into doc/pin_order.rst, and the check that the committed file matches a fresh run |
| `make readme-picture` | the picture above, from the routed top |
| `make model` | the protocol models (outside CI) |
| `make sim-4state TEST=NAME` | one bench run in the four-state simulator |

CI runs `.ci/run`, which installs what it uses and then calls `make ci`. The two benches and the layout steps run side by side there, and each step's output is printed once all have ended.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the internals, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [doc/top_notes.rst](doc/top_notes.rst): the top level's microarchitecture
- [doc/flow_notes.rst](doc/flow_notes.rst): constraints, budgets, floorplan numbers
- [doc/integration.rst](doc/integration.rst): hand-off views, clocks, resets, budgets, power, reserved M6 tracks and scan for chip integration
- [doc/pin_order.rst](doc/pin_order.rst): every partition pin's edge, layer, order and position (generated)
- [model/README.rst](model/README.rst), [tb/README.rst](tb/README.rst)
