Soursop-ASRC integration
========================

The block ``asrc`` is delivered to the chip as one hard macro in ASAP7. It
carries its own power grid up to M9 and sits under the chip's bump array,
which feeds that grid from above. Signal pins lie on the south, west and east
edges of the die, and the chip routes nothing across the block. Every figure below
was measured on run route-16 (commit bd8c410), the final layout of release 1.3: the layout's
by ``make integration-figures`` (``flow/scripts/integration_figures.tcl``),
and sign-off's, as its report gives them, by
``flow/scripts/integration_report.py``. Figures
that rest on the SRAM macros' typical-only views are marked as estimates, and
the last section lists them.

Grades
------

The block comes in two grades with the same design, abstract, pins and pin
order: the base grade with ``clk`` at 1.0 GHz and the fast grade with ``clk``
at 1.1 GHz (0.909 ns). Either drops into the same place on the chip: the fast
grade's sign-off proves its ports, pins, pin order and outline equal to the
base grade's final layout. Every other budget in this document is the same in
both grades, and the port budgets stay in ps. The two differ in their cells,
wires, clock tree and hold buffers, so each has its own hand-off views
(``build/handoff/`` and ``build/fast/handoff/``), its own timing models and its
own figures; the chip's constraints take the core period of the grade that it
places. Both carry ECO 1 (``STATUS.DRAINED``), with views of their own
(``build/eco1/handoff/`` and ``build/fast/eco1/handoff/``).

The sections below give route-16's figures of release 1.3. Release 1.6's run
route-22 (built by commit 3fc6946) has the same outline, pins and grid. Its
sign-off figures for the chip, from the sign-off reports of ``asrc`` and
``asrc_fast``:

.. list-table:: Release 1.6, run route-22
   :header-rows: 1

   * - figure
     - base grade (1.0 GHz)
     - fast grade (1.1 GHz)
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 244.4, 200.1, 177.6 ps
     - 243.6, 199.4, 176.9 ps
   * - mean ``pclk`` arrival at the port registers, SS, TT, FF
     - 224.2, 163.9, 132.9 ps
     - 223.0, 163.2, 132.5 ps
   * - ``clk`` port registers' spread around the mean, SS (limit)
     - 17.7 ps (50 ps)
     - 17.1 ps (45.45 ps)
   * - ``clk`` insertion and skew at SS (own clock script)
     - 297.7 ps, 70.6 ps
     - 295.7 ps, 56.7 ps
   * - worst setup slack, ``func`` at SS
     - +24.0 ps, internal
     - +23.2 ps, from the ``m_ready`` pin
   * - worst hold slack beyond 8 ps, FF
     - +3.0 ps, from the ``s_data[8]`` pin
     - +7.6 ps, internal
   * - static drop, VDD and VSS
     - 1.97%, 2.06%
     - 2.11%, 2.25%
   * - power on the workload run at TT, of it macros, clock, leakage
     - 87.96, 64.66, 8.88, 1.45 mW
     - 92.78, 67.36, 9.70, 1.45 mW

The sign-off command holds the port registers to 5% of the period around the
mean arrival, 50 ps in the base grade and 45.45 ps in the fast grade.

Abstract
--------

The die is 251.856 by 226.800 um (57,121 um²) with its origin at the
southwest corner, and the core lies 2.16 um inside every edge. The
abstract obstructs M1 to M9 and the threshold implant layers over the whole
block, from the origin to 225.539 um north, which leaves only a 0.925 um strip
along the north edge where the block has no shape. The chip
therefore reaches every signal pin from outside the die edge, and its own
routes and straps go around the block.

