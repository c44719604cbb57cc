Soursop-ASRC flow
=================

The block is built from its RTL to the hand-off views by GNU make. Synthesis
runs through OpenROAD-flow-scripts with this block's settings, and every later
step is a Tcl stage in ``flow/``, run as an OpenROAD session that reads the
database of the stage before it and writes its own. A technology setup,
derived from the installed ASAP7 kit when the build starts, gives every stage
its corners, layers, cell lists and wire estimates. The stages are mostly
plain sequences of tool commands. The floorplan, the power grid and the clock
structure are this block's own, and the rest can serve another ASAP7 block
with its names changed.

Grades
------

The block is built in two grades from the same RTL, scripts, floorplan and
power grid: the base grade, with the core clock at 1.0 GHz, and the fast
grade, at 1.1 GHz (909 ps). Make's ``GRADE`` (``base``, the default, or
``fast``) picks one. It sets ``ASRC_CLK_PERIOD`` to 1000 or 909, which both
SDCs read for the core clock's period and for every ``set_max_delay`` that
follows the core period (the resets' and the crossings'); it hands the period
to ABC in synthesis; and it puts the build under ``build/`` (base) or
``build/fast/`` (fast), each with its own stamps, technology setup, checks and
hand-off views. No SDC is copied per grade. Each sign-off configuration sets
the same variable in its modes' ``vars``: ``signoff/asrc.toml`` and
``signoff/asrc_eco1.toml`` 1000, ``signoff/asrc_fast.toml`` and
``signoff/asrc_fast_eco1.toml`` 909. Port budgets stay in ps as the
specification gives them, in both grades. The stage margins are one file per
grade, ``flow/stage_margins_base.tcl`` and ``flow/stage_margins_fast.tcl``,
each generated from its own grade's run (``make GRADE=fast margins``).

Synthesis gives the same netlist in both grades: under ``ABC_AREA = 1`` the
mapping script does not use the period, and the two netlists of commit
014a83d differ only in their source-path attributes. The grades part at
placement, where the critical loads that are lifted out of the fanout trees,
every repair, the clock tree and the hold repair follow the grade's period.
The outline, pins, pin order, macro places and power grid are the same, and
the fast grade's ``[frozen]`` table proves ports, pins, pin order and outline
against the base grade's final database, so that either grade drops into the
same place on the chip.

``make signoff`` builds both grades side by side up to their views and ECO 1
with its views, then, again side by side, signs off each grade's build and
then its ECO 1. Each grade's output goes to ``build/signoff_base.log`` and
``build/signoff_fast.log``, and the target fails when any configuration or own
script fails. The stages run at four threads and routing, the trim stage, the
ECO and ECO 1 at ``WIDE_THREADS`` = 7, so that the two pipelines use at most 14
of the machine's 15 cores, and each sign-off runs with ``-j 7``. At most two
routers and two sign-off runs share the machine: on route-19 (commit 014a83d)
ECO 1 was built beside its grade's sign-off, and with both sign-offs and both
ECO routers at once the kernel killed the fast grade's ECO 1 for memory (its
router held 17 GB); make rebuilt it in the ECO's sign-off target.
The thread counts are pinned, since a routed result
repeats exactly only at the same count.

Technology setup
----------------

``flow/tech.tcl`` (``make tech``) reads the platform in
``$FLOW_HOME/platforms/asap7`` and writes six files to ``build/tech/``, which
the stages source. It stops with an error when a layer, a cell pattern or an
RC figure that it expects is missing, so a different kit release fails here
rather than in a later stage.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - file
     - content
     - taken from
   * - ``corners.tcl``
     - corners ``slow`` and ``fast``, with the NLDM Liberty of the LVT, RVT
       and SLVT cells at SS and FF and the single typical view of each SRAM
       read at both
     - ``lib/NLDM``
   * - ``layers.tcl``
     - signal routing on M2 to M7, clock routing on M4 to M7, power on M8 and
       M9
     - the technology LEF, which must hold M2, M4, M7, M8 and M9
   * - ``dont_use.tcl``
     - the don't-use list
     - the cell LEFs of the three flavours
   * - ``cells.tcl``
     - clock buffers, clock root buffer, clock gates and hold buffers
     - the cell LEFs
   * - ``vt.tcl``
     - the SLVT cap
     - a fixed value, 32%
   * - ``wire_rc.tcl``
     - resistance and capacitance per layer and via, and the placement
       estimates
     - ``setRC.tcl``, ``rcx_patterns.rules`` and ``flow/rc_fit.tcl``

