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