Each signal pin is a 24 by 84 nm shape on the die edge, on M4 on the west and
east edges and on M5 on the south edge. The north edge has no pin. VDD and
VSS are each 23 upright M9 straps, 1.6 um wide and 10.8 um apart, running from
2.15 to 224.65 um. The first VSS strap starts at x = 3.78 um and the first VDD
strap at x = 9.18 um.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 26

   * - interface
     - pins
     - edge, layer
     - pin centres along the edge
   * - core clock
     - ``clk``
     - south, M5
     - x = 3.18 um
   * - core reset
     - ``rst_n``
     - south, M5
     - x = 6.16 um
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, M5
     - x = 8.22 to 75.56 um
   * - APB clock and reset
     - ``presetn``, ``pclk``
     - south, M5
     - x = 88.14 and 89.53 um
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``irq``
     - south, M5
     - x = 90.88 to 201.47 um
   * - frame strobes
     - ``fs_in[7:0]``, ``fs_out[7:0]``, interleaved by group
     - west, M4
     - y = 4.14 to 8.99 um
   * - stream input
     - ``s_valid``, ``s_ready``, ``s_stream[4:0]``, ``s_data[127:0]``
     - west, M4
     - y = 9.32 to 52.48 um
   * - stream output
     - ``m_valid``, ``m_ready``, ``m_stream[4:0]``, ``m_data[63:0]``
     - east, M4
     - y = 4.14 to 40.72 um
   * - supply
     - ``VDD``, ``VSS``
     - top, M9
     - 23 straps each across the core

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - south edge, southwest corner
     - 1.0 ns in the base grade, 0.909 ns in the fast grade (10 ns in
       ``shift``)
     - 30 ps (300 ps in ``shift``)
     - 8 ps
   * - ``pclk``
     - south edge, below the APB logic
     - 10 ns, asynchronous to ``clk``
     - 300 ps
     - 8 ps

``clk`` enters at the southwest corner, where the core leaves a free area for
the clock root and the core reset synchronizer. A root buffer beside the pin
drives one trunk, routed on M6 at twice and on M7 at three times the minimum
width with double spacing, to a buffer near the centre of the registers. That
buffer drives four taps, each the root of a balanced SLVT tree over a quarter
of the registers, and the feeders of the clock gates and SRAM clock buffers.
The trunk's root buffer stands at (4.0, 3.0) um and its end buffer at
(123.0, 82.3) um, 198.3 um apart along the axes, and at SS on the final
extraction the clock leaves the end buffer 123.6 ps after it reaches the pin.

The chip's tree must treat the ``clk`` pin as a sink with an insertion delay
equal to the block's mean clock arrival at its registers, so that the block's
registers are clocked together with the chip's own. Every port delay of the
block counts from that same mean arrival, so the chip's side of each port
budget starts at the edge of its own registers. Sign-off measures the
arrival with a ``BUFx2_ASAP7_75t_R`` driving the clock pin.

.. list-table:: Mean clock arrival at the port registers, sign-off
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 247.0 ps
     - 203.5 ps
     - 181.3 ps
   * - ``pclk``
     - 220.1 ps
     - 160.2 ps
     - 129.3 ps

The spread of the port registers around the mean arrival belongs to the
block. It must stay within 50 ps and was 22.9 ps at SS. The
block's own clock report read 305.7 ps of insertion to the latest register and
68.4 ps of skew for ``clk`` at SS, against 350 and 80 ps. The skew
is an estimate, because the SRAM clock pins are among its sinks. The hand-off Liberty also carries the tree as minimum and maximum
clock tree paths.

``pclk`` has its own small tree in the south. It is asynchronous to ``clk``,
and every crossing passes a synchronizer or is held stable while one settles,
so the chip need not balance or relate the two clocks. The APB ports count
from the mean arrival of ``pclk``.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer of asynchronous-clear flops and a
registered tree of depth two, so the chip can release either reset at any time
relative to either clock. The handshake outputs fall at assertion without a
clock edge.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - outputs forced low at assertion
     - minimum width
     - release latency
   * - ``rst_n``
     - ``clk``
     - ``s_ready``, ``m_valid``
     - 40 ns
     - 4 ``clk`` cycles
   * - ``presetn``
     - ``pclk``
     - ``apb_pready``
     - 40 ns
     - 4 ``pclk`` cycles