Drive strength is read from the cell name (``BUFx12f`` is 12, ``ICGx2p67DC``
2.67 and ``HB1xp67`` 0.67), and every list is sorted by it. The routing stage
and the ECO narrow the clock layers to M6 and M7, because with M4 to M7
allowed the router keeps the trunk and the tree on M4 and M5, where a wire
has about 1.6 times the resistance.

Cell lists
----------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - list
     - rule
     - cells in route-8's build
   * - don't use
     - fractional drives (names with ``x1p`` or ``xp``), ``DFFHQx4`` and
       clock gates below x4, in every flavour
     - 207
   * - clock buffers
     - SLVT buffers of drive 4 or more
     - ``BUFx4`` to ``BUFx24``, 10 cells
   * - clock root
     - the strongest clock buffer
     - ``BUFx24_ASAP7_75t_SL``
   * - clock gates
     - SLVT clock gates of drive 4 or more
     - ``ICGx4DC`` to ``ICGx8DC``, 6 cells
   * - hold buffers
     - RVT ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``
     - 5 cells

Weak and fractional cells crowd the pins, ``DFFHQx4`` has no scan twin, and
clock gates below x4 would put the tree over its insertion budget. The clock
list is SLVT because an LVT tree from the southwest pin put the latest
register at 440 ps on the tree stage's estimate (route-6), and one flavour
keeps every branch tracking alike between corners. The delay
cells of the hold list are also on the don't-use list, so each hold repair
releases them for its own run and bars them again afterwards. Synthesis keeps
its own list on the command line (``flow/synth/synth.mk``), which adds every
scan flop and clock gate, because ``flow/scan.tcl`` puts the scan flops in
and the clock gates come only from ``asrc_clock_gate``.

SLVT cells may make up at most 32% of the standard-cell instances, with taps
and fillers left out. Synthesis maps to all three flavours, the repair steps
take any flavour that is not barred, and the threshold-swap step of the ECO
moves data-path cells to SLVT for slew and for setup, leaving every clock cell
in the clock list's flavour. None of
these steps stops at the cap. It is held by check: ``flow/eco_vt.tcl`` prints
the share after its swaps, and ``make check-slvt``
(``flow/scripts/vt_share.py``) fails a final database over the value in
``build/tech/vt.tcl``. The share was 18.0% after synthesis (synth-1) and
15.47% on the final database of route-6, 16.29% on that of route-8 and 16.09%
on that of route-11.

Wire RC
-------

The kit's ``setRC.tcl`` gives M1 to M7 and the vias. It has no figure for M8
and M9, so their resistance is taken from the extraction rules at minimum
width (8.45 and 8.89 ohm/um). Where ``flow/rc_fit.tcl`` exists, its lines
replace the kit's for M2 to M7 and give the placement estimate. Without it,
signal wires are estimated over M2 to M5 and clock wires as M5, because the
kit's clock figure of 51.4 ohm/um overstates a tree routed on M4 to M7.

``flow/scripts/rc_fit.tcl`` (``make rc-fit``) fits the per-layer values of the
global-route estimate to OpenRCX on the routed database, by least squares on
relative error over the nets with more than 20 um of route. Capacitance is
reweighted in bands that narrow to 10% around the previous solution, because
coupling spreads widely and the far nets would otherwise pull the bulk off
the band. Resistance is fitted from each driver to its loads, because global
routing hangs a stub on every pin whose resistance no load sees. The
placement estimate spreads the fitted global-route RC of each class over its
Steiner length, so that it carries the detours and pin stubs of global
routing.

The values in use were fitted on route-6, its global route against the
extraction of its final database (``7_1_global.odb``, ``8_final.odb`` and
``8_final_slow.spef``). Routes 1 to 6 ran on a fit to route-1's detailed
route.

