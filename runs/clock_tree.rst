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
   * - cts-B1
     - tree and repair, ``flow/cts.tcl`` as one file
     - 0 / 0
     - +4.2 ps
     - 492.5 / 135.0 ps
     - 30,303 um²
   * - cts-D
     - tree only
     - not run
     - not run
     - 457.7 / 132.6 ps (global route 493.4 / 155.0)
     - not recorded
   * - cts-E
     - tree and repair
     - 0 / 0
     - +4.2 ps
     - 465.1 / 129.3 ps (global route 444.5 / 132.8)
     - 30,252 um²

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

Run cts-B1 is ``flow/cts.tcl`` of commit 0673c84 run as one file by
``make cts`` on the placed database of run place-2. It differs from the scratch
run cts-B in the order of its steps, and read 492.5 ps insertion and 135.0 ps
skew. The free registers spread from 413 to 493 ps, the FIR and back-end
branches averaged 388 and 372 ps, and the SRAM leads ran from −49 to +37 ps.
This tree went on to route-1 (``route.rst``).

Run cts-D read the path of cts-B stage by stage:

.. code-block:: text

   clk_root/Y 44.46   clk_trunk/Y 156.53   clk_core/Y 213.53   clkbuf_0_clk_core/Y 258.03

It drove the register centre from the pin in one trunk stage, removed the root
buffers that the tree builder puts below the trunk's end and below the FIR gate,
hung the gates by their measured depth but never on the trunk, and clustered 50
sinks to a leaf, which gave three levels in place of four. Global route then
showed why the trunk gained nothing:

.. code-block:: text

   clk_root guides, um by layer: M4 124 M5 88

With the M6 and M7 rule alone, the router kept the trunk on M4 and M5. The
gates, parked on the trunk while depths were measured, had also slowed it, so
every gate was hung on the trunk's end and the ring write gate's branch came
62 ps early.

Run cts-E parked the gates on a buffer of their own beside the pin, widened the
trunk on every clock layer, and clustered 40 sinks to a leaf (four levels, three
for the FIR tree). It read 444.5 ps insertion and 132.8 ps skew at global route
after repair, and 398.5 ps and 121.4 ps when the clock nets were held to M6 and
M7 in the global route. What still limits it:

- The free registers alone spread by 78 ps at global route (366.7 to 444.6 ps),
  because the tree builder's bottom buffers drive 6 to 16 leaves over wide
  areas, and some branches double back.
- Hanging gates and SRAM buffers on inner nets adds long wires after the
  depths were measured, so the register mean moved from 387.6 to 406.2 ps and
  the SRAM leads spread from −28 to +46 ps.
- The FIR branch is still too deep to meet the free registers, even hung on the
  trunk's end.
- Each stage takes 50 to 75 ps on M4 and M5 at the slow corner, with five stages
  below the trunk's end.

``flow/cts.tcl`` now holds run cts-E, and ``flow/route.tcl`` holds the clock
nets to M6 and M7. The names of the buffers that the stage adds are no longer
those of their nets, because Icarus rejected a netlist in which
``clk_core`` named both.

On the extracted parasitics of the routed runs the trees read faster than on
the placement estimate. Route-1 (tree cts-B1) gave 432.2 ps of insertion and
128.3 ps of skew. The trunk took 138 ps to the end of its third stage and the
tree below it six stages to the leaves. Route-2 (tree cts-E, clock nets on M6
and M7) gave 408.6 ps and 144.3 ps:

.. code-block:: text

   branch                                        sinks      min     mean      max
   u_back.u_clock_gate.u_icg                      1136    264.3    278.6    287.3
   u_fir.u_gate.u_icg                             2450    345.9    372.4    408.6
   u_host.u_coef.u_word_gate.u_icg                 268    303.3    308.5    315.5
   u_in.u_hold_gate.u_icg                          128    288.3    289.2    290.4
   free                                           4974    311.1    323.9    348.1
   clk insertion 408.6 ps (limit 350), skew 144.3 ps (limit 80), register mean 330.5 ps

The free registers now spread by only 37 ps. The skew comes from the gated
branches: the FIR branch runs 49 ps after the free registers' mean and sets the
insertion, the back-end branch 45 ps before it, and the SRAMs lead the mean by
23 to 65 ps against the 35 ps planned. The next tree therefore needs the FIR
gate's own tree made shallower (its 2,450 registers in one tree of three
levels behind the gate), and the back-end and SRAM branches hung later.

Balance on the routed extraction
--------------------------------

