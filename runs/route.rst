Routing
=======

Run route-1
-----------

Run route-1 took the tree of run cts-B1 through global route, repair, detailed
route and the ECO stage, with 8 threads. Global route used adjustments of 0.5
on M2, 0.3 on M3 and 0.2 on M4 to M7, and gave no overflow. On its parasitics
the block read −73.9 ps of setup slack and −4.6 ps of hold slack before repair.
Repair put in 82 buffers for 44 slew misses, resized 139 cells, cloned 6 and
added 23 buffers on 454 setup endpoints, and added 100 hold buffers, which left
setup at 0 and hold at +5.0 ps.

Detailed routing took 64 minutes and ended with four markers that 60 stubborn
tile iterations did not remove:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_ring\[2\].u_ring.u_macro net:g_ring\[0\].u_ring.rdata\[0\]
     bbox = (18.8560, 140.6400) - (18.8800, 140.6880) on Layer M4

Each lies where a macro stands on top of another with no gap: ring 0 on ring
2, ring 1 on ring 3, coefficient macro 3 on state macro 0, and state macro 0
on state macro 1. The lowest output pin of the upper macro lies 48 nm above
its edge, so the route to it breaks M4 spacing to the obstruction of the macro
below. The floorplan now leaves 2.16 um between stacked macros, inside their
keep-outs, which leaves the outline as it was.

The routed database was extracted with OpenRCX. The ECO stage then read
+8.2 ps of setup slack and −1.6 ps of hold slack at the corners, and 94 slew,
capacitance or fanout misses. Its first run stopped on

.. code-block:: text

   [ERROR RSZ-0089] Could not find a resistance value for any corner.

because the stage did not load the wire estimate that repair uses for new
buffers. With that fixed, it resized 30 cells and added 54 buffers on 52 slew
misses and 68 hold buffers, and routed again incrementally. Every net named
like an instance was renamed, because Icarus rejected the written netlist in
which ``clk_core`` named both a buffer and its net.

Run route-2
-----------

Run route-2 rebuilt the block from the floorplan with stacked macros 2.16 um
apart, the tree of run cts-E and the clock nets held to M6 and M7, with the
stages of commit 569da9b (8 threads for routing). Placement met setup, and the
tree stage met setup after 293 hold buffers and 200 setup endpoints of repair,
with +5.0 ps of hold. Global route gave no overflow and read −84.6 ps of setup
and −9.9 ps of hold before repair; 82 slew buffers and 54 hold buffers then met
both. Detailed routing took 52 minutes and ended with no marker, so the
floorplan change removed route-1's four. The wire came to 493,043 um with
720,617 vias.

On the extracted routed database the ECO stage read −10.1 ps of setup, −10.6 ps
of hold and 65 slew, capacitance or fanout misses. With the 15 ps hold margin it
resized 35 cells, added 53 buffers on 52 slew misses, repaired 11 setup
endpoints and added 2,341 hold buffers, and routed again incrementally.
The incremental route took about 20 minutes and ended with no marker. On the
final database's extraction the flow read −4.2 ps of setup slack (TNS
−9.3 ps) and +13.1 ps of hold, so the hold buffers cost a few picoseconds of
setup on paths that the ECO had met. Cells cover 10,523 um² (55.2% with the
macros), 14.78% of them SLVT, and the floorplan and scan targets hold.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - router markers after detailed route
     - 4
     - 0
   * - setup WNS, flow's extraction, SS
     - 0
     - −4.2 ps
   * - hold, flow's extraction, FF
     - −0.1 ps
     - +13.1 ps
   * - ``clk`` insertion / skew, extracted, SS
     - 432.2 / 128.3 ps
     - 408.6 / 144.3 ps
   * - wire length
     - 498,241 um
     - 493,043 um
   * - cell area, fillers aside
     - 10,438 um²
     - 10,523 um²

Sign-off read route-2 for placement, routing, slack, clocks and electrical
rules only, with 8 parallel jobs in 27 minutes:

.. code-block:: text

   fail setup/func/SS: -0.004235 ns (at least 0), u_fir.u_window.capture_macro[0]$_DFF_P_/QN
        to u_fir.u_window.prefetch_older[2]$_DFFE_PP_/D; 4 of 21674 endpoints miss
   fail slew/func/SS: 9 pins over; worst _103144_/C 0.361 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050838 ns (at most 0.05), 1 of 492 port registers over
   fail slew/func/TT: 79.525 ps (at most 60), u_fir.g_slice[1].u_slice.coef_q[254]$_DFF_P_/CLK;
        21 of 9869 pins over

Placement and routing passed, and hold passed in both modes at every corner.
The 15 ps hold margin of the ECO removed route-1's port hold miss but cost
setup on four paths in the FIR window. The other checks were not run on
route-2, so its IR drop, DRC and gate-level results are not known.

Run route-3
-----------

Run route-3 is the first ``make signoff`` from a clean checkout. Its build
folder began empty at commit d323bf7, which brought the new power grid
(``power_grid.rst``), leaf clusters of 30 sinks across 45 um in place of 40
across 60 um, and an ECO that upsizes drivers still over the slew limit after
its repair and repairs setup again after hold. The ECO stage was started four
times, the first stopped at once to add the marker rerouting below, and the
stages before it were not run again, since their inputs are the same in every
later commit.

Global route and its repair left setup at 0 and hold at +4.6 ps. Detailed
routing went from 17,911 markers after the first pass to 2,416 after the
second, close to route-2, but ended with six that its last passes kept:

.. code-block:: text

   violation type: Rect Only
     srcs: net:clk_root_net
     bbox = (126.2400, 69.1730) - (126.2640, 69.2000) on Layer M5

All six lie at two jogs of the clock trunk, whose wires are twice the normal
width. The ECO now reads the router's marker report and routes those nets
again. On the extracted routed database it read −52.1 ps of setup slack and
−8.5 ps of hold slack, and 91 slew, capacitance or fanout misses, the worst
398 ps at an AO221 input fed across the coefficient macros. It added 70
buffers on 61 slew nets, resized 45 cells, mended 16 setup endpoints and
brought 2,460 hold endpoints over the 15 ps margin with 31 resized cells and 9
buffers.

Its detailed route then stopped twice on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_host.u_event.event_sync\[43\]$_DFF_P_/SE does not have access point

