First placements (P0, P1)
=========================

P0 stands for the first placements of the top, made while its RTL was still
being written, so their databases were not kept. In the first, the seeded CRC
was the serial loop over the 104 key bits, which synthesis kept as a chain of
35 XOR levels into the bucket register, and the top missed by 545 ps there.
In another, the pair's flag pins sat at the west end of its north edge, so
the mirrored copies put them about 500 um from the top column, and the replay
flag path missed by 280 ps. The last one before P1, with the RTL of 15:26
but before the final pin and fan-out changes, missed by 136 ps.

For P1 we wrote the CRC as one XOR equation per hash bit, computed from the
key and the seed registers, moved the pair's flag pins to the east end of its
north edge, so that in every orientation they lie near the parity column and
within about 300 um of the top column, and raised the partitions' input budget
from 650 to 800 ps, because the key broadcast to ``u_pair3`` could not fit in
650 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - SLVT
     - Utilization with macros
     - WNS func (ps)
   * - bank_pair
     - 9,592
     - 11,626
     - 6.4%
     - 50.9%
     - +29.2
   * - parity_bank
     - 20,792
     - 23,517
     - 2.2%
     - 61.9%
     - +33.8
   * - bank_group
     - 15,788
     - 26,678
     - 6.3%
     - 86.2%
     - +11.7

The replay flag path (finding R7) was timed at P1 from each partition's flag
register to the top's command registers: ``u_pair0`` +182 ps, ``u_pair1``
+127.8 ps (its worst endpoint, in the scheduler, from
``build/bank_group/5_dplace_func.rpt``), ``u_pair2`` +187 ps, ``u_pair3``
+97 ps, ``u_parity`` +167 ps. The flag therefore stays unregistered in the
top, and the replay goes out at c+4.

Not checked in these runs: hold, clock tree, routing, congestion. The figures
come from ``build/LEVEL/5_dplace_func.rpt`` of ``make place-LEVEL``. The five
flag-path slacks came from a separate report script that is not part of the
flow, so they are not reproduced by a make target.