.. list-table:: Per-layer RC, kit and fitted on route-6
   :header-rows: 1

   * - layer
     - kit R (ohm/um)
     - fitted R (ohm/um)
     - kit C (fF/um)
     - fitted C (fF/um)
   * - M2
     - 46.23
     - 37.65
     - 0.1845
     - 0.1154
   * - M3
     - 36.33
     - 35.39
     - 0.1540
     - 0.1649
   * - M4
     - 20.31
     - 18.96
     - 0.1894
     - 0.1682
   * - M5
     - 19.30
     - 18.70
     - 0.1716
     - 0.1887
   * - M6
     - 11.86
     - 12.00
     - 0.1761
     - 0.1795
   * - M7
     - 12.53
     - 12.43
     - 0.1470
     - 0.1943

The fitted placement estimate is 35.30 ohm/um and 0.1810 fF/um for signal
wires and 13.69 ohm/um and 0.1923 fF/um for clock wires (route-6). The clock
figure fell from route-1's 19.59 ohm/um because route-6's clock routes lie on
M6 and M7, with the trunk at double width.

The requirement is that the global-route capacitance of 90% of the nets over
20 um lies within 10% of extraction, and that the worst setup slack after the
clock tree lies within 25 ps of sign-off's. ``make check-rc``
(``flow/scripts/rc_correlation.tcl``) measures both on the final database.

.. list-table::
   :header-rows: 1

   * - run
     - RC
     - nets over 20 um
     - within 10% of extraction
     - post-CTS slack against sign-off
   * - route-1
     - kit
     - 7,221
     - 35.1%
     - not measured
   * - route-1
     - fitted
     - 7,221
     - 47.0%
     - 22.5 ps
   * - route-3
     - fitted
     - not recorded
     - 47.5%
     - 31.1 ps
   * - route-4
     - fitted
     - not recorded
     - 47.5%
     - 14.8 ps
   * - route-5
     - fitted
     - 7,084
     - 47.7%
     - 8.6 ps
   * - route-6
     - fitted
     - 7,084
     - 47.7%
     - 9.2 ps
   * - route-8
     - refitted on route-6
     - 7,268
     - 46.7%
     - 4.8 ps
   * - route-11
     - refitted on route-6
     - 7,274
     - 46.2%
     - 3.0 ps
   * - required
     -
     -
     - 90%
     - 25 ps

The capacitance figure misses, and no per-layer fit can close it. Fitted to
each net's routed length on each layer, which leaves no error of length or
layer, the same form reaches only 50.8% (route-3). The rest of the spread is
coupling to neighbouring wires, which a value per layer cannot carry. The
worst nets of route-6 are short ones that the estimate puts at two to four
times their extraction:

.. code-block:: text

   net                                                length um global fF  extr. fF error %
   _052916_                                                24.2     14.98      3.37   343.9
   _068873_                                               108.4     20.43      6.46   216.5
   clk_macro_2_net                                         20.5      3.61      1.41   156.3

The slack half of the requirement is met (3.0 ps on route-11). The correlation work is recorded in
``runs/rc_correlation.rst``.

Stage margins
-------------

Each stage repairs setup with a margin from its grade's margins file,
``flow/stage_margins_base.tcl`` or ``flow/stage_margins_fast.tcl`` (make
exports it as ``MARGINS``). ``make margins`` (``flow/scripts/stage_margins.tcl``)
measures each stage's worst slack at the slow corner in a session of its own,
with the ``func`` constraints and the parasitics of that stage: the placement
estimate after placement and the clock tree, the global-route estimate after
global routing, and extraction after detailed routing and at the end. Given
``SLACKS`` and ``SLACKS_FROM``, it takes a recorded run's slacks instead, and it
writes the file.

Up to release 1.4 each stage repaired only the slack that it lost by the end,
at least 10 ps, and the ECO repaired to the 25 ps that the block keeps at
sign-off plus its own loss (30 ps). The slack was therefore gained after the
clock tree: on route-18 the tree stage left +10.4 ps and sign-off read
+36.3 ps, 25.9 ps apart, over the specification's 25 ps for the post-CTS
prediction. Since commit 014a83d the rule is:

- placement, ahead of the clock tree, repairs the slack that it loses by the
  end, rounded up to 5 ps and at least 10 ps;
