parity_bank and the top through routing (runs Q1 to Q3, T1)
===========================================================

Q1: congestion over the SRAM rows
---------------------------------

The first global route of the parity partition (the RTL before the replay
queue) stopped with GRT-0116: 24% of the partition over capacity, with 1,597
nets across the lower edge of the upper SRAM row against 1,441 tracks. We set
the global-route adjustment for this partition from 0.25 to 0.1, since the
crowded edges are M3 and M5 over and beside the SRAMs. The partition then
routed with WNS +2.0 ps, hold +10.1 ps and no DRC marker, with 226 tracks
over the derated capacity, all with free tracks left.

Q2: hold in the test modes
--------------------------

With shift-mode scenes in the hold repair, as for the pair, the partition
lost 16 to 37 ps of setup (TNS down to -7.5 ns): the input registers needed
four hold buffers at FF, which cost 134 ps at SS against a 120 ps window.
This was not kept. The parity partition repairs hold in the flow mode only,
and its test-mode input hold stays a known miss until its input window is
widened.

Q3: the replay queue
--------------------

The RTL change of the replay queue added a previous-row register and three
key stages (32,300 cells). The partition then had 1,644 nets across that
edge for 1,642 tracks, and global route stopped at every adjustment tried
(0.1 and 0). With congestion allowed in the first global route, detailed
route still ended with no violation: WNS +8.6 ps, TNS 0, hold +5.8 ps in the
flow mode, 680 tracks over the derated capacity on 589 edges, two of them
short of real tracks. The real fix is a wider parity partition, which the
plan's area table already calls for (64 to 68% utilization in today's
outline). It is not done.

Q4 and Q5: whole sign-off runs
------------------------------

Q4 was the first whole run of the partition (the 17:16 layout). It failed
setup by 3.5 ps at SS on four input registers (``write_entry[109]`` to
``write_entry_c1[109]``), hold by 7.0 ps in the test modes at FF on 26 input
registers, and the port-buffer rule on 15 ``pair_bus`` inputs, whose buffers
setup repair had taken out again (RSZ-0059). Two case-analysis lines of the
test modes also lacked their own comment. We kept the port buffers under
``dont_touch``, buffered again every input that repair reconnected straight to
logic, and gave each case analysis its own comment.

Q5 is the layout of 18:15 on the RTL with the joins' repairs. It passed
setup (+1.1 ps), routing (no router violation), DRC apart from the kit's
stock markers, LVS, the static drop (0.79% against 1%), the exceptions and
the port buffers. It failed:

- hold in shift and capture at FF, -7.1 ps on 139 input endpoints
  (``cmd_replay_skip_ways[2]`` to ``command_c1[15]``), the miss of Q2;
- the clock-pin slew at TT, 73.3 ps against 60 ps on 7 of 7,983 pins
  (``write_entry_c3[15]/CLK``), not analysed;
- the slew of one pin at SS, 329 ps against 320 ps (``remap16577/B``),
  probably behind a buffer added after ``repair_design``;
- mutants (the bench) and the run record.

T1: the top's global route
--------------------------

The top was placed and given its clock tree with the views of the routed
partitions: WNS +4.8 ps after placement (ideal clocks), +0.2 ps after the
tree, hold +6.1 ps. The top's registers are balanced against the partitions'
insertion delay (about 200 ps in the pair, 250 ps in the parity partition),
so the core clock latency spans 337 to 618 ps. The ring clock's tree has 179
to 182 ps.

Global route failed (GRT-0116): 23% of the die over capacity, 1,829% at the
column's north-east corner. 3,537 nets must cross the column's east edge,
where the router counts 1,414 tracks. The only horizontal routes out of the
column are the three channels and the top's 6.4 um M6 band over each pair
row, since M7 runs north and south and the partitions block M1 to M5 and all
of M6 but that band. This is review finding R9. No detailed route, GDS or
sign-off of the top was run.