The net of that pin had not been touched by the repair. A retry in the
third start was meant to destroy that net's wires and route again, but it read
the pin's name from the log file, which the logger had not yet written, so it
stopped as well. In the fourth start every net with a pin on a cell that the
repair added, resized or moved (10,284 nets) lost its wires before the
incremental global route ended, the retry read the router's own output, and
the ECO routed with the clock layers and adjustments of the routing stage. The
same pin still failed in the router's third pass, and after its net was
destroyed and the router started again, a second scan pin failed at the same
point:

.. code-block:: text

   routing net3607 again after DRT-1231 at u_host.u_event.event_sync\[43\]$_DFF_P_/SE
   [ERROR DRT-1231] Pin u_back.comb_delay\[5\]$_DFFE_PP_/SI does not have access point
   routing _001841_ again after DRT-1231 at u_back.comb_delay\[5\]$_DFFE_PP_/SI

Both are scan inputs of flops whose nets the repair did not touch. The
router's worker adds a pin to a net when the net's old wire touches it, and
stops with DRT-1231 when none of the pin's access points, computed again for
the changed placement, lies inside the worker's box. An old wire that meets a
pin away from every new access point therefore stops the router wherever a
worker boundary cuts that pin, on nets that the repair never touched.

In the fifth start (commit d677e27) the ECO destroys every wire after its
repair and routes the whole block again from the guides that the database
keeps. The router took 47 minutes, ended with the same six rect-only markers
on the trunk, and stopped on no pin. The final stage, the views and a whole
sign-off run followed (signoff 1.6d, 46 minutes):

.. code-block:: text

   SIGNOFF FAIL asrc (not signed off): 20 passed; failed: gatesim, rtl, crossings, routing, ir, record; open: slack, clocks, electrical

Gatesim, rtl, ir and record failed only because their pending rows had
nothing left to hold. Gate-level runs pass from every start on both netlists,
10,137 of 10,138 registers match the RTL with no difference in 64 random runs,
and the drop is 1.75% on VDD and 2.13% on VSS against 2.5%. The crossing entry
for shift mode matched nothing, since shift mode now holds both resets. The
real misses were these:

.. list-table::
   :header-rows: 1

   * - check
     - route-3
     - limit
   * - setup, func, SS
     - −20.5 ps on 4 ``coef_access_wdata`` endpoints
     - 0
   * - slew, SS
     - 18 pins, worst 342.8 ps (AO22x1 and AO221x1 nets across the coefficient macros)
     - 320 ps
   * - port skew, clk, SS
     - 54.7 ps (3 state write registers early)
     - 50 ps
   * - routing
     - 6 rect-only markers on M5, ``clk_root_net``
     - 0

Hold was +10.4 ps at FF, clock slew 54.2 ps at TT, power 85.2 mW. The own
checks read a clock insertion of 405.6 ps and skew of 104.5 ps, RC correlation
of 47.5%, and a post-CTS gap of 31.1 ps. Scan shift, the four-state reset run,
the SLVT share (15.25%) and the floorplan check passed.

Run route-4
-----------

Run route-4 keeps route-3's stages through detailed routing and changes only
the ECO (commits 4b69ebd to 318af0c). The trunk gets double width on M6 and M7
only, before every wire is routed again, and its M5 jogs then take the
normal width. A new step, ``flow/eco_vt.tcl``, reads the extraction of the
new route and swaps threshold flavours, whose layouts are the same, so no pin
or wire moves: drivers over 95% of the slew limit take SLVT, and cells on
paths within 5 ps of failing setup take the next faster flavour.

The ECO's router ended with no marker. On its extraction the new step read
−20.5 ps of setup and 18 slew misses, the same as sign-off on route-3, swapped
38 cells (14 slew drivers, 24 on three setup paths), and left setup at
+25.4 ps and hold at +9.2 ps. A first version also slowed the clock leaves of
early registers, but without a list of port registers of its own it slowed
all 33 leaves of the back-end gate and three SRAM clock buffers, which took
hold to +0.3 ps, so that step was left out and port skew stays open.

The final stage, the views and a whole sign-off run followed:

.. code-block:: text

   SIGNOFF FAIL asrc (not signed off): 23 passed; failed: routing, drc, slack, electrical; open: clocks

Routing, slack and electrical failed only because their pending rows had
nothing left to hold. The real misses were these:

.. list-table::
   :header-rows: 1

   * - check
     - route-3
     - route-4
     - limit
   * - setup, func, SS
     - −20.5 ps
     - +25.4 ps
     - 0
   * - hold, FF
     - +10.4 ps
     - +9.2 ps
     - 0
   * - slew, SS
     - 18 pins, 342.8 ps
     - none over
     - 320 ps
   * - router markers
     - 6 (rect-only, M5)
     - 0
     - 0
   * - DRC deck
     - passed
     - 2 M7.W.3 at (113.62, 2.93) and (113.62, 3.18) um
     - none beyond a stock block's
   * - port skew, clk, SS
     - 54.7 ps
     - 53.2 ps
     - 50 ps
   * - static IR drop, VSS
     - 2.13%
     - 2.13%
     - 2.5%

The two deck markers lie where the trunk's M7 runs horizontally near the
clock pin at double width, an even multiple of the minimum width that M7.W.3
bars on horizontal M7. The ECO now gives M7 three times the width. The own
checks read 368.7 ps of insertion and 104.7 ps of skew for ``clk``, RC
correlation of 47.5%, and 14.8 ps between post-CTS and sign-off setup slack,
within 25 ps. The stage margins check passed, and scan shift, the four-state
reset run, the SLVT share (15.29%) and the floorplan check passed.

Run route-5
-----------

Run route-5 is a whole ``make signoff`` from an empty build folder. It began
at commit e7b7cb9 and was stopped once the detailed route had ended, so that
the ECO of commit d7e1b0a ran on it; nothing before the ECO differs between
the two commits. Its stages through detailed routing repeat route-3's to the
figure: six rect-only markers on M5 of ``clk_root_net`` and, on the
extraction, −52.1 ps of setup and −8.5 ps of hold before the ECO.

The ECO gives the trunk three times the width on M7 and hangs the clock gates
again on the extracted register tree (``flow/eco_gates.tcl``). A gate moves
when its registers lead the free registers' mean by more than 20 ps at the
slow corner, to the tree net whose buffer leaves that much later:

