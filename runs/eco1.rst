ECO 1
=====

ECO 1 adds ``STATUS.DRAINED`` (``STATUS[3]``) to release 1.4 as a metal-only
change. ``eco/eco1_rtl.patch`` and ``eco/eco1_test.patch`` are applied by make
to a copy of the released RTL, testbenches and cases under ``build/eco1/``,
and the copy is synthesized there. ``flow/eco1.tcl`` reads release 1.4's final
database and builds the patch's logic from the nearest unused spares: the drain
flag (a NAND2 and a NOR2 beside ``asrc_out``), bit 9 of the status register (a
spare flop on ``clk``), its two-flop ``pclk`` synchronizer (spare flops beside
the one of ``STOPPED``, with an inverter after each stage for the true
output) and the read of ``STATUS[3]`` (a NAND2, two NOR2 and an AO21 that ORs
the read into the next state of ``apb_prdata[3]_reg``). Each spare keeps its
name, since a renamed cell counts as removed and added in the frozen check,
and equivalence pairs the flops with the patched netlist's registers by their
logic. A new data pin under 15 ps of hold on the placement estimate gets a
spare delay cell, and a new net's load over 240 ps of slew at SS gets a spare
buffer at the midpoint. The touched nets alone are routed again, in one
incremental global route and a detailed route.

Attempts
--------

The first ECO, on route-17's final database (commit 232d13d), routed clean
but left its 12 new nets without wires: the script opened the incremental
global route after its edits, and the router takes only the nets that change
while it is open. Sign-off's ``lvs`` found 12 nets open and ``parasitics`` 12
nets unrouted, while equivalence, frozen, crossings and slack passed. The
script now opens it ahead of the edits (d957dfb).

The second, on route-18's final database (commit 212484d), failed
``electrical`` only: the crossing net ``eco1_status_level`` runs 130 um from
the core flop beside ``asrc_out`` to the synchronizer beside the APB logic on
one INVx1, and read 520 ps of slew at SS against 320 ps. The script now
buffers a new net's far load with spare buffers (00d4e92), two on that net
(700 ps to 224 ps on the placement estimate).

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst spare_26_flop_1/D 0.5201 ns (at most 0.32), spare_44_inv_0/Y 0.4467 ns (at most 0.32)

Result
------

The third, on route-18's final database at commit 00d4e92, gave ``SIGNOFF
PASS asrc_eco1: 29 passed``. It used 13 spares: ``spare_44_flop_1`` holds bit
9 of the status register, ``spare_26_flop_1`` and ``spare_27_flop_1`` its
synchronizer, ``spare_45_nand_0`` and ``spare_45_nor_0`` the drain flag,
``spare_48_nand_1``, ``spare_48_nor_0``, ``spare_48_nor_1`` and
``spare_48_ao_0`` the read of ``STATUS[3]``, ``spare_44_inv_0`` and
``spare_26_inv_0`` the true outputs, and ``spare_40_buf_0`` and
``spare_45_buf_0`` the crossing net. No delay cell was needed (19.2 ps of hold
on the estimate). The ECO from the final database to GDS and views took
22.7 minutes: the ECO stage 14.1 minutes on 8 threads, of it the detailed
route 12 minutes, and the final stage and views 8.6 minutes on 4, with the
base's release run sharing the machine.

.. code-block:: text

   SIGNOFF PASS asrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 393 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32
   note: logic: frozen.except allows 4 changes

