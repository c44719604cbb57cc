Placement
=========

The floorplan, power grid, scan and placement stages were run on the netlist of
run synth-1, with 4 threads.

First run (place-1)
-------------------

With ``scan_en`` held at 0 by case analysis during placement, the scan enable
stayed one unbuffered net of about 10,000 pins. Its slew reached the
coefficient-macro enable paths, which read about −3 ns, and ``repair_timing``
stalled. The placement stage now leaves ``scan_en`` free
(``unset_case_analysis``), so that the net is buffered like any other, and the
mode's case analysis returns in sign-off.

Second run (place-2)
--------------------

.. code-block:: text

   [INFO RSZ-0034] Found 938 slew violations.
   [INFO RSZ-0036] Found 74 capacitance violations.
   [INFO RSZ-0038] Inserted 3249 buffers in 931 nets.
   [INFO RSZ-0094] Found 1215 endpoints with setup violations.
       final |  0 |  250 |  8 |  2 |  8 | +0.0% |   51.385 | ...
   Design area 29869 um^2 54% utilization.

``repair_timing`` ran with a 50 ps setup margin and ended with every endpoint
met. The worst path is the input holding register of ``asrc_in`` at +51 ps,
followed by the state macro's write data and the output credit. The placer's
congestion estimate showed no overflowed tile, with 0.86 in the top 0.5% of
tiles.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS at the slow corner
     - about −3,000 ps
     - +51 ps
   * - TNS
     - not recorded
     - 0
   * - utilization
     - not recorded
     - 54.3%
   * - buffers inserted
     - not recorded
     - 3,249

The power grid needed one change from the plan. ``pdngen`` does not pass a
rail's via stack through an M8 strap, so any M8 strap above a rail left that
rail without a stack (PDN-0179). The M8 straps are therefore 0.14 um wide,
placed in the gaps between rails every 1.08 um per net, and the M9 straps are
1.6 um wide at a 10.8 um pitch per net.

Not run yet: clock tree synthesis, routing and any hold analysis, so the slack
above rests on ideal clocks. The drop figures measured on this database
(median 0.13%, 99th percentile 0.4%) are estimates with an activity of 0.2 and
the macros' Liberty power, not the specification's figures.

Floorplan check on a bad input
------------------------------

``flow/scripts/check_floorplan.tcl`` was run once on a copy of the scan
database with coefficient macro 1 turned to R180. It exited with status 1 and
these lines, among others:

.. code-block:: text

   MISS g_coef\[1\].u_coef.u_macro is R180, not R0 or MY
   MISS g_coef\[1\].u_coef.u_macro has 523 pins off the M4 tracks
   MISS g_coef\[0\].u_coef.u_macro and g_coef\[1\].u_coef.u_macro do not face each other
   MISS VDD grid: PSM-0069
   MISS VSS grid: PSM-0069