.. code-block:: text

   free registers: 4967, mean arrival 363.6 ps
   gate u_back.u_clock_gate.u_icg: 1141 registers, mean 316.6 ps, 47.0 ps ahead of the free registers, clock pin at 161.0 ps on clk_core_net
   gate u_in.u_hold_gate.u_icg: 132 registers, mean 323.6 ps, 40.0 ps ahead of the free registers, clock pin at 214.7 ps on clknet_1_0_0_clk_core_net
   u_back.u_clock_gate.u_icg/CLK moved to clknet_1_1_0_clk_core_net
   u_in.u_hold_gate.u_icg/CLK moved to clknet_1_1_0_clk_core_net

Repair then put in 70 buffers on 61 slew nets, resized 79 cells and added 5
hold buffers. The fresh route of every wire took 16 minutes (47 on route-4)
and ended with no marker. The threshold-swap step read −24.0 ps of setup and
13 slew misses, swapped 35 cells, and left +35.0 ps of setup and +1.7 ps of
hold on its own view.

.. code-block:: text

   SIGNOFF FAIL asrc (not signed off): 26 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are pending rows with nothing left under them: the deck and
the clock checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - route-4
     - route-5
     - limit
   * - setup, func, SS
     - +25.4 ps
     - +19.2 ps, ``m_ready`` to ``u_out.queue[75]``
     - 0
   * - hold, FF
     - +9.2 ps
     - +1.7 ps, scan path ``u_in.ready_q`` to ``u_in.hold_data[110]/SI``
     - 0
   * - port skew, clk, SS
     - 53.2 ps
     - 26.3 ps
     - 50 ps
   * - clock skew (sign-off)
     - not recorded
     - 67.4 ps
     - none
   * - DRC deck
     - 2 M7.W.3
     - passed (120 of 598 windows)
     - none beyond a stock block's
   * - router markers
     - 0
     - 0
     - 0
   * - static IR drop
     - 2.13%
     - 2.30%
     - 2.5%

The worst hold path now runs from a free register into the input hold gate's
registers, which the ECO hung 40 ps later; the ECO's hold repair saw it with
15 ps of margin on its estimate, before the fresh route. The own clock
report reads 366.4 ps of insertion and 105.1 ps of skew for ``clk``:

.. code-block:: text

   branch                                        sinks      min     mean      max
   u_fir.u_gate.u_icg                             2450    328.8    349.2    366.4
   u_host.u_coef.u_word_gate.u_icg                 268    291.7    301.0    307.7
   free                                           4960    308.1    325.1    347.7
   u_in.u_hold_gate.u_icg                          128    310.0    315.4    319.6
   u_back.u_clock_gate.u_icg                      1136    311.7    324.6    337.3
   g_ring\[1\].u_ring.u_macro/clk                  261.3,  69.4 ps ahead of the register mean
   g_coef\[2\].u_coef.u_macro/clk                  265.2,  65.5 ps ahead of the register mean
   clk insertion 366.4 ps (limit 350), skew 105.1 ps (limit 80), register mean 330.8 ps

The back-end and input branches now meet the free registers. The FIR branch
sets the insertion, 24 ps after the free registers' mean, and the ring and
coefficient macros whose buffers hang on the trunk's end set the skew, 60 to
69 ps ahead against the plan's 35 ps. RC correlation read 47.7% of 7,084 nets
(90% required), the post-CTS gap 8.6 ps (25 ps allowed); stage margins, scan
shift, the four-state reset run, the SLVT share (15.30%) and the floorplan
check passed.

Run route-6
-----------

Run route-6 keeps route-5's database through the ECO's fresh route and runs
the threshold-swap step of commit 4dc557b again, which now also balances the
clock branches (``flow/eco_vt.tcl``). A gate whose registers lag the free
registers' mean by more than 15 ps gets SLVT buffers in its tree, and an SRAM
clock buffer whose macros lead that mean by more than 50 ps takes RVT. The
flavours share one layout, so no pin or wire moved:

.. code-block:: text

   free registers' mean arrival: 340.4 ps
   macro buffer clk_macro_2: macros 62.9 ps ahead of the free registers
     to rvt
   gate u_fir.u_gate.u_icg: registers 24.4 ps after the free registers
     132 of 136 tree cells to slvt
   macro buffer clk_macro_1: macros 58.9 ps ahead of the free registers
     to rvt
   after threshold swaps: setup 19.8 ps, hold 1.6 ps, slew 40, capacitance 0, fanout 0
   threshold swaps: 169, slvt 14.33% of 81086 instances (cap 32%)

The 40 slew items of the step's own report are pins of state macro 0 under
the step's 320 ps setting; sign-off's electrical check passed. The final stage, the views and a whole sign-off run followed
with the pending rows of route-5:

.. code-block:: text

   SIGNOFF FAIL asrc (not signed off): 26 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Again both failures were pending rows with nothing left under them. With