``nets_rerouted`` is 32, the number of nets that the script destroyed and
routed again: the new nets, the spare tie nets that lost inputs, and the
existing nets that gained or lost a load (the ``queued`` and ``m_valid_q``
outputs, the STATUS select, the active transfer, ``apb_pwrite``'s buffer, the
APB reset and ``apb_prdata[3]_reg``'s old next state). The cells, their
places, the base layers, pins, outline and clock tree are unchanged.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - release 1.4 base
     - ECO 1
   * - setup SS, TT, FF in ``func``
     - 36.3, 193.1, 268.8
     - 36.3, 193.2, 269.0
   * - hold SS, TT, FF in ``func``
     - 32.9, 17.1, 8.8
     - 32.9, 17.1, 8.7
   * - setup SS, TT, FF in ``shift``
     - 101.7, 387.0, 549.8
     - 101.7, 386.9, 549.8
   * - hold SS, TT, FF in ``shift``
     - 32.9, 17.1, 8.8
     - 32.9, 17.1, 8.7

Every slack is within 0.2 ps of the base's. Clock slew at TT is 51.6 ps, the
drop 1.98% on VDD and 1.86% on VSS, and power 87.38 mW at TT, as on the base.
The three new flops are spare flops with scan enable tied low, so they are on
no chain and not scan-tested. Every own script on the ECO's database passed: clock insertion and skew
(320.3 ps, 68.2 ps on ``clk``), scan shift through all 16 chains, the four-state
reset runs on the patched RTL's netlist and on the ECO's final netlist with the
patched reset bench, the SLVT share (15.63%), the tie and macro input slews,
the spare cells (13 in use) and the floorplan script. The ECO was run on a copy
of route-18's build folder, in which make found every base stage up to date,
and not in one ``make signoff`` with the base. No ``signoff run --release`` was
made on its configuration.

Release 1.5: ECO 1 on both grades (route-20)
--------------------------------------------

On route-20 (commit 0827f07) ``make signoff`` applied the same
``flow/eco1.tcl`` and patches to each grade's final database, the base
grade's in ``build/eco1/`` and the fast grade's in ``build/fast/eco1/``, after
each grade's views. The script took the same spares by query in both grades
for the logic: ``spare_44_flop_1`` (bit 9 of the status register),
``spare_26_flop_1`` and ``spare_27_flop_1`` (its synchronizer),
``spare_45_nand_0`` and ``spare_45_nor_0`` (the drain flag),
``spare_48_nand_1``, ``spare_48_nor_0``, ``spare_48_nor_1`` and
``spare_48_ao_0`` (the read of ``STATUS[3]``), ``spare_44_inv_0`` and
``spare_26_inv_0`` (the true outputs). No delay cell was needed (19.2 ps of
hold at ``spare_27_flop_1/D`` on the estimate, in both grades).

The slew loop on the crossing net ``eco1_status_level`` differed. In the fast
grade it read 700.0 ps, took ``spare_40_buf_0`` at the net's midpoint, read
242.1 ps, took ``spare_45_buf_0``, and ended at 224.3 ps: 13 spares in use. In
the base grade it read 700.0 ps at ``spare_26_flop_1/D`` in each of its six
rounds and put six spare buffers in a chain (``spare_40_buf_0``,
``spare_50_buf_0``, ``spare_48_buf_0``, ``spare_23_buf_0``, ``spare_26_buf_0``,
``spare_27_buf_0``), the last 13.6 um from the flop, before it stopped at its
round limit: 17 spares in use. A fresh session on the base ECO's database with
the same placement estimate reads 24.8 ps at that pin and 242.1 ps at the
worst new-net pin, so the loop's reading in that session was stale, and the
loop does not fail when it ends at its limit. Both are listed in the README;
the chain costs wire and four spare buffers but no check failed on it.

ECO 1 from the start of its script to GDS took 19.5 min (base) and 19.2 min
(fast), to views 24.2 and 23.8 min, with the patched copy's synthesis (about
3 min) ahead of it and the other grade's ECO 1 beside it, on 7 threads each.

Base grade: ``SIGNOFF PASS asrc_eco1: 29 passed``.

.. code-block:: text

   SIGNOFF PASS asrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 361 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - route-20 base
     - ECO 1
   * - setup SS, TT, FF in ``func``
     - 66.3, 204.3, 277.9
     - 66.3, 204.3, 277.5
   * - hold SS, TT, FF in ``func``
     - 32.9, 17.1, 8.3
     - 32.9, 17.1, 8.3
   * - setup SS, TT, FF in ``shift``
     - 180.4, 437.3, 584.0
     - 180.3, 437.3, 583.9
   * - output setup SS, TT, FF in ``func`` (``m_valid``)
     - 173.3, 279.8, 340.7
     - 154.6, 267.6, 332.1

Every register and macro slack is within 0.4 ps of the base's. The output
setup slack of ``m_valid`` fell 18.7 ps at SS, since ECO 1's drain flag loads
``u_out.m_valid_q`` with a spare NAND2 11.7 um away; it keeps 154.6 ps, but
it is outside the 3 ps that ECO 1's target allows, and is listed. The drop
(1.92% and 1.86%), clock slew (52.4 ps), power (87.38 mW) and cell area are
the base's. Every own script on the ECO's database passed: clock insertion
and skew (301.7 ps, 66.7 ps on ``clk``), scan shift through all 16 chains,
both four-state reset runs, the SLVT share (15.61%), the tie and macro input
slews, the spare cells (17 in use) and the floorplan script.

