Clock tree and global route
===========================

Three clock tree runs were made on a copy of the placed database of run
place-2, with 4 threads. Clock figures are late arrivals at the slow corner on
the placement wire estimate, so they are estimates until extraction. Every run
missed the limits of 350 ps insertion and 80 ps skew for ``clk``. ``pclk`` met
them in every run (run B: 333 ps insertion, 43 ps skew).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS
     - hold, fast corner
     - insertion / skew
     - area
   * - cts-A
     - tree only, no repair
     - not run
     - not run
     - 454 / 140 ps
     - not recorded
   * - cts-B
     - tree and repair
     - 0 / 0
     - +2.1 ps
     - 529 / 183 ps
     - 30,321 um²
   * - cts-B, global route
     - repair on global-route parasitics, no overflow
     - 0 / 0
     - +5.0 ps
     - not measured
     - 30,390 um²
   * - cts-C
     - tree and repair
     - 0 / 0
     - +3.2 ps
     - 635 / 300 ps
     - 30,313 um²

Run cts-A hung the clock gates on the trunk's end buffer at the centre of the
registers (123, 83 um) and gave the ungated registers a buffer of their own. The
ungated registers averaged 437 ps and the gated branches came 30 to 120 ps
earlier. The trunk alone took 165 ps, about 57 ps per 100 um stage on the M5
estimate.

Run cts-B parked the gates on the trunk while the trees were built and then hung
each gate where its own tree's depth was offset. The FIR gate's tree is about
240 ps deep, so its gate landed on the root net and loaded the whole trunk. The
ungated registers then averaged 483 ps and the FIR registers 365 ps, and the
SRAM leads came out between −44 and +63 ps. Before repair it read −124 ps of
setup slack and −146 ps of hold slack. Global routing with adjustments of 0.5 on
M2, 0.3 on M3 and 0.2 on M4 to M7 gave no overflow. Repair on the global-route
parasitics then added 80 slew buffers and 534 hold buffers. The first routing
attempt stopped on the router's own line:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated

so those flags were removed from ``flow/route.tcl``. Detailed routing of run
cts-B was started and had not finished when this record was written.

Run cts-C left the gates as plain sinks of the register tree. With
``-clk_nets`` the tree builder does not balance a gate's own tree, so the FIR
registers averaged 605 ps against 485 ps for the ungated ones, and the SRAMs ran
54 to 186 ps ahead. ``flow/cts.tcl`` holds the settings of run cts-B.

The next attempt is designed regional taps below the trunk's end, to cut the
six levels of the register tree, and a lighter attachment for the FIR gate, for
example a delay chain rather than a branch off the trunk. ``flow/cts.tcl`` as
committed joins the two scratch scripts of run cts-B and has not been run as one
file. ``flow/final.tcl`` has not been run.