those rows and the clock tree row removed (commit f5a32fb), a second whole
``make signoff`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS asrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own clock report now meets both limits:

.. code-block:: text

   branch                                        sinks      min     mean      max
   u_fir.u_gate.u_icg                             2450    311.0    330.2    346.2
   u_host.u_coef.u_word_gate.u_icg                 268    291.5    300.8    307.5
   free                                           4960    308.1    325.0    347.7
   u_in.u_hold_gate.u_icg                          128    310.0    315.3    319.6
   u_back.u_clock_gate.u_icg                      1136    311.7    324.6    337.3
   g_ring\[1\].u_ring.u_macro/clk                  290.8,  34.7 ps ahead of the register mean
   g_coef\[1\].u_coef.u_macro/clk                  279.8,  45.7 ps ahead of the register mean
   clk insertion 347.7 ps (limit 350), skew 67.8 ps (limit 80), register mean 325.5 ps
   pclk insertion 299.8 ps (limit 350), skew 54.3 ps (limit 80)

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
     - limit
   * - setup, func, SS
     - +19.2 ps
     - +19.8 ps, ``u_fir.u_window.capture_macro[0]`` to ``prefetch_current[11]``
     - 0
   * - hold, FF
     - +1.7 ps
     - +1.6 ps, scan path ``u_in.ready_q`` to ``u_in.hold_data[110]/SI``
     - 0
   * - port skew, clk, SS
     - 26.3 ps
     - 26.3 ps
     - 50 ps
   * - clock skew and latency (sign-off)
     - 67.4 ps, 307.3 ps
     - 51.6 ps, 302.5 ps
     - none
   * - clk insertion, skew (own, SS)
     - 366.4 ps, 105.1 ps
     - 347.7 ps, 67.8 ps
     - 350 ps, 80 ps
   * - clock slew, TT
     - 54.8 ps
     - 54.2 ps
     - 60 ps
   * - static IR drop
     - 2.30%
     - 2.31%
     - 2.5%
   * - power, TT, workload
     - 85.2 mW
     - 85.6 mW
     - none
   * - SLVT share (own)
     - 15.30%
     - 15.47%
     - 32%

Insertion now comes from the free registers (347.7 ps), 2.3 ps inside the
limit, so a later change that slows the free tree misses it again. Hold at FF
is met by 1.6 ps beyond the 8 ps of uncertainty, on scan paths into the input
gate's registers; the ECO's hold repair saw those paths with 15 ps of margin
before the fresh route, on an estimate that does not cover the moved clock
pins. RC correlation read 47.7% of 7,084 nets and stays open; the post-CTS
gap was 9.2 ps, and the stage margins, scan shift, the four-state reset runs
and the floorplan check passed.

Run route-7
-----------

Run route-7 is a whole ``make signoff`` from an empty build folder at commit
e4793d1, with the scan split into 14 ``clk`` and 2 ``pclk`` chains, the RC
refitted on route-6, the tree of cts-M (``clock_tree.rst``) and an ECO that
moves no clock pin and swaps no clock cell. At the tree stage the own report
read, on the placement estimate at SS:

.. code-block:: text

   free                                           4960    268.6    288.2    303.6
   u_fir.u_gate.u_icg_1                            490    307.3    319.1    328.7
   u_in.u_hold_gate.u_icg                          128    317.9    321.9    324.7
   g_state\[1\].u_state.u_macro/clk                259.6,  35.5 ps ahead of the register mean
   g_ring\[0\].u_ring.u_macro/clk                  302.4,  -7.3 ps ahead of the register mean
   clk insertion 328.7 ps (limit 350), skew 69.5 ps (limit 80), register mean 295.1 ps

Global route and its repair left setup at 0 and hold at +5.0 ps. Detailed
routing took 28.5 minutes and kept six rect-only markers on M5 in the trunk
(``clk_root_net``), which the ECO's fresh route cleared (0 markers, 16
minutes). The routed extraction read −57.0 ps of setup and −1.7 ps of hold.
The ECO added 78 buffers for slew and 2,326 hold buffers, against 5 on route-6.
Of the 3,035 hold buffers in the final database, 2,725 drive scan-in pins:
with four taps and the cloned gates, neighbouring flops of one chain now sit
on different branches, and the ECO's hold repair keeps 15 ps of margin. The threshold-swap step then left setup at
+18.5 ps and hold at +11.0 ps, with 27 swaps and no clock cell touched.

``signoff run`` gave SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1517 s
           fail slew/func/TT: 74.099 ps (at most 60), u_apb_sees_core_reset.sync$_DFF_PN0_/CLK; 4 of 9855 pins over
   SIGNOFF FAIL asrc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four pins are the ``pclk`` reset synchronizers at the south edge, which the
tree builder put on a leaf buffer 73 to 77 um away; the farthest registers
that passed sat 57 um from theirs. The fix is a buffer of the tree list beside
any register over 65 um from its clock driver, placed by the ECO before its
fresh route (commit 6fecb1d). The own scripts did not run on route-7: its
``checks`` target saw the new ECO script, began the ECO again and was
stopped.

Run route-8
-----------

Run route-8 is route-7's build with the ECO and every later stage run again at
commit 6fecb1d, whose only flow change is the ECO's buffer beside registers far
from their clock driver. The stages before the ECO have the same inputs at
both commits and repeat exactly at their fixed thread counts, so they were not
run again. The ECO put ``clk_far_0`` beside the four ``pclk`` reset
synchronizers, added the same 78 repair and 2,326 hold buffers, and its fresh
route ended with no marker. The threshold-swap step left setup at +15.5 ps and
hold at +11.5 ps with 28 swaps, and left all 617 clock cells alone.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 959 s
   PASS  clocks       16 of 16 items passed, 1326 s
           pass slew/func/TT: 58.057 ps (at most 60), g_track[6].u_track.decay_in[3]$_DFF_P_/CLK; 0 of 9855 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS asrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts passed for the scan shift (16 chains, 703 shift cycles), both
four-state reset runs, the SLVT share (16.29%), the floorplan and scan targets
(longest chain 639 flops, 3.8% over the mean) and the stage margins. Two
missed. The clock report on the final extraction read 306.6 ps of insertion,
met, and 85.8 ps of skew against 80 ps:

.. code-block:: text

   u_fir.u_gate.u_icg_1                            490    272.8    287.5    306.6
   u_fir.u_gate.u_icg                              490    272.1    284.5    295.8
   free                                           4960    243.6    261.3    277.3
   g_ring\[2\].u_ring.u_macro/clk                  220.8,  46.8 ps ahead of the register mean
   clk insertion 306.6 ps (limit 350), skew 85.8 ps (limit 80), register mean 267.6 ps

On the tree stage's estimate the FIR gates' registers lay within 11 ps of the
free registers' mean; on the extraction two of them lie 23 and 26 ps after it,
because their feeders' 120 to 150 um wires routed slower against the free
trees than the estimate had them, and the ring macros of one tap lead by 47 ps.
The RC correlation read 46.7% of 7,268 nets against 90%, with the post-CTS gap
at 4.8 ps (``rc_correlation.rst``). Both stay in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-8
     - limit
   * - setup, func, SS
     - +19.8 ps
     - +15.5 ps, ``u_in.write_count[0]`` to ``u_in.hold_data[43]``
     - 0
   * - hold, FF, beyond 8 ps
     - +1.6 ps
     - +11.5 ps, scan path into ``g_track[6].u_track.result_position[11]/SI``
     - 0
   * - clk insertion (own, SS), tree stage and final
     - 480.6 ps, 347.7 ps
     - 328.7 ps, 306.6 ps
     - 350 ps
   * - clk skew (own, SS), tree stage and final
     - 146.5 ps, 67.8 ps
     - 69.5 ps, 85.8 ps
     - 80 ps
   * - port skew, clk, SS
     - 26.3 ps
     - 14.3 ps
     - 50 ps
   * - clock slew, TT
     - 54.2 ps
     - 58.1 ps
     - 60 ps
   * - static IR drop, worst rail
     - 2.31%
     - 1.97%
     - 2.5%
   * - SLVT share (own)
     - 15.47%
     - 16.29%
     - 32%
   * - clock cells by flavour
     - LVT tree, 134 SLVT and 2 RVT after the ECO's swaps
     - 605 SLVT; 12 dummy loads of the tree builder, 3 LVT and 9 RVT
     - clock-tree list
   * - clock pins moved after routing
     - 2 gates
     - none
     - none
   * - longest scan chain
     - 909 flops (``pclk``)
     - 639 flops, 3.8% over the mean
     - 10% over the mean
   * - RC correlation, post-CTS gap
     - 47.7% of 7,084 nets, 9.2 ps
     - 46.7% of 7,268 nets, 4.8 ps
     - 90%, 25 ps
   * - power, TT, workload
     - 85.6 mW
     - 87.3 mW
     - none
   * - placed cells, cell area
     - 75,088, 10,449 um²
     - 74,140, 10,357 um²
     - 100,000 cells

Hold improved by 10 ps because no clock pin moves after routing, but it cost
2,326 hold buffers on scan paths, where neighbouring flops of a chain now hang
on different branches. The skew miss is the price of balancing on the tree
stage's estimate alone: the feeders of the far FIR gates need an estimate of
their routed wires there, or a trim within the clock-tree list after routing.
Neither was run.

``signoff run --release`` on route-8's build took 53 minutes and gave:

.. code-block:: text

   ERROR faults       5 of 7 items passed, 565 s
           error clock_root_weak: the command fails without the fault: clk misses its insertion or skew limit
           error rc_signal_cap: the command fails without the fault: net length um global fF extr. fF error %
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL asrc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the plain run. The planted faults of the
floorplan and scan check, the scan shift, the four-state reset run, the SLVT
share and the stage margins were caught. The clock report and the RC
correlation fail on the clean copy, because the skew and RC targets are open,
so their faults show nothing until those targets are met.


Run route-9
-----------

Run route-9 is route-7's build with the ECO and every later stage run again on
a working copy of the ECO that put delay buffers of the clock-tree list ahead
of each macro tap whose macros led the latest register by more than 70 ps, one
for every 12 ps. On the routed extraction the ECO read:

.. code-block:: text

   latest register clock arrival: 298.9 ps
   clk_macro_4: macros 79.9 ps ahead of the latest register, 1 delay buffers
   clk_macro_3: macros 85.8 ps ahead of the latest register, 2 delay buffers
   clk_macro_0: macros 74.0 ps ahead of the latest register, 1 delay buffers

On the final extraction the own clock report read 307.9 ps of insertion and
63.7 ps of skew, both met. Each buffer added 24 to 29 ps, not 12, so the ring
macros of ``clk_macro_3`` came out 1 to 5 ps after the register mean. The
threshold-swap step then read hold at −3.8 ps at FF:

.. code-block:: text

   routed eco: setup -5.1 ps, hold -3.8 ps, slew 21, capacitance 0, fanout 0
                             184.9 ^ g_coef[0].u_coef.u_macro/clk (fakeram7_256x256)
                       50.0  234.9   library hold time
                              -3.8   slack (VIOLATED)

The ECO had repaired hold with 15 ps of margin, but it inserted the buffers in
the same session, after reading the extraction. The tap's input pin then left
its routed net, the net lost its extracted parasitics, and the ECO timed the
macros' clock without the tap's long input wire, about 19 ps early at FF. The
fix is a stage of its own between the route and the ECO (``flow/clock_trim.tcl``,
commit 3bbe6d6). It puts the buffers in, one for every 24 ps, routes every net
afresh and is extracted before the ECO, so that the ECO's hold repair sees the
buffers with their wires. Sign-off was not run on route-9.

Run route-10
------------

Run route-10 is route-7's build with the trim stage of commit 3bbe6d6 and
every later stage run again. The trim stage read the same leads as route-9 and
put one buffer ahead of each of ``clk_macro_0``, ``clk_macro_3`` and
``clk_macro_4``. Its fresh route took 18 minutes and ended with no marker. The
ECO then read the buffers with their wires:

.. code-block:: text

   routed worst slack: setup -58.2 ps, hold -7.3 ps
   [INFO RSZ-0032] Inserted 2596 hold buffers.
   routed eco: setup 12.8 ps, hold 6.5 ps, slew 27, capacitance 0, fanout 0

The database holds 3,305 hold buffers of all stages against route-8's 3,035,
and 443 of them lie within three cells of a macro input, against 191, so most
of the difference serves the inputs of the delayed macros. On the final extraction the own clock report read
306.4 ps of insertion and 63.4 ps of skew, with every macro between 1 ps after
and 21 ps ahead of the register mean.

``signoff run --only slack,clocks,electrical`` on route-10's final database
passed all three:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        39 of 39 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 483 s
   figures: period_ns=1 setup_slack_ns=0.018387 hold_slack_ns=0.006484

Setup is +18.4 ps and hold +6.5 ps at FF beyond the 8 ps hold margin, port
skew 14.3 ps and clock slew 56.6 ps at TT. The other checks were not run on
route-10, because its tree still held route-7's dummy loads.

Run route-11
------------

Run route-11 is one ``make signoff`` from an empty build folder at commit
3bbe6d6, with tree cts-O (no dummy loads) and the trim stage. It took 2 hours
37 minutes, with other runs on the machine. Its placement, tree and routed
database are byte for byte those that the same scripts gave on route-7's
build, so the stages repeat exactly. The route ended with route-7's six
rect-only markers on ``clk_root_net``, which the trim stage's fresh route
cleared. The trim stage read:

.. code-block:: text

   latest register clock arrival: 304.2 ps
   clk_macro_4: macros 77.9 ps ahead of the latest register, 1 delay buffers
   clk_macro_3: macros 84.0 ps ahead of the latest register, 1 delay buffers
   clk_macro_0: macros 64.4 ps ahead of the latest register, 0 delay buffers

The ECO started from −45.2 ps of setup and −4.6 ps of hold, put in 81 repair
buffers, ``clk_far_0`` beside the four ``pclk`` reset synchronizers and 2,316
hold buffers, and its fresh route ended with no marker. The threshold-swap
step left setup at +14.1 ps and hold at +8.4 ps with 14 swaps. Sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 838 s
   PASS  ir           2 of 2 items passed, 1245 s
   PASS  clocks       16 of 16 items passed, 1335 s
           pass slew/func/TT: 59.491 ps (at most 60), g_track[6].u_track.decay_in[3]$_DFF_P_/CLK; 0 of 9855 pins over
   PASS  drc          3 of 3 items passed, 1679 s
   SIGNOFF PASS asrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own script passed except the RC correlation:

.. code-block:: text

   clk insertion 305.7 ps (limit 350), skew 67.2 ps (limit 80), register mean 266.5 ps
   ok   16 chains, the longest (639 flops) 3.8% over the mean of 615.3
   SLVT share 16.09% is within the cap of 32%
   SCAN SHIFT PASS  16 chains, 703 shift cycles
   RESET XPROP PASS  end at 3052.414 ns (3052 clk, 306 pclk cycles)
   global route capacitance within 10% of extraction: 46.2 % of 7274 nets over 20 um (at least 90 %)
   gap: 3.0 ps (at most 25 ps)
   stage margins: pass

The reset run passed on the synthesized and on the final netlist. On the
extraction every macro lies 11 to 25 ps ahead of the register mean, and the
latest register is in the far FIR gate's branch at 305.7 ps, as on route-8.
The worst paths are in ``route-11_paths.txt`` and the report excerpts in
``route-11_reports.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-11
     - limit
   * - setup, func, SS
     - +19.8 ps
     - +14.1 ps, ``coef_access_addr[8]`` to ``coef_access_wdata[0]``
     - 0
   * - hold, FF, beyond 8 ps
     - +1.6 ps
     - +8.4 ps, scan path into ``u_host.u_event.event_sync[84]/SI``
     - 0
   * - clk insertion (own, SS), tree stage and final
     - 480.6 ps, 347.7 ps
     - 330.0 ps, 305.7 ps
     - 350 ps
   * - clk skew (own, SS), tree stage and final
     - 146.5 ps, 67.8 ps
     - 69.8 ps, 67.2 ps
     - 80 ps
   * - port skew, clk, SS
     - 26.3 ps
     - 17.3 ps
     - 50 ps
   * - clock slew, TT
     - 54.2 ps
     - 59.5 ps
     - 60 ps
   * - static IR drop, VDD and VSS
     - 2.31% worst rail
     - 1.96%, 1.85%
     - 2.5%
   * - SLVT share (own)
     - 15.47%
     - 16.09%
     - 32%
   * - clock buffers by flavour
     - LVT tree, 134 SLVT and 2 RVT after the ECO's swaps
     - 426 SLVT of the list (5 BUFx12f, 34 BUFx16f, 384 BUFx24, 3 BUFx4), no
       dummy load
     - clock-tree list
   * - clock pins moved after routing
     - 2 gates
     - none; two delay buffers ahead of macro taps
     - none
   * - longest scan chain
     - 909 flops (``pclk``)
     - 639 flops, 3.8% over the mean
     - 10% over the mean
   * - RC correlation, post-CTS gap
     - 47.7% of 7,084 nets, 9.2 ps
     - 46.2% of 7,274 nets, 3.0 ps
     - 90%, 25 ps
   * - power, TT, workload
     - 85.6 mW
     - 86.6 mW
     - none
   * - placed cells, cell area
     - 75,088, 10,449 um²
     - 73,932, 10,321 um²
     - 100,000 cells

The clock slew at TT is 0.5 ps inside its limit, at the same register as on
route-8. Hold is 3.1 ps tighter than route-8's, on a scan path between two
``pclk`` registers. The RC correlation stays open (``rc_correlation.rst``).
Route-8's record gave its dummy loads as 12; its final database held 218, 31 of
them LVT or RVT.

``signoff run --release`` on route-11's build took 36 minutes and gave:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 384 s
           error rc_signal_cap: the command fails without the fault: net length um global fF extr. fF error %
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL asrc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the plain run. The clock report's planted
fault is caught now that the clean design meets skew. The RC correlation's
fault cannot be judged while that script fails on the clean design.

Run route-12
------------

Run route-12 is one ``make signoff`` from an empty build folder at commit
96dbaed (flow of release 1.2 as first written: chains stitched along the
tree, tie cells split, the design's 320 ps maximum transition in both SDCs,
port buffers moved to their pins, flops named exactly after their registers,
the TT clock slew step, placement margin 10 ps). The flow took 2 hours 2
minutes from 19:37 to the start of sign-off, and sign-off 38 minutes, on a
machine with no other run but short script tests.

Scan order and hold buffers. On the tree stage's estimate the scan stage's
order left 1,775 scan-in pins under 15 ps of hold slack at FF (worst
−38.4 ps), and the tree's order 303 (worst −24.2 ps). The hold buffers by
stage and by the pins that they serve (``make hold-buffers``):

.. code-block:: text

   stage         buffers  scan_in  functional  ports
   cts              259        8         179     72
   global_route      71        4          13     54
   trim               0        0           0      0
   eco             1303     1022         261     20
   hold buffers in the final database: 1633

On the trim stage's extraction at FF, 9,415 of the 9,817 traced scan hops stay
within one leaf net, and 854 of those sit at 10 to 15 ps of hold slack beyond
the 8 ps of uncertainty; of the 402 hops between leaf nets, 160 sit under
15 ps. The ECO repairs hold to 15 ps, so the order was no longer the limit:
its margin, set on route-1 for port paths that sign-off read up to 10 ps worse
than the flow, put 1,022 buffers on scan hops that already met sign-off's
hold. Commit e1e45e8 repairs the scan-in pins to 10 ps and the rest to 15 ps
(route-13).

Clock slew at TT. The tree stage's TT step read 83.1 ps at the ``pclk`` reset
synchronizers (73 um from their leaf buffer) and 74.2 ps on one ``clk`` leaf,
put seven buffers beside those registers (``clk_slew_0`` to ``clk_slew_6``)
and took ``clk_macro_4`` from BUFx12f to BUFx24. It ended at 55.0 ps on the
registers and 62.5 ps at a state macro's clock pin on its estimate. Sign-off
read 48.8 ps at TT (route-11: 59.5 ps), and the ECO found no register over
65 um from its clock driver.

Tie cells and macro inputs (``make check-slews``, SS):

.. code-block:: text

   tie cells: 31; largest fanout 12 pins (_129576__15); worst slew on a tie net 8.0 ps at g_state\[1\].u_state.u_macro/wd_in[122]
   macro inputs: 1953 switching, 201 on tie nets; the worst switching slews at SS against 227 ps:
      196.4 ps  g_ring\[1\].u_ring.u_macro/addr_in[0]
   tie nets and macro input slews: pass

The trim stage read the latest register at 302.8 ps and put one delay buffer
each ahead of ``clk_macro_3`` (82.5 ps ahead) and ``clk_macro_4`` (76.6 ps).
The ECO started from −67.6 ps of setup and −5.0 ps of hold, and the
threshold-swap step left +10.4 ps of setup and +10.4 ps of hold.

Sign-off gave ``SIGNOFF FAIL asrc (not signed off): 25 passed; failed: power,
ir, parasitics``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 785 s
           fail SS: 101 of 73787 loaded nets have no or partial parasitics (unrouted or open?): m_data[62], m_stream[4], m_stream[3], m_stream[2], m_stream[1] and 96 more
   ERROR power        0 of 1 items passed, 1362 s
           error run: the parasitics do not fit the layout (pin m_data[15]:6 not found); see /var/cache/soursop/r12/signoff/asrc/power/power.log
   ERROR ir           0 of 1 items passed, 1362 s
   PASS  rtl          7 of 7 items passed, 1496 s
   figures: ... cell_area_um2=10199 ... setup_slack_ns=0.010442 hold_slack_ns=0.010395 ...

The cause: synthesis now names each flop after its register, so each output
register took its port's name (instance ``m_data[62]`` beside the port net
``m_data[62]``), and the parasitics reader took the port nets' nodes
(``m_data[62]:6``) for pins of those instances. Commit e1e45e8 gives the
101 registers named like a port the suffix ``_reg`` at the floorplan.
``make signoff`` then ended with ``make signoff: signoff run exited 1 (FAIL
or ERROR)`` and ``make: *** [Makefile:147: signoff] Error 1``, after running
every own script: clock 306.5 ps insertion and 68.9 ps skew, chains 3.8% over
the mean, SLVT 16.54%, scan shift and both reset runs passing, RC 47.7% of
7,076 nets (FAIL) with a post-CTS gap of 0.6 ps, stage margins passing.

Global route against detailed route. ``flow/scripts/stage_paths.py`` times
the 200 worst setup endpoints of the routed extraction (before trim and ECO)
on the global route's estimate as well:

.. code-block:: text

    slack GR  slack DR   change   launch  capture     data  endpoint (from startpoint)
        39.0     -67.9   -106.8     -1.9     -2.6    106.9  coef_access_wdata[21]/D (from coef_access_addr[8]/QN)
        37.5     -52.4    -89.9     -1.9     -1.8     90.9  coef_access_wdata[37]/D (from coef_access_addr[8]/QN)
        16.4     -27.7    -44.1    -14.1    -12.5     46.1  u_divider.numerator[21]/D (from g_track[6].u_track.div_done/QN)
   mean change of slack over the 200 endpoints: -17.9 ps
   mean change of launch over the 200 endpoints: -7.5 ps
   mean change of capture over the 200 endpoints: -10.5 ps
   mean change of data over the 200 endpoints: +15.6 ps

The loss lies in the data wires, not the clock: launch and capture move
together, and the worst paths gain 45 to 107 ps of data delay. On
``coef_access_addr[8]`` to ``coef_access_wdata[21]`` an AO22x1 drives one
long wire, which the global route estimated at 16.9 fF (262 ps of slew) and
extraction reads at 25.1 fF (396 ps). The stage slacks (``make
check-margins``) were place 9.4, tree 11.0, global route 10.1, detailed route
−67.8 and final 10.4 ps.

Run route-13
------------

Run route-13 is one ``make signoff`` from an empty build folder at commit
e1e45e8, the flow of release 1.2: route-12's flow with the registers named
like a port suffixed ``_reg`` at the floorplan and the ECO's scan-in pins
repaired to 10 ps of hold. Every stage up to the trim stage gave route-12's
figures (the same 303 scan-in pins at risk and 259 hold buffers after the
tree, the same trim lines). It took 2 hours 50 minutes
(``flow/scripts/stage_times.py`` on its time-stamped make output): synthesis
3 min, floorplan to scan 2.5 min, placement 13.6 min, tree 7.7 min, route
37.9 min, trim 23.2 min, ECO 24.4 min, final stage and views 6.6 min,
``signoff run`` 37.3 min and the own scripts 14.1 min.

The ECO started from −67.6 ps of setup and −5.0 ps of hold, put in 59 repair
buffers, 272 hold buffers in its 15 ps round and 51 in its 10 ps round on the
scan-in pins, and its fresh route ended with no marker. The threshold-swap
step took setup from −3.1 to +6.8 ps and left hold at +8.2 ps. Hold buffers
(``make hold-buffers``):

.. code-block:: text

   stage         buffers  scan_in  functional  ports
   cts              259        8         179     72
   global_route      71        4          13     54
   trim               0        0           0      0
   eco              323       49         256     18
   hold buffers in the final database: 653

Sign-off:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 550 s
   PASS  slack        39 of 39 items passed, 552 s
   PASS  clocks       16 of 16 items passed, 1032 s
           pass slew/func/TT 48.668 ps (at most 60), u_host.u_coef.request_lane[0]/CLK; 0 of 9855 pins over
   PASS  rtl          7 of 7 items passed, 1308 s
   PASS  power        4 of 4 items passed, 1773 s
   PASS  ir           2 of 2 items passed, 2061 s
   figures: bench_fir_cycles_per_sample=64 synth_cells=70580 die_area_um2=57121 core_area_um2=55072 cell_area_um2=10099 wire_length_um=4.9015e+05 power_mw=86.608 period_ns=1 setup_slack_ns=0.006816 hold_slack_ns=0.008172 timed_endpoints=43540 exceptions=15 excepted_endpoints=2196 max_delays_ns=1
   SIGNOFF PASS asrc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts:

.. code-block:: text

   clk insertion 305.2 ps (limit 350), skew 67.7 ps (limit 80), register mean 266.2 ps
   ok   16 chains, the longest (639 flops) 3.8% over the mean of 615.3
   SLVT share 16.78% is within the cap of 32%
   SCAN SHIFT PASS  16 chains, 703 shift cycles
   RESET XPROP PASS  end at 3052.414 ns (3052 clk, 306 pclk cycles)
   global route capacitance within 10% of extraction: 47.8 % of 7098 nets over 20 um (at least 90 %)
   gap: 4.2 ps (at most 25 ps)
   stage margins: pass
   tie cells: 31; largest fanout 12 pins (_129576__15); worst slew on a tie net 8.0 ps at g_state\[1\].u_state.u_macro/wd_in[122]
      238.3 ps  g_ring\[1\].u_ring.u_macro/addr_in[2]
   miss: 1 switching macro inputs over 227 ps
   tie nets and macro input slews: FAIL
   make signoff: an own script failed

The ``rtl`` check passed inside the whole run and once more alone on the
same build (``signoff run --only rtl``, its own out folder), with the same
items both times:

.. code-block:: text

   whole run:  PASS  rtl          7 of 7 items passed, 1308 s
   alone:      PASS  rtl          7 of 7 items passed, 202 s
   both:       registers 10137 of 10138 registers' next states proved equal to the RTL
               random 0 differences from the RTL in 64 random runs of 20000 cycles

Two own scripts fail: the RC correlation (pending) and the new tie and macro
slew check, on one address pin of ring macro 1 at 238.3 ps at SS, beyond the
macro view's 227 ps table but within the design's 320 ps that sign-off
judges (route-12, with the same placement and tree, read 196.4 ps there; the
pin's driver came out of the ECO's hold round). The reset run passed on the
synthesized and on the final netlist. The worst paths are in
``route-13_paths.txt``, the integration figures in
``route-13_integration.txt``, and the report excerpts in
``route-13_reports.txt``.

Before and after, route-11 (release 1.1, commit 3bbe6d6) against route-13
(release 1.2, commit e1e45e8). Power is sign-off's at TT on the workload;
the split is summed from its per-instance table, with each macro's fixed
figure (36 mW for the ten) counted in the macros. Route-11's hold buffers were
not classed by this script; its record counts 2,316 ECO hold buffers and
2,617 of its 3,040 hold cells on scan-in pins.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-13
     - limit
   * - ECO hold buffers (scan-in, functional, ports)
     - 2,316
     - 323 (49, 256, 18)
     - 300 (issue target)
   * - all hold buffers in the final database
     - 3,040 hold cells
     - 653
     -
   * - placed standard cells (taps and fillers left out)
     - 73,932
     - 70,741
     -
   * - standard-cell area
     - 10,321 um²
     - 10,099 um²
     -
   * - power at TT, total (macros, clock cells, leakage)
     - 86.6 mW (64.7, 8.0, 1.5)
     - 86.6 mW (64.7, 8.0, 1.5)
     -
   * - setup, func, SS
     - +14.1 ps
     - +6.8 ps, ``u_in.word_select[24]`` to ``u_in.hold_data[45]``
     - 0
   * - hold, FF, beyond 8 ps
     - +8.4 ps
     - +8.2 ps, ``u_sched.filling[29]`` to ``stream_en[2]/SI``
     - 0
   * - clock slew, TT
     - 59.5 ps
     - 48.7 ps
     - 60 ps
   * - clk insertion and skew (own, SS)
     - 305.7 ps, 67.2 ps
     - 305.2 ps, 67.7 ps
     - 350 ps, 80 ps
   * - port skew, clk, SS
     - 17.3 ps
     - 22.9 ps
     - 50 ps
   * - static drop, VDD and VSS
     - 1.96%, 1.85%
     - 2.37%, 1.87%
     - 2.5%
   * - SLVT share
     - 16.09%
     - 16.78%
     - 32%
   * - longest chain
     - 639 (3.8% over the mean)
     - 639 (3.8% over the mean)
     - 10% over the mean
   * - worst tie-net slew, SS
     - 414.5 ps on one net of 201 pins
     - 8.0 ps, largest tie net 12 pins
     - 320 ps
   * - worst switching macro input slew, SS
     - not measured
     - 238.3 ps
     - 227 ps (view), 320 ps (design)
   * - stage slacks: place, tree, global route, detailed route, final
     - 19.9, 11.1, 13.5, −40.8, 14.1 ps
     - 9.4, 11.0, 10.1, −67.8, 6.8 ps
     - margins pass
   * - RC correlation, post-CTS gap
     - 46.2% of 7,274 nets, 3.0 ps
     - 47.8% of 7,098 nets, 4.2 ps
     - 90%, 25 ps

The chain order and the scan-in margin took 1,993 ECO hold buffers out (from
2,316 to 323), 23 over the issue's 300. Sign-off's total power moved by
+0.05 mW (86.562 to 86.608 mW). Route-11's per-instance table was not kept,
so where the removed buffers' power went against the new tie cells, slew
buffers and larger tap buffer is not measured. Setup
fell from +14.1 to +6.8 ps: the ECO repairs to its 10 ps margin, and the
threshold-swap step after its fresh route reached +6.8 ps, where route-11's
reached +14.1 ps; the worst path now runs in the stream input stage. Hold fell
by 0.2 ps, to a scan-in pin that the ECO now repairs to 10 ps, not 15 ps.
The VDD drop rose from 1.96% to 2.37%. Its worst point lies at
``clk_macro_4`` as on route-11, and the TT clock slew step made that buffer a
BUFx24 (BUFx12f before).

Checks on a bad input
---------------------

``flow/scripts/pin_slews.tcl`` was run once on the scan stage's database of
route-12's flow (one tie cell for each constant, no buffering yet), with the
placement estimate (``ESTIMATE=1``). It exited with status 1 and these lines,
among others:

.. code-block:: text

   tie cells: 2; largest fanout 201 pins (_129576_); worst slew on a tie net 10549.4 ps at g_state\[0\].u_state.u_macro/wd_in[255]
   miss: a tie net holds 201 pins, over 12
   miss: a tie net's slew of 10549.4 ps is over 320 ps
   miss: 1583 switching macro inputs over 227 ps
   tie nets and macro input slews: FAIL

The exit status of ``make signoff`` was seen on route-12, whose verdict was a
real FAIL: after every own script had run, it printed ``make signoff: signoff
run exited 1 (FAIL or ERROR)`` and make stopped with ``Error 1``. No
deliberately broken configuration was run.
