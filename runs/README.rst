Runs
====

Each row is one run of the flow that decided something. Setup slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked uncertainty, and
hold at the fast corner. Up to placement the clocks are ideal and hold is not
yet meaningful; from the clock tree on they are propagated. Area is
standard-cell area, macros aside (the macros add 19,902 um²).

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 12 8 10 10

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um²)
   * - synth-1
     - synthesis
     - +230
     - 0
     - not run
     - not run
     - not run
     - 70,874
     - 8,705
   * - place-1
     - global placement, scan-en held at 0
     - about −3,000
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - place-2
     - detailed placement
     - +51
     - 0
     - not run
     - 0 (placer estimate)
     - not run
     - 70,874 + 3,249 buffers
     - 9,967
   * - cts-B
     - clock tree and repair
     - 0
     - 0
     - +2.1 ps
     - not run
     - not run
     - not recorded
     - 10,419
   * - cts-B global route
     - global route and repair
     - 0
     - 0
     - +5.0 ps
     - 0
     - not run
     - not recorded
     - 10,488

   * - cts-B1
     - clock tree and repair
     - 0
     - 0
     - +4.2 ps
     - not run
     - not run
     - not recorded
     - 10,401
   * - route-1
     - final database, GDS, whole sign-off run
     - 0 (sign-off, SS)
     - 0
     - −9.7 ps (sign-off, FF)
     - 0
     - 4 (router)
     - 75,346 nets
     - 10,438
   * - route-2
     - final database and GDS; sign-off of routing, timing and clocks only
     - −4.2 (flow's extraction)
     - −9.3
     - +13.1 ps (flow's extraction)
     - 0
     - 0 (router)
     - not recorded
     - 10,523
   * - route-3
     - sign-off, after the ECO routed every wire afresh
     - −20.5 (sign-off)
     - −46.0 (sign-off)
     - +10.4 ps (sign-off)
     - 0
     - 6 (router, clock trunk)
     - 75,120 placed
     - 10,452
   * - route-4
     - sign-off, ECO with threshold swaps
     - +25.4 (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0 router, 2 deck (M7.W.3)
     - 75,120 placed
     - 10,452
   * - route-5
     - sign-off, ECO with clock gates hung again on the extracted tree
     - +19.2 (sign-off)
     - 0
     - +1.7 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,088 placed
     - 10,449
   * - route-6
     - sign-off, route-5 with clock branches balanced by threshold flavour
     - +19.8 (sign-off)
     - 0
     - +1.6 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,088 placed
     - 10,449
   * - cts-M
     - clock tree and repair, SLVT tree with four taps and cloned gates
     - 0
     - 0
     - +5.0 ps
     - not run
     - not run
     - not recorded
     - not recorded
   * - route-7
     - sign-off from an empty build at e4793d1
     - +18.5 (sign-off)
     - 0
     - +11.0 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 74,139 placed
     - 10,357
   * - route-8
     - sign-off, route-7 with the ECO and later stages run again at 6fecb1d
     - +15.5 (sign-off)
     - 0
     - +11.5 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 74,140 placed
     - 10,357
   * - route-9
     - final stage, route-7 with delay buffers put in by the ECO
     - +15.5 (flow)
     - 0
     - −3.8 ps (flow)
     - 0
     - 0 router
     - not recorded
     - not recorded
   * - route-10
     - sign-off of slack, clocks and electrical, route-7 with the trim stage
       of 3bbe6d6
     - +18.4 (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 0 router
     - not recorded
     - not recorded
   * - route-11
     - sign-off from an empty build at 3bbe6d6
     - +14.1 (sign-off)
     - 0
     - +8.4 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 73,932 placed
     - 10,321
   * - route-12
     - sign-off from an empty build at 96dbaed (FAIL: parasitics, power, IR)
     - +10.4 (sign-off)
     - 0
     - +10.4 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 71,721 placed
     - 10,199
   * - route-13
     - sign-off from an empty build at e1e45e8
     - +6.8 (sign-off)
     - 0
     - +8.2 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 70,741 placed
     - 10,099
   * - route-14
     - sign-off, a trial begun at 4d1e8aa whose ECO read 46b69d1 (own
       scripts stopped)
     - +7.0 (sign-off)
     - 0
     - +7.7 ps (sign-off)
     - 0
     - 0 router, deck passed
     - not recorded
     - 10,090
   * - route-15
     - sign-off from an empty build at 46b69d1
     - +7.0 (sign-off)
     - 0
     - +7.7 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 70,656 placed
     - 10,090
   * - route-16
     - sign-off from an empty build at bd8c410 (release 1.3)
     - +36.3 (sign-off)
     - 0
     - +6.6 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 74,692 placed
     - 10,136
   * - route-17
     - sign-off from an empty build at 4e90c6d, failed on clock slew at TT
     - +25.9 (sign-off)
     - 0
     - +5.5 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,642 placed
     - 10,232
   * - route-18
     - sign-off at f54d487 from route-17's scan database (release 1.4 base)
     - +36.3 (sign-off)
     - 0
     - +8.8 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,931 placed
     - 10,261
   * - eco1-route-18
     - ECO 1 on route-18's final database at 00d4e92, sign-off
     - +36.3 (sign-off)
     - 0
     - +8.7 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,931 placed
     - 10,261
   * - place-study-19
     - placement of route-18's scan database, trees by location against
       critical loads lifted (base and fast period)
     - −187.3 / −34.4 base, −278.3 / −125.4 fast (after repair_design)
     - −42.7 / −1.4 ns base
     - not run
     - not run
     - not run
     - 4,956 / 4,925 tree buffers
     - 10,131 / 10,144
   * - route-19
     - release 1.5 base (1.0 GHz), make signoff from an empty build, stages at
       014a83d
     - +24.0 (sign-off)
     - 0
     - +8.3 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,896 placed
     - 10,272
   * - route-19-fast
     - release 1.5 fast grade (1.1 GHz), the same make signoff
     - +20.1 (sign-off)
     - 0
     - +8.8 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,896 placed
     - 10,273
   * - route-20
     - release 1.5 base (1.0 GHz), make signoff from an empty build at
       0827f07, with ECO 1
     - +66.3 (sign-off)
     - 0
     - +8.3 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,896 placed
     - 10,272
   * - route-20-fast
     - release 1.5 fast grade (1.1 GHz), the same make signoff, with ECO 1
     - +35.3 (sign-off)
     - 0
     - +5.9 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 75,892 placed
     - 10,272
   * - route-21
     - release 1.6 both grades (window recheck, ring guard, acknowledged
       events), make views at 24e2677 and make signoff at 12d9d64; sign-off
       FAIL (crossings, hold, clock slew, die area), ECO 1 stopped
     - +32.1 base, +8.2 fast (sign-off)
     - 0
     - −5.8 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 71,826 synthesized
     - 10,504
   * - route-22
     - release 1.6 base (1.0 GHz), make signoff at a07a6fd from an empty
       build, ECO 1 at 3fc6946
     - +24.0 (sign-off)
     - 0
     - +3.0 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 77,139 placed
     - 10,499
   * - route-22-fast
     - release 1.6 fast grade (1.1 GHz), built again from an empty
       build/fast, ECO 1 at 3fc6946
     - +23.2 (sign-off)
     - 0
     - +7.6 ps (sign-off)
     - 0
     - 0 router, deck passed
     - 77,227 placed
     - 10,509

The records of these runs are in ``synthesis.rst``, ``placement.rst`` and
``clock_tree.rst``, ``route.rst``, ``power_grid.rst`` and ``signoff.rst``. Every clock tree
run up to cts-E missed the insertion and skew limits on its own; route-6 met them once the
ECO had balanced the branches on the routed extraction. Tree cts-M meets them at the tree
stage (``clock_tree.rst``), and route-7 and route-8 are built on it (``route.rst``). Route-11,
with tree cts-O and the trim stage, is the first run from an empty build folder that meets
every limit except the RC correlation. Route-13, release 1.2, stitches the chains along the
tree and brings the ECO's hold buffers from 2,316 to 323; route-15, its
rebuild with the ECO's hold margins by class, to 238. Route-18 is release
1.4's base with spare cells, and ``eco1.rst`` records ECO 1 on it. Route-19 builds release
1.5's two grades side by side, with fanout trees by timing and the setup repair at the tree
stage (``route.rst``; the placement study is in ``doc/flow.rst``). Route-20
is release 1.5's release run, one ``make signoff`` at one commit with the
margins generated from route-19, and ECO 1 on both grades (``eco1.rst``). The
testbench and mutant runs are recorded in ``verification.rst``.