- from the clock tree on, each stage (tree, global route, detailed route)
  repairs to the 25 ps that sign-off keeps plus what the stage loses by the
  end, rounded up to 5 ps, so that the slack after the tree predicts sign-off's
  and the later stages hold it rather than gain it;
- the ECO repairs to the 25 ps plus what its own reroute, extraction and
  threshold swaps lost on the run, taken against the margin that the run's
  ECO used, rounded up to 5 ps.

``make check-margins`` measures a later run the same way and fails when
placement loses more than its margin, or a later stage more than its margin
over the 25 ps target, or when the final slack is under the target.

Route-19 (commit 014a83d) was built with files generated by this rule from
route-18's slacks (placement 10 ps, the tree, global and detailed route 25 ps,
the ECO 25 ps, since route-18's ECO repaired to 30 ps and gained 6.3 ps). Its
stage slacks at the slow corner, and the margins generated again from them:

.. list-table::
   :header-rows: 1

   * - stage
     - used by
     - base: slack (ps)
     - base: lost (ps)
     - base: new margin (ps)
     - fast: slack (ps)
     - fast: lost (ps)
     - fast: new margin (ps)
   * - placement
     - ``flow/place.tcl``
     - 12.1
     - −11.9
     - 10
     - 12.1
     - −9.3
     - 10
   * - clock tree
     - ``flow/cts.tcl``
     - 18.8
     - −5.2
     - 25
     - 17.3
     - −4.1
     - 25
   * - global route
     - ``flow/route.tcl``
     - 27.6
     - 3.6
     - 30
     - 28.3
     - 6.9
     - 35
   * - detailed route
     - (none)
     - 26.9
     - 2.9
     - 30
     - 26.8
     - 5.4
     - 35
   * - ECO
     - ``flow/eco.tcl``
     - 24.0 (final)
     - 1.0
     - 30
     - 21.4 (final)
     - 3.6
     - 30

The post-CTS slack now lies 5.2 ps (base) and 2.8 ps (fast) from sign-off's
(``make check-rc``), against 25.9 ps on route-18. ``make check-margins``
failed on route-19 in both grades: the routing stages lost 3.6 and 2.9 ps
(base) and 6.9 and 5.4 ps (fast) that their 25 ps margins did not hold, and the
ECO, repaired to 25 ps, lost 1.0 and 3.6 ps, which left the base at +24.0 ps
at sign-off, 1.0 ps under the 25 ps target, and the fast grade at +20.1 ps
(its target is +10 ps). The margins in the table were built on route-20
(commit 0827f07). Its stage slacks were 12.1, 18.8, 35.2, 26.9 and 66.3 ps
(base) and 12.1, 17.3, 35.7, 24.4 and 35.3 ps (fast) from placement to
sign-off, and ``make check-margins`` passed on both grades. The ECO's repair
to 30 ps lifted the base grade's worst group, the scheduler's order update,
from the detailed route's 26.9 ps to 66.3 ps at sign-off, so the base
grade's post-CTS slack (18.8 ps) now lies 47.5 ps from sign-off's, over the
25 ps target, while the fast grade's lies 18.0 ps from it. The tree stage
reached its own 25 ps (+25.7 ps on its view) before its 218 hold buffers and
legalisation took it to 18.8 ps. ``make margins`` is not run on route-20:
every stage from the tree on gained, so the rule would set each of them to
25 ps again, the margins of route-19, whose ECO left the base 1.0 ps short. The next attempt is
the tree stage's target: its margin raised by what its own hold repair
costs, so that the ECO finds the worst group already repaired. Both grades
keep the 25 ps target in their margins, so the fast grade's repair aims past
its +10 ps bar.

What a new block built with this flow must keep: placement repairs its own
loss (10 ps here); from the tree on, every stage repairs to the sign-off
target plus its measured loss, so that the tree stage predicts sign-off; hold
margins as below.

