The flow's timing against sign-off on F23 (run C1)
===================================================

The flow's last report on F23 read setup -8.9 ps at SS and sign-off run S12
read -22.1 ps on the same path. C1 loaded F23's routed top into the router's
timer, once in sign-off's way (its SPEF, its copy of the sequential Liberty,
SDC mode ``func``, SS alone, SPEF read again after the SDC) and once in the
flow's (``flow::load`` of 9_eco at SS and FF with the shift scene, the flow's
SPEF). Sign-off's way gave back S12's path:

.. code-block:: text

   sign-off S12 (OpenROAD's timer)   -22.1 ps  TNS -873.2  105 endpoints
   C1, same settings, OpenROAD       -22.1 ps  TNS -873.2  105 endpoints
   C1, same settings, router's timer -22.6 ps  TNS -907.7  108 endpoints
   C1, the flow's settings           -8.9 ps   TNS -94.4   25 endpoints

Each setting was then put back to the flow's alone. Only the parasitics moved
the slack (doc/plan.rst, flow timing against sign-off). The path's trunk net
into ``u_pair1`` shows why:

.. code-block:: text

   sign-off  *RES 3 *20819:20 *20819:22 932.683     (14.9 of 17.4 fF at node 22)
   flow      24 resistors of 17 to 49 ohm, 1,106 ohm and 16.9 fF in all

The router's extraction splits wires at 50 ohm. With ``-max_res 1000`` the
path read -11.2 ps and with ``-max_res 100000`` -15.4 ps, so the top now
extracts with the larger limit. Coupling options (``-cc_model 10
-context_depth 5``) and sign-off's cut resistance on V9 changed nothing.
The same session also showed a trap: the platform's RC settings sourced before
any Liberty set the cut resistances in ohms where kilohms are meant, and the
top then read +13.5 ps. Extraction in the flow now stops on that.

.. list-table::
   :header-rows: 1

   * - Figure on F23
     - Flow before
     - Flow after
     - Sign-off
   * - setup, worst path (ps)
     - -8.9
     - -15.4
     - -22.1 (S12)
   * - setup TNS (ps)
     - -94.4
     - -339.0
     - -873.2 (S12)
   * - hold, worst over SS, FF and shift (ps)
     - +2.6
     - +2.6
     - +3.3 at FF (S12)

The "after" column is the flow's extraction with its new options on F23's
database, in the flow's own load. No layout was run with it, so the routed
repair on the new extraction is untried, and its 2 ps margins are below what
the plan derives (10 ps setup, 5 ps hold). The global-route comparison rests
on the estimate of the saved ``7_groute.odb``, which reads 16.6 ps worse than
the stage's own session. TT was not compared.