The 40 ns minimum covers four ``pclk`` cycles, so each domain sees the other's
reset through its own synchronizer. A shorter pulse is not supported.
Assertion must reach every synchronizer and port gate within 1 ns of the pin,
and no hold check applies from the reset pins. With ``scan_mode`` high the
synchronizers are bypassed and the release takes two cycles. In ``shift`` both
resets must be held released. What each reset clears, and how the two sides
restart, is given in the interface document.

Port budgets
------------

Every input is sampled by a register beside its pin, and every output is
driven from a register beside its pin, with only the reset gate of the
handshake outputs after it. An input delay is the time that the chip may take
after the mean clock arrival to present a signal at the pin, and an output
delay is the time that the chip needs after the pin. Each input is timed with
a ``BUFx2_ASAP7_75t_R`` driving it and each output with a 4 fF load. The
block's side of each budget is derived in the specification (Timing budgets).

.. list-table:: Port delays in ``func``
   :header-rows: 1
   :widths: 46 10 22 22

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``s_valid``, ``s_data``, ``s_stream``
     - ``clk``
     - 0, 450 ps
     -
   * - ``s_ready``
     - ``clk``
     -
     - 0, 400 ps
   * - ``fs_in``, ``fs_out``
     - ``clk``
     - 0, 500 ps
     -
   * - ``m_ready``
     - ``clk``
     - 0, 450 ps
     -
   * - ``m_valid``, ``m_data``, ``m_stream``
     - ``clk``
     -
     - 0, 400 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - 0, 4.5 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``pclk``
     -
     - 0, 4.5 ns
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk``
     - 0, 450 ps
     - 0, 400 ps
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``pclk``
     - 0, 4.5 ns
     - 0, 4.5 ns

The scan ports are idle in ``func`` but still start and end real paths, so
they keep the budgets of the other ports of their chain's clock. ``scan_en``
and ``scan_mode`` are held at 0 in ``func`` and are not timed. In ``shift``
every signal port has 0 to 4.5 ns against its clock at 10 ns.

Every port budget was met in both modes at every corner. The
block's worst setup slack, +36.3 ps (``func``, SS), lay on an internal path,
and its worst hold slack was +6.6 ps beyond the 8 ps of uncertainty (FF).

Power
-----

The block has one supply, VDD, at 0.70 V at TT (0.63 V at SS and 0.77 V at
FF), and one ground, VSS. Rails run on M1 and M2, straps on M7 to M9, and the
chip connects to the M9 straps only.

The static drop was judged with the chip's bumps over the block in the
following pattern. Feed points stand on every M9 strap of a bump's net under
its pad, on the pad's centre line and 6 um to either side of it.
``flow/scripts/bumps.tcl`` writes these points from the power grid into
``signoff/asrc.bumps.toml``. The file in use was written from the grid that
route-3 to route-8 share. A chip that puts its bumps elsewhere over the block
needs the drop judged again with its own points.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - bump pitch, both directions
     - 50 um
     - 50 um
   * - first bump from the die origin
     - (25, 25) um
     - (50, 50) um
   * - pad width
     - 16 um
     - 16 um
   * - bumps over the block
     - 25
     - 20
   * - feed points
     - 104
     - 72

The block's budget is a static drop of 2.5% of the supply on each rail, from
the feed points on its M9 straps to its cells. The chip's own drop from the
bumps to those straps is outside this budget and must be budgeted by the
chip. Sign-off read 1.89% (13.2 mV) on VDD and 1.86% (13.0 mV) on VSS on route-16 at
0.70 V, both estimates.

The macros have a typical view only, so sign-off counts each at a fixed
figure on top of the power that its view gives at the workload's activity.

.. list-table::
   :header-rows: 1

   * - macro
     - role
     - count
     - added power each
     - added power in all
   * - ``fakeram7_256x256``
     - coefficients
     - 4
     - 5 mW
     - 20 mW
   * - ``fakeram_256x128``
     - history ring
     - 4
     - 3 mW
     - 12 mW
   * - ``fakeram7_64x256``
     - stream state
     - 2
     - 2 mW
     - 4 mW

On the testbench's workload run at TT the block drew 86.6 mW, about 124 mA
from the supply, of which 64.7 mW went to the ten macros, 8.1 mW to the clock
network and 1.5 mW to leakage (estimate; the split is summed by
``flow/scripts/power_split.py`` from sign-off's
per-instance power table).