Hold is repaired with fixed margins in the stages: 5 ps after the clock tree
and at global route. In the ECO (``flow/scripts/hold_repair.tcl``, commit
46b69d1) the paths that start at an input port and then those that end at an
output port take 15 ps, because sign-off read port hold paths up to 10 ps
worse than the flow's own view on route-1; every other path then takes 10 ps.
The 15 ps margin had no such reason on the paths between registers and
macros: on route-12 it put 1,022 hold buffers on scan hops within one leaf net
that already met sign-off's hold, and on route-13, with 10 ps on the scan-in
pins alone, 256 went on functional paths, while those scan-in pins read
+8.2 ps beyond the 8 ps of uncertainty at sign-off. On route-15 the margins by
class put in 238 (20 from input ports, 218 in the last round: 49 on scan-in
pins, 169 on functional paths), and sign-off read hold at +7.7 ps, at a
coefficient macro's data input. Each of the ECO's rounds
keeps the other paths out with a hold false path of that session only, from
every register and macro clock pin in the first and to every register and
macro input in the second; one false path from those clock pins to those
inputs at once took over 32 GB in ``unset_path_exceptions`` on the tree
stage's database and was stopped by the kernel.

After its hold repair the ECO looks at every switching macro input
(``flow/scripts/macro_input_slew.tcl``). A hold cell that drives one macro
input alone from over 20 um away moves beside the pin, since every cell of the
hold list has 0.67 drive and the ECO's view has no wire yet for a net that its
repair makes; on route-13 such a cell left 238.3 ps at
``g_ring[1].u_ring.u_macro/addr_in[2]`` at sign-off, over the 227 ps of the
macro's views. Any other driver whose macro input reads over 205 ps in the
view is upsized one step (``flow/scripts/upsize.tcl``, shared with the ECO's
slew repair).
Slew and capacitance are repaired with 10% margin at placement, after the
tree and in the ECO, and the threshold-swap step moves drivers above 95% of
the 320 ps slew limit to SLVT. At global route the margin is 30%, because
extraction reads the long data wires about a third above the global route's
estimate, and the global route holds M2 to 0.3 of its tracks (adjustment
0.7), because with 0.5 it put 1.68 times the detailed route's M2 wire there
(``runs/rc_correlation.rst``), where the fitted capacitance is lowest.

Stages
------