The tree stage itself still builds tree cts-E. Runs route-5 and route-6 balance
its branches in the ECO instead, on the extraction of the routed block, where
the placement estimate no longer misleads. On route-5 the ECO hung the
back-end and input gates on a later tree net (they led the free registers by
47.0 and 40.0 ps), which took port skew from 53.2 to 26.3 ps. On route-6 the
threshold-swap step gave the FIR gate's 132 tree buffers SLVT (its registers
lagged by 24.4 ps) and the two SRAM clock buffers on the trunk's end RVT
(their macros led by 59 to 63 ps). The own report then read 347.7 ps of
insertion and 67.8 ps of skew at the slow corner, within 350 and 80 ps for the
first time (``route.rst``). The insertion is now set by the free registers'
latest leaf, 2.3 ps inside the limit.

Tree stage redesign
-------------------

Balancing in the ECO left two faults: the tree stage alone missed both limits,
and the ECO's swaps left SLVT, RVT and LVT cells in one tree.
Read on its own estimate at SS, route-6's tree gave 480.6 ps of insertion and
146.5 ps of skew. The path to the latest register showed where the time went:
the clock left the trunk's end buffer at 169.8 ps because that buffer drove
every gate and SRAM tap over long wires (100 fF), the FIR gate's one tree
took another 136 ps to reach the gate's output and three levels beyond it,
and each LVT level cost 40 to 47 ps.

Each tree below was built by ``flow/cts.tcl`` variants on a saved placement
and read by ``make check-clock`` (``flow/scripts/clock_report.tcl``) on the
tree stage's estimate at SS. Trees cts-F to cts-H ran on route-6's placement
and RC, cts-I and cts-J on route-6's placement with the RC refitted on route-6
(``runs/rc_correlation.rst``), and cts-K to cts-N on a placement of the new
scan split with that RC.

.. list-table::
   :header-rows: 1
   :widths: 10 54 12 12 12

   * - tree
     - change
     - insertion (ps)
     - skew (ps)
     - register mean (ps)
   * - cts-F
     - route-6's tree (cts-E, LVT)
     - 480.6
     - 146.5
     - 410.8
   * - cts-G
     - SLVT clock-tree list
     - 425.7
     - 131.9
     - 363.4
   * - cts-H
     - cts-G with gates over 700 registers cloned
     - 424.5
     - 117.3
     - 375.8
   * - cts-I
     - cts-H, RC refitted, a feeder for gates and SRAM taps, two timed passes
     - 342.9
     - 89.3
     - 313.9
   * - cts-J
     - cts-I with the tree builder's buffer distances at 100 um
     - 347.3
     - 89.9
     - 306.3
   * - cts-K
     - cts-I on the new placement, groups of 600, delay buffers for early
       branches
     - 364.9
     - 71.2
     - 333.2
   * - cts-L
     - cts-K with own feeders for late branches
     - 381.9
     - 93.2
     - 337.1
   * - cts-M
     - cts-L with four taps on the trunk end, one tree per quarter
     - 328.7
     - 69.5
     - 295.1
   * - cts-N
     - cts-L with leaf clusters of 40 sinks across 50 um
     - 378.4
     - 85.8
     - 333.1
   * - cts-O
     - cts-M without the tree builder's dummy loads
     - 330.0
     - 69.8
     - 293.2

SLVT cells took about 55 ps off every path (cts-G), and the clones took the
FIR branch from 456 to about 340 ps mean, but the trunk end still carried all
the long wires. The feeder removed that load (cts-I). On the new placement one
register tree from the trunk end spread the free registers from 305 to 361 ps
(cts-K), and its latest leaves lay in the FIR area, 120 um north of the
trunk's end. With four taps each tree spans a quarter of the free registers,
and they read 269 to 304 ps (cts-M). A global route of cts-K read 346.1 ps and
79.5 ps, 19 ps below the tree stage's estimate. cts-M is the tree of
``flow/cts.tcl`` from commit e4793d1 on, and route-7 is its first whole run.
On route-8's final extraction it read 306.6 ps of insertion and 85.8 ps of
skew (``route.rst``): the branches balanced on the estimate drift apart once
routed, by up to 26 ps for the far FIR gates.

cts-O bars the tree builder's dummy loads. cts-M had 218 of them, inverters and
buffers that drive nothing, taken from every flavour (187 SLVT, 15 LVT, 16 RVT
on route-8's final database), so its tree was not confined to the clock-tree
list. Without them the estimate moves by 1.3 ps of insertion and 0.3 ps of
skew, and the tree holds only BUFx12f, BUFx16f and BUFx24 SLVT cells. cts-O is
the tree of ``flow/cts.tcl`` from commit 3bbe6d6 on. It was first built on
route-7's placement, and route-11, from an empty build folder, gave the same
tree and routed database byte for byte (``route.rst``).