Fast grade: ``SIGNOFF PASS asrc_fast_eco1: 29 passed``, from the
sign-off that ran again at commit e140b41 on route-20's ECO 1 build. The first,
in ``make signoff`` at 0827f07, stopped ``power`` and ``ir`` with an error on
the configuration's workload name (``test=workload``, where the eco's copy
names the run ``test=workload,cases=cases``) and was stopped; every check it
had finished had passed.

.. code-block:: text

   SIGNOFF PASS asrc_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 306 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - route-20 fast
     - ECO 1
   * - setup SS, TT, FF in ``func``
     - 35.3, 164.6, 218.4
     - 35.1, 164.6, 219.4
   * - hold SS, TT, FF in ``func``
     - 24.5, 17.3, 5.9
     - 25.2, 17.3, 5.9
   * - setup SS, TT, FF in ``shift``
     - 100.7, 353.9, 498.8
     - 100.7, 353.8, 498.8
   * - output setup SS, TT, FF in ``func``
     - 112.1 (``scan_out[4]``), 205.9, 260.2
     - 96.2 (``m_valid``), 193.4, 250.0

Every register and macro slack is within 1.1 ps of the fast grade's, and the
worst output setup slack, now on ``m_valid``, fell 15.9 ps at SS for the same
reason as in the base grade (listed). The drop (2.08% and 1.99%), clock slew
(48.9 ps), power (92.15 mW) and cell area are the fast grade's. Every own
script on the ECO's database passed (run by ``make signoff`` at 0827f07):
clock insertion and skew (302.7 ps, 67.5 ps on ``clk``), scan shift through
all 16 chains, both four-state reset runs, the SLVT share (15.92%), the tie and
macro input slews, the spare cells (13 in use) and the floorplan script. The
script found every object by query on a database it was not written on, with
the same spares as the base grade's but for the crossing net's buffers.

``signoff run --release`` gave SIGNOFF PASS, 30 passed, on both ECO
configurations (at e140b41, route-20's ECO builds).
Report excerpts: ``route-20-eco1_reports.txt`` and
``route-20-fast-eco1_reports.txt``.

Release 1.6: ECO 1 on both grades (route-22)
--------------------------------------------

On route-22 the same patches and ``flow/eco1.tcl`` (at 3fc6946) were applied
to each grade's new final database. The script no longer looks for the STATUS
read select among the base's gates, because each synthesis folds the address
decode differently (route-21 and route-22 each defeated the earlier search):
it forms ``apb_paddr[11:2] = 6`` from the address pins with six NOR2, three
NAND2 and one INV of the spare kits, each pin taken after its input buffer and
past the hold buffer that the flow puts ahead of some of them. On the base
grade it took 24 spares: the three flops ``spare_44_flop_1``,
``spare_26_flop_1`` and ``spare_23_flop_1``, the drain flag's
``spare_44_nand_1`` and ``spare_44_nor_1``, the decode and read gates around
``apb_prdata[3]_reg`` in clusters 23, 26, 27, 48 and 49, and three spare
buffers on the slew loop's three rounds. No delay cell was needed (21.5 ps of
hold at ``spare_23_flop_1/D`` on the estimate). 57 nets were routed again, and
the base grade's ECO took 11 minutes from its script's start to its views.

.. code-block:: text

   SIGNOFF PASS asrc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 127 s

Every register and macro slack of the base grade lies within 0.4 ps of the
base's (setup +24.0 ps, hold at FF +2.6 against +3.0 ps). The output setup
slack of ``m_valid`` fell from 210.4 to 196.1 ps at SS (14.2 ps), outside the
3 ps of ECO 1's target, as on route-20. The own scripts on the base ECO's
database passed: clock insertion and skew (298.4 ps, 70.6 ps), scan shift
through all 16 chains, both four-state reset runs, the SLVT share (10.81%),
the tie and macro input slews and the spare cells (24 in use).

The fast grade's ECO took the same 24 spares and routed 57 nets again.

.. code-block:: text

   SIGNOFF PASS asrc_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 122 s

Its register and macro slacks lie within 0.3 ps of the fast grade's (setup
+23.4 against +23.2 ps, hold at FF +7.6 ps on both), and the output setup
slack of ``m_valid`` fell from 156.8 to 141.6 ps (15.1 ps), outside the 3 ps
target, as in the base grade. Its first sign-off was killed by the kernel for
memory beside two other sign-offs and their own scripts, and the second, alone,
gave the verdict above.