Databases are written to ``build/asrc/`` and logs to ``build/asrc/logs/``
(``build/fast/asrc/`` for the fast grade). The stages run on 4 threads, and
routing, the trim stage, the ECO and ECO 1 on ``WIDE_THREADS`` = 7 (8 up to
release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - target
     - scripts
     - reads
     - writes
   * - ``synth``
     - ``flow/synth/synth.mk``, ``config.mk`` and ``synth.tcl`` in
       OpenROAD-flow-scripts
     - ``rtl/*.sv``, ``constraints/asrc_func.sdc``
     - ``build/synth/asrc.v``
   * - ``tech``
     - ``flow/tech.tcl``
     - the kit, ``flow/rc_fit.tcl``
     - ``build/tech/*.tcl``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - the netlist
     - ``2_floorplan.odb``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``
   * - ``scan``
     - ``flow/scan.tcl``, ``flow/scripts/scan_stitch.tcl``
     - ``3_pdn.odb``
     - ``4_scan.odb``
   * - ``place``
     - ``flow/place.tcl``
     - ``4_scan.odb``
     - ``5_place.odb``
   * - ``cts``
     - ``flow/cts.tcl`` (with ``flow/scripts/scan_stitch.tcl``), then
       ``flow/clock_slew_tt.tcl``
     - ``5_place.odb``
     - ``6_cts.odb``
   * - ``route``
     - ``flow/route.tcl``
     - ``6_cts.odb``
     - ``7_1_global.odb``, ``7_route.odb``
   * - ``trim``
     - ``flow/extract.tcl``, ``flow/clock_trim.tcl``, ``flow/extract.tcl``
       again; the trim stage and the ECO open their session with
       ``flow/scripts/routed_session.tcl``
     - ``7_route.odb``
     - ``7_route.spef``, ``7_trim.odb``, ``7_trim.spef``
   * - ``eco``
     - ``flow/eco.tcl`` (with ``flow/scripts/hold_repair.tcl``,
       ``upsize.tcl`` and ``macro_input_slew.tcl``), ``flow/extract.tcl``,
       ``flow/eco_vt.tcl``
     - ``7_trim.odb``, ``7_trim.spef``
     - ``7_eco_route.odb``, ``7_eco_route.spef``, ``7_eco.odb``
   * - ``final``
     - ``flow/final.tcl``, once for the layout and once for each corner's
       timing model
     - ``7_eco.odb``, ``8_final.sdc``
     - ``8_final.odb``, ``.def``, ``.v``, ``.lef``, ``.gds``, and
       ``8_final_slow`` and ``8_final_fast`` as ``.spef`` and ``.lib``
   * - ``views``
     - the Makefile, ``flow/view_sdc.tcl`` once for each mode and corner
     - the final stage's files
     - ``build/handoff/``

Each stage's target depends on a stamp in ``build/stamps/`` that holds the
SHA-256 of each of its inputs: its scripts, the database before it, and from
placement to the ECO the ``func`` constraints, the technology files and
the grade's margins file. The stamp is rewritten only when a hash changes.
A stage therefore reruns when the content of an input changes and never on a
new date alone, so a fresh checkout, a copy or a touch reruns nothing. A stage
that reruns and writes a different database reruns the stages after it.

To restart at a stage, delete its database (or its stamp) and make the last
target wanted. ``make clean-flow`` removes ``build/asrc/`` and the stamps of
the floorplan to placement, so the next ``make place`` starts from the
netlist. Note that ``constraints/asrc_func.sdc`` is an input of synthesis as
well as of every stage from placement on, so any edit to it rebuilds the
whole block. ``flow/rc_fit.tcl`` and the margins files are committed
and written only by ``make rc-fit`` and ``make margins``. A new RC file
reruns the technology setup and every stage from placement on, and a new
margins file every stage from placement on.

The trim stage times the macro clock taps on the routed extraction. A tap
whose macros lead the latest register by more than 70 ps gets delay buffers of
the clock-tree list ahead of its input, and the stage routes every net afresh
from the kept guides with the trunk's wide-wire rule. With no tap to trim it
writes the routed database unchanged. The buffers go in before the ECO because
the ECO's hold repair would time a buffer that it inserted itself with the
tap's long input wire missing. The ECO target runs its three sessions in one
recipe, so a change to any of its scripts reruns the whole ECO, fresh route
included. The threshold-swap
step reads ``7_eco_route.odb`` and its extraction and leaves them unchanged,
so it can be run again alone on them.

Scan order, ties, port buffers and wide nets
--------------------------------------------

The scan stage stitches a first order on a quick placement, in strips of
equal flop count, so that placement and the tree stage see complete chains.
Once the tree is built, ``flow/cts.tcl`` stitches the chains again
(``flow/scripts/scan_stitch.tcl``): each clock's scan flops are taken in a
depth-first walk of its tree through the buffers, inverters and clock gates,
which keeps the flops of one leaf net together and visits the loads of each
net nearest first, and the walk is cut into fourteen ``clk`` chains and two
``pclk`` chains of equal length. A hop between two leaf nets then comes only
where the walk moves on, so far fewer scan-in pins see two branches' skew as
a hold check. A synchronizer's first stage stands straight ahead of its second
stage, and no cut falls between them. The restitch keeps each chain's ports
and port buffers and removes the buffers that the old order left without a
load.

Synthesis leaves one tie cell for each constant. After global placement,
``flow/place.tcl`` cuts each tie net in halves along its longer side until a
part holds at most 12 pins within 10 um, and gives each part its own tie cell
at its centre, so no tie net spans macros. The same step moves each port
buffer that the placer left more than 20 um from its pin back to the pin, and
repair then buffers the net behind it, because with the design's maximum
transition in the constraints a far output buffer leaves the port's slew over
320 ps.

Before ``repair_design``, every data net with more than 24 loads gets a buffer
tree (``flow/fanout_trees.tcl``). Its loads are split by location as the tie
nets are, into groups of at most 12 pins within 20 um, each group is driven by
a BUFx2 at its centre, and the buffers' inputs are split again, without the
span limit, until the driver sees at most 12; the upper levels, which drive
the spread first-level buffers, are BUFx4. Nets that reach a clock pin are left
to the tree stage. Left to itself, ``repair_design`` buffers a wide net along
its Steiner tree from the far end and leaves a chain. On route-15 that put 17
buffers in series on the holding register's enable in ``asrc_in``, 540 ps of
the worst path, and 10 on the select of the coefficient read mux.

Built by location alone, the trees put a critical load one or two levels down
on every wide net of its path: route-18's worst path (``u_back.job_cycle[3]``
to ``u_back.remod_integrator[80]``, the remodulator feedback) spent about
400 ps in eight BUFx2 tree buffers. Once the trees stand and are legalized,
the stage times the placement on the estimate, and on each tree's root net
lifts the four loads with the least setup slack, among those within 50 ps of
the net's worst, out of the tree onto the net's own driver, which the repairs
then size for them; a tree buffer left without a load is taken out. A load
with no constrained path stays in its tree. The placement study on route-18's
scan database (flow of commit 014a83d; the trees by location are the same
script with ``LIFT_COUNT=0 TREE_UPPER=BUFx2_ASAP7_75t_L``), after
``repair_design`` and before ``repair_timing``:

.. list-table::
   :header-rows: 1

   * - figure
     - base, by location
     - base, lifted
     - fast, by location
     - fast, lifted
   * - worst ``clk`` path, tree buffers
     - 8
     - 1
     - 8
     - 1
   * - their delay (ps)
     - 578.5
     - 67.4
     - 578.5
     - 67.4
   * - WNS (ps)
     - −187.3
     - −34.4
     - −278.3
     - −125.4
   * - TNS (ns)
     - −42.7
     - −1.4
     - −121.5
     - −46.5
   * - tree buffers
     - 4,956
     - 4,925
     - 4,956
     - 4,925
   * - their area (um2)
     - 361.3
     - 369.5
     - 361.3
     - 369.5
   * - design area after placement's repair (um2)
     - 30,033
     - 30,046
     - 30,034
     - 30,046

901 loads were lifted on 356 nets and 31 tree buffers taken out. Both grades
then reach the placement margin, +10 ps, in ``repair_timing``. ``make
check-buffer-runs`` (``flow/scripts/buffer_runs.tcl``) fails when a path among
the 1,000 worst of ``func`` at SS holds a run of more than 6 buffers and
inverters on a wire too short to need them at ``repair_design``'s repeater
spacing (140.9 um).

Spare cells
-----------

The base layout carries spare cells, so that a late functional fix can be made
in metal alone. A fix in this block is most often a new status or control bit:
a register in one domain and a two-flop synchronizer in the other, a decode of
a few existing signals, and the bit merged into a register's next state or a
read path. Each cluster therefore holds one kit of 13 LVT cells.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``SDFHx1``
     - 2
     - a register or synchronizer stage on ``clk`` or ``pclk``
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - decode and polarity
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - a term ORed or ANDed into an existing next state
   * - ``AO22x1``
     - 1
     - a 2:1 select, with one of the kit's inverters, since the library has
       no multiplexer cell
   * - ``INVx1``
     - 2
     - the true output of a flop, which has only ``QN``
   * - ``BUFx2``
     - 1
     - a long new net
   * - ``HB1xp67``
     - 1
     - hold on a new short path

``flow/spares.tcl`` runs in ``flow/place.tcl`` after global placement. It cuts
the placed cells in halves along the longer side until a part holds at most
1,300 cells, so that every cluster serves the same amount of logic and the
clusters are densest where the logic is, and puts one kit at each part's most
central cell. A register then left more than 27 um from every cluster gets a
cluster of its own. This leaves 3 um of the 30 um reach for legalization. The
second flop of a cluster with at least 20 ``pclk`` registers within 15 um
hangs on ``pclk``, and every other spare flop on ``clk``. Route-17 hung it on
``pclk`` wherever one ``pclk`` register lay within 30 um, and the sparse
``pclk`` leaves that reached those flops read 60.8 ps of clock slew at TT,
over the 60 ps limit. Each spare flop is a sink of
its clock's tree, because a flop with a tied clock would be an unclocked
register for the timer. Its D, SE and SI are tied low, so it stays off the
scan chains, and the chain walk and ``flow/scripts/scan_chains.tcl`` skip the
``spare_*`` flops. Every spare input is tied low under the tie rule (at most 12
pins within 10 um on one ``TIELOx1``), and every output is left open, so the
structure check sees no constant output. After the first legalization the
spares are set FIRM, which keeps every later legalization off them, and the
gates also get ``dont_touch``, which keeps repair from sizing or removing them.
The flops get no ``dont_touch``, which stops the tree builder (ODB-0370).

``make check-spares`` (``flow/scripts/spare_cells.tcl``) measures the distance
from every register to the nearest spare flop, which must be at most 30 um, and
checks that no spare is SLVT, that every spare is FIRM, and that every unused
spare's inputs are on spare tie cells within the tie rule.

Clock slew at TT
----------------

Sign-off judges clock slew at the register and macro clock pins at TT, against
60 ps. ``flow/clock_slew_tt.tcl`` runs at the end of the tree stage in a
session that holds only the typical views, the cells' and the macros' TT
Liberty, which the technology setup names as the slow corner's list with SS
read as TT. It estimates the wires as the tree stage does and takes each clock
net whose sinks read over 55 ps: a driver that is not yet the largest buffer
of the clock-tree list gets the next size, and otherwise the register pins
over 55 ps get a buffer of the list beside them, one for each group within
30 um. Macro clock pins only take a larger tap buffer, because their lead is
set by the tap. The aim leaves 3 ps to the limit and 2 ps for the routed
wires. The tree's inner nets are not judged there, because the estimate reads
their long trunk and feeder wires, routed wide on M6 and M7, far slower than
they come out.

Kit and block
-------------

Another ASAP7 block replaces the files marked as the block's own, refits the
generated files on its own routed database, and keeps the rest with its
names changed.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - file
     - level
     - what is the block's
   * - ``flow/floorplan.tcl``
     - block
     - all of it: outline from utilization, macro rows and channels, pins by
       edge, the clock pin at the southwest corner
   * - ``flow/pdn.tcl``
     - block
     - strap offsets centred on the ring channel and the macro grid's
       masters. The strap widths and pitches, and the stacks ending on M7,
       carry over.
   * - ``flow/cts.tcl``, ``flow/scripts/clock_branches.tcl``
     - block
     - the clock structure: trunk from the pin, four taps, gates cloned over
       1,000 registers, gates and SRAM taps hung on the timed tree, one
       buffer for each pair of facing SRAMs
   * - ``flow/eco_vt.tcl``
     - kit
     - nothing
   * - ``flow/clock_trim.tcl``
     - kit
     - the trunk's wide-wire rule on ``clk_root_net``
   * - ``flow/eco.tcl``
     - kit
     - nothing
   * - ``flow/scan.tcl``, ``flow/scripts/scan_stitch.tcl``
     - kit
     - the split into 14 chains on ``clk`` and 2 on ``pclk`` (in
       ``flow/cts.tcl`` as well)
   * - ``flow/clock_slew_tt.tcl``
     - kit
     - the 55 ps aim and the 60 ps limit of the block's requirements
   * - ``flow/tech.tcl``
     - kit
     - the three SRAM names of ``corners.tcl``
   * - ``flow/final.tcl``
     - kit
     - the SRAM LEF names
   * - ``flow/place.tcl``, ``flow/route.tcl``, ``flow/extract.tcl``
     - kit
     - nothing beyond leaving ``scan_en`` free during repair
   * - ``flow/synth/*``
     - kit
     - design name, SRAM list, and the registers kept apart in
       ``synth.tcl``
   * - ``flow/rc_fit.tcl``, ``flow/stage_margins_base.tcl``, ``flow/stage_margins_fast.tcl``
     - generated
     - all of it, fitted on this block's runs
   * - ``flow/view_sdc.tcl``
     - kit
     - nothing
   * - ``flow/scripts/rc_fit.tcl``, ``rc_correlation.tcl``, ``rc_analysis.tcl``,
       ``stage_margins.tcl``, ``wire_length.tcl``, ``netlist_walk.tcl``,
       ``check_constraints.tcl``, ``vt_share.py``, ``layout_png.py``
     - kit
     - nothing
   * - ``flow/scripts/bumps.tcl``
     - chip
     - the chip's bump pattern
   * - ``flow/scripts/check_floorplan.tcl``, ``clock_report.tcl``,
       ``scan_chains.tcl``, ``gate_sim.py``, ``pin_slews.tcl``,
       ``integration_figures.tcl``
     - block
     - the targets and benches that they check