Scan
----

Scan is full. Every flop except the asynchronous-clear flops of the reset
synchronizers is a scan flop, 9,845 in all. After the clock tree is built the
flops are stitched into sixteen chains along a depth-first walk of each clock
tree, so that neighbours in a chain share a leaf clock net, and the chains
start and end wherever the walk is cut. No chain crosses a clock domain, and no
chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 13
     - ``clk``
     - 638 or 639
   * - 14 and 15
     - ``pclk``
     - 454 and 455

These chains were traced from each scan-in port to its scan-out port. With the longest chain at 639 flops, 3.8% over the mean of 615.3, one
load takes 639 shift cycles, 6.39 us at 100 MHz. The scan flop has only an inverting output, so each flop
inverts the bit that passes it, and a chain inverts as many times as it has
flops.

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
     - effect when high
   * - ``scan_en``
     - 0
     - 1
     - selects the scan input of every flop, opens every clock gate through
       its test enable, and holds the SRAM chip enables off
   * - ``scan_mode``
     - 0
     - 1
     - bypasses the reset synchronizers, so that ``rst_n`` and ``presetn``
       reach the registers directly

In ``shift`` both clocks run at 100 MHz and both resets are held released.
``shift`` timing was met with +208 ps of setup slack at SS, and every
chain shifted in a gate-level run of the final netlist. Only ``func`` and
``shift`` are constrained. Capture, with ``scan_en`` low and ``scan_mode``
high, has no constraints of its own, so its timing is not checked.

Hand-off views
--------------

``make views`` copies the views of one final layout (``8_final.odb``) to
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - file
     - corners and modes
   * - layout
     - ``asrc.gds``
     - one
   * - abstract
     - ``asrc.lef``
     - one
   * - netlist
     - ``asrc.v``
     - one, without taps and fillers
   * - timing model
     - ``asrc_slow.lib``, ``asrc_fast.lib``
     - SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, both in ``func``
   * - parasitics
     - ``asrc_slow.spef``, ``asrc_fast.spef``
     - SS and FF
   * - constraints
     - ``asrc_func_slow.sdc``, ``asrc_func_fast.sdc``,
       ``asrc_shift_slow.sdc``, ``asrc_shift_fast.sdc``
     - ``func`` and ``shift``, each at SS and FF

Each timing model is written with the ``func`` constraints on the extracted
parasitics, in a session that holds only its own corner's Liberty, because
with both loaded the fast model takes the slow clock-to-output. The kit has
one extraction rule set, so the two SPEF files hold the same parasitics.
``shift`` has no timing model and is given by its SDC alone.

Each SDC stands alone and sources no script. ``flow/view_sdc.tcl`` reads the
mode's constraints on the final layout and its extraction at one corner, as
sign-off does, and writes them out with every port delay as a number: the
budget plus the clock arrival, at that corner, of the register that sign-off
takes as nearest the mean arrival, early for ``-min`` and late for ``-max``.
The numbers therefore belong to this final layout and to no other.
The files keep sign-off's driving cell on every input. The timing models are
written from a copy of the ``func`` constraints without a driving cell on the
clock ports, because such a cell is counted into every arc of the model.

Estimates
---------

The three SRAM macros of the kit (``fakeram7_256x256``, ``fakeram_256x128``
and ``fakeram7_64x256``) have one typical Liberty view each. The flow and
sign-off read that view at both the slow and the fast corner, with a 10%
derate in place of the cells' 5%. Standard cells have views of their own at
SS, TT and FF. The following therefore rest on the typical view and are
estimates:

* every macro timing arc at SS and FF, among them the coefficient read path
  and the macros' input hold, which sets the lead of the SRAM clocks,
* the load of the macro pins on the nets that drive them, the clock pins
  included,
* the macro power, and with it the workload power (86.6 mW) and the
  static drop (2.37% on VDD and 1.87% on VSS).

No port arc of the hand-off timing models passes through a macro, because
every port is registered beside its pin.
