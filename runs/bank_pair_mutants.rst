Mutants of bank_pair (run S13)
==============================

Sign-off run S11 left ``bank_pair`` OPEN on its mutants, 25 of 30 caught
against a bar of 26. Three of the five survivors changed the enables of the
pair's macros in cycles where no read or write was commanded:

.. code-block:: text

   9,all,survived,,"rtl/bank_pair.sv:116: 'op_c1[b] == BANK_WRITE' stuck at 1 ... g_bank[0].g_way[3].write"
   11,all,survived,,"rtl/bank_pair.sv:117: op_c1[0] stuck at 1 in 'op_c1[b] == BANK_READ' ... g_bank[0].g_way[0].access"
   19,all,survived,,"rtl/bank_pair.sv:116: 'op_c1[b] == BANK_WRITE' stuck at 1 ... g_bank[0].g_way[2].write"

Mutant 11 enables a macro in every idle cycle. Mutants 9 and 19 write in
reset, where the scheduler already drives the clear's all-ways mask while
the command copies hold the banks idle, and they write the same zeros that
the clear writes afterwards. None of them changes a result, but each one
spends macro power that the power and static-drop figures do not count.

The plan now states when a macro may be enabled (doc/plan.rst, Macro
enables), and the testbench fails when any macro is enabled in reset or
while the bank group is idle. We reran the bench and the mutants alone:
``signoff run signoff/bank_pair.toml --only bench,mutants -j 4``.

.. code-block:: text

   PASS  bench        8 of 8 items passed, 78 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants caught
     - Control mutants caught
   * - S11
     - 25 of 30
     - 17 of 20
   * - S13
     - 28 of 30
     - 20 of 20

The mutants check failed only on the pending row, which asked to be
removed. The two survivors, 17 (bit 459 of the pair bus inverted) and 25
(``bus_select_c2`` of bank 1 reset to one), change nothing at the bank
group's ports. They are described in tb/README.rst. The other checks of
``bank_pair`` were not part of S13, nor were the gate-level runs.
