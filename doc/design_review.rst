Design review
=============

The plan was reviewed against the requirements and the locked limits before any
design work, by reviewers who had no part in it. A second reading of the plan
added the cases C1 to C6, and the first gate-level runs of sign-off added C7.
The cases D1 to D6 were found by reading the records of route-6, D7 on
run route-9, D8 to D10 on a clean rebuild of release 1.1, and D11 and D12 on
run route-12, and D13 and D14 on run route-15. ECO 1 (``STATUS.DRAINED``) was
reviewed from the specification and the RTL patch alone, by a reviewer who had
no part in it, which gave E1 to E8. Each finding below was worked through the plan and the kit's
views, and the specification carries its fix. The test or run named
in the last column is the one that shows the fault would be caught.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At p = 15 an extra centre coefficient h[16383] was counted in both
       halves, an error of α·h[16383] on one sample in 16.
     - serious
     - Phase 16 at position n is phase 0 at n + 1, and no coefficient is added
       at the fold.
     - model check of the folded FIR against a direct convolution at all 16
       phases; bench comparison with the model
   * - R2
     - Exact ratios of 0.9 and 1.1 quantize to periods whose ratio lies just
       outside the range, so most frames tripped the check.
     - serious
     - Periods averaged with weight 1/16; error only outside 0.895 to 1.105.
     - workload run (groups at exactly 0.9 and 1.1); model check
   * - R3
     - With alternating periods the input time reaches 64.00 bits or more, and a
       fraction-only quotient wrapped, so P stepped back 64 bits.
     - serious
     - Quotient kept to 64.01 bits with a guard bit; input strobe first when
       both come in one cycle.
     - workload run (a group with both strobes in one cycle); model check that
       P never steps back
   * - R4
     - After lock no window is written yet, so every start reported underruns,
       and zero history bits stood for negative full scale.
     - serious
     - A filling state that gives silence without error; silence is FIR
       samples of zero.
     - fill_late run
   * - R5
     - Positions were per tracker while rings are per stream, so a stream
       enabled late read the wrong bits and its underrun muted its group.
     - serious
     - Per-stream write counters set at the stream's start; checks and errors
       per stream.
     - fill_late run (late enable, word gap on one stream)
   * - R6
     - A reset of one domain alone cleared one side of a toggle crossing, so
       the core re-enabled, replayed a commit or raised a false interrupt.
     - serious
     - Receivers follow their synchronizers during either reset and two cycles
       after; configuration taken once after both resets; pending commit
       dropped and reported.
     - reset_core, reset_apb and coef_access runs
   * - R7
     - With a registered reset tree ``s_ready`` stayed high for cycles after
       ``rst_n`` fell, and an APB write after ``presetn`` was lost.
     - serious
     - Handshake outputs gated by a reset synchronizer at their port and the
       tree's last stage; release latency 2 + D stated.
     - bench assertions in every reset; access in the first cycle after each
       reset
   * - R8
     - The state macros are undefined at power-up and a reset between the two
       store cycles tears the state.
     - serious
     - Per-stream state-valid flag; zero state when clear.
     - reset_core run (reset during a store); gate-level runs from random and
       all-ones starts
   * - R9
     - A scan flop's clock-to-output and setup leave about 750 ps a stage, and
       the planned accumulator stage needed about 870 ps.
     - serious
     - Budgets corrected; the accumulator is a 3:2 compression and one 28-bit
       add; every port registered at its pin.
     - placed timing at the slow corner with scan flops (runs/)
   * - R10
     - An RVT tree with ICGx1 gates from the corner pin gave about 410 ps of
       insertion, and the SRAM clock lead was not in the skew budget.
     - serious
     - Clock buffers and gates of one fast flavour, ICGx4 or stronger, the
       SRAM lead inside the 80 ps. The flavour became SLVT after D1.
     - own clock report at the slow corner, on the tree stage's estimate
       (``make check-clock``) and on the final extraction (route-11)
   * - R11
     - Via stacks only where straps cross reached few rails, and rails in
       macro channels were fed by nothing.
     - serious
     - A stack wherever an M9 strap crosses a rail of its net; an M9 pair over
       every channel.
     - unconnected-supply check in CI; sign-off grid and IR
   * - R12
     - Busy cycles over samples counted each first fetch and drain, giving
       64.035 cycles a sample.
     - serious
     - The figure counts each job from its first to its last tap group, plus
       cycles that a queued job waited.
     - workload run, ``FIGURE fir_cycles_per_sample``
   * - R13
     - 48 terms give 85.3 cycles a sample and fit neither the slices nor the
       fold, and the cell limit is 100,000, not 50,000.
     - minor
     - ``TERMS`` = 64; 50,000 is the estimate and 100,000 the ceiling.
     - cell count at the first synthesis (runs/)
   * - C1
     - A stream enabled at an odd frame has a write counter that is not a
       multiple of 128, so its words straddle two ring words.
     - serious
     - A stream starts at the first ``fs_in`` strobe that gives an even frame
       count.
     - fill_late run (enable before an odd frame)
   * - C2
     - After ``fs_in`` pauses while words continue, the window lies in
       overwritten bits for good, and the group stays silent.
     - serious
     - An underrun or overrun restarts the stream as after its enable, so it
       refills and resumes. The error stays reported.
     - fill_late run (word gap); tracker_errors run (strobe pause)
   * - C3
     - A core reset shorter than a ``pclk`` cycle can pass unseen by the APB
       side, which then waits for an answer for ever.
     - serious
     - Each reset must be asserted for at least 40 ns; a core reset seen by
       the APB side ends a waiting snapshot with ``PSLVERR``.
     - reset_core run (snapshot pending at the reset)
   * - C4
     - Synchronous reset does not reach registers behind a closed clock gate,
       so old settings survive a reset.
     - serious
     - Every clock gate's enable includes its domain's tree reset.
     - reset_apb and reset_core runs with idle gates before the reset
   * - C5
     - Port budgets counted from the clock pin leave out the clock tree, and
       ``m_valid`` was gated from the far corner.
     - serious
     - Port delays count from the mean clock arrival at the registers;
       ``m_valid`` is gated by a reset synchronizer beside its port.
     - sign-off timing after clock tree synthesis (not built yet)
   * - C6
     - The outcome of an output stall longer than a frame was undefined.
     - serious
     - One queued job per stream; a new frame replaces a queued job and sets
       ``LATE``.
     - long_stall run
   * - C7
     - The ring macros power up undefined and keep their words through
       ``rst_n``. After a ``LAG`` change moves a window before ``W0``, the FIR
       reads ring words not written since reset, so the output depends on
       power-up contents (``fill_late`` at gate level, stream 3 word 42).
     - serious
     - The input unit writes zeros through all 256 addresses of the four ring
       macros after every ``rst_n``, in idle ring cycles.
     - ring fill in every run's preamble; gate-level runs of sign-off
   * - D1
     - The tree stage alone missed insertion and skew (480.6 and 146.5 ps on
       route-6's estimate at SS). One FIR gate drove 2,450 registers, the
       trunk end drove every gate and macro tap over long wires, and the
       limits were met only after the ECO moved gates and swapped clock cells
       to SLVT and RVT, which left three flavours in the tree.
     - serious
     - SLVT clock-tree list; gates over 1,000 registers cloned per group of
       600; four taps for the free registers; a feeder, own feeders and delay
       buffers place each gate and macro tap on the tree stage's estimate. The
       tree builder places no dummy loads. After routing, the trim stage puts
       delay buffers of the list ahead of macro taps that lead the latest
       register by more than 70 ps on the extraction. The ECO's threshold
       swaps leave clock cells alone.
     - own clock report at the tree stage and on the final extraction
       (route-11)
   * - D2
     - The ECO moved clock gates after routing, and its hold repair timed the
       moved pins without their new wire, so the worst hold path came out at
       +1.6 ps (route-6).
     - serious
     - No clock pin moves after routing.
     - sign-off hold at FF (route-11: +8.4 ps)
   * - D3
     - The one ``pclk`` chain held 909 flops against about 597 on each
       ``clk`` chain, so it set the shift time.
     - minor
     - Fourteen ``clk`` chains and two ``pclk`` chains; the scan ports of
       chain 14 take ``pclk`` budgets.
     - floorplan and scan check (longest chain within 10% of the mean);
       scan shift simulation
   * - D4
     - No run had a snapshot read pending at either reset with an access in
       the first cycle after it, and no run reached the FIR and half-band
       clips.
     - serious
     - Run ``clip_reset``.
     - ``clip_reset`` (coverage 100% of lines and branches)
   * - D5
     - The RC correlation missed 90% (47.7% on route-6) without a record of
       where the error lies.
     - serious
     - ``runs/rc_correlation.rst`` splits the error; the RC was refitted on
       route-6. The target stays open, because extracted capacitance per um
       spreads with coupling that no per-layer value carries.
     - ``make check-rc`` (route-11: 46.2%) and ``make rc-analysis`` (route-6)
   * - D6
     - route-5 and route-6 first failed sign-off on pending rows that had no
       failing check left under them.
     - minor
     - Pending rows are reviewed before a whole run.
     - route-7, route-8 and route-11 sign-off
   * - D7
     - Delay buffers that the ECO put ahead of a macro tap took the tap's
       input pin off its routed net, so the ECO timed the macros' clock
       without the tap's input wire, about 19 ps early at FF, and a
       coefficient macro's data input came out at −3.8 ps of hold (route-9).
     - serious
     - The buffers go in at a trim stage of their own, which is routed and
       extracted before the ECO.
     - sign-off hold at FF (route-11)
   * - D8
     - One tie-low cell from synthesis drove 201 pins of both state macros,
       and its net read 414.5 ps of slew at SS against the macros' 227 ps
       characterized range. Sign-off passed it, because the SDC set no maximum
       transition and the macro pins carry none.
     - serious
     - Each tie net is cut into parts of at most 12 pins within 10 um, each
       with its own tie cell (``flow/place.tcl``), and both SDCs set the
       design's 320 ps maximum transition. The ECO moves a hold cell that
       drives a macro input from afar beside the pin and upsizes a driver
       whose macro input reads over 205 ps (``flow/scripts/macro_input_slew.tcl``).
     - ``make check-slews`` (``flow/scripts/pin_slews.tcl``), seen failing on
       the scan-stage database; sign-off electrical (route-12); worst
       switching macro input 204.7 ps at SS (route-15, 238.3 ps on route-13)
   * - D9
     - Chains ordered by location crossed clock-tree branches at nearly every
       hop, and route-11's ECO put 2,316 hold buffers on the block, nearly
       all on scan-in pins.
     - minor
     - The tree stage stitches the chains again along a depth-first walk of
       each clock tree (``flow/scripts/scan_stitch.tcl``); the ECO repairs
       paths from input ports and to output ports to 15 ps of hold and all
       others to 10 ps (``flow/scripts/hold_repair.tcl``), leaving 238 ECO
       hold buffers.
     - ``make hold-buffers`` (route-12, route-13, route-15); scan shift
       simulation
   * - D10
     - ``make signoff`` ran ``signoff run`` with ``|| true``, so a FAIL or
       ERROR verdict left the exit status at zero whenever the own scripts
       passed.
     - serious
     - The target keeps running the own scripts and then exits with the
       command's status when that was not zero.
     - route-12's ``make signoff`` exited 1 on its FAIL verdict, and a copy
       of route-15 with an unreadable configuration exited 2 on ERROR
   * - D11
     - With each flop named exactly after its register, the output registers
       took the names of their ports (``m_data[62]``), and sign-off's
       parasitics reader took the port nets' nodes for pins of those
       instances: 101 port nets had no parasitics (route-12).
     - serious
     - The floorplan stage gives a register named like a port the suffix
       ``_reg``.
     - sign-off parasitics (route-13)
   * - D12
     - The detailed route lost up to 107 ps of setup against the global route
       on long data wires (``coef_access_addr[8]`` to ``coef_access_wdata``,
       ``div_done`` to ``u_divider``), which only the ECO won back.
     - minor
     - Placement builds buffer trees on wide data nets, and global route
       repairs slew and capacitance 30% inside their limits with M2 held to
       0.3 of its tracks. On route-16 the detailed route read +28.4 ps
       against +24.4 ps at global route.
     - ``flow/scripts/stage_margins.tcl`` (route-16)
   * - D13
     - ``repair_design`` left chains of up to 17 buffers in series on wide
       nets (``hold_load``, 540 ps of route-15's worst path).
     - serious
     - Buffer trees at placement. On route-16 one path of the 1,000 worst
       holds a run of 7 (two trees joined by a logic inverter); the rest
       hold 5 at most. Open for that path.
     - ``flow/scripts/buffer_runs.tcl`` (route-15, route-16)
   * - D14
     - The worst VDD drop (2.37%, route-15) sat at the end of a rail stub
       9.4 um past the last VDD column, under the state macros' tap buffer.
     - minor
     - One more M7 VDD strap west of the state macros; route-16 read 1.89%.
     - sign-off ir (route-16)
   * - E1
     - Both bits seen in different ``pclk`` cycles. ``STOPPED`` rises at the
       ``clk`` edge at which the back end's last word enters the FIFO, so one
       read can show ``STOPPED`` = 1 with a ``DRAINED`` = 1 from before that
       word.
     - serious
     - A driver takes ``DRAINED`` only from a read that starts after a read
       has returned ``STOPPED`` = 1 (interface, "Output drain status").
     - ``drained`` run (ECO 1's bench), whose drains pass only under that rule
   * - E2
     - A ``STOPPED`` read soon after ``ENGINE_EN`` is cleared can return the 1
       from before it was last set, or the one-cycle 1 that the scheduler's
       last offer leaves when the FIR takes that job at the edge after
       ``ENGINE_EN`` falls, and the next read then returns ``DRAINED`` = 1
       with that job's word still to come.
     - serious
     - The ``STOPPED`` read must end its setup phase more than 50 ns after the
       write that clears ``ENGINE_EN``.
     - reasoning from the RTL only; no run provokes the one-cycle pulse, and
       the ``drained`` run reads ``STOPPED`` 400 cycles after the write
   * - E3
     - A word between the queue and ``m_valid``, or between the back end and
       ``asrc_out``, while the driver reads.
     - none
     - No fault: a queued word implies ``m_valid_q``, and every back-end word
       enters the FIFO at its edge.
     - ``drained`` run, which compares every fill level with ``m_valid``
   * - E4
     - ``rst_n`` alone, ``presetn`` alone, and a read in the first ``pclk``
       cycles after each ends.
     - none
     - No fault in the values. With ``clk`` stopped before ``rst_n``,
       ``STATUS`` reads 0xA, which the table now gives.
     - ``drained`` run (both resets alone, reads at the first and third
       ``pclk`` edge after the ``rst_n`` release)
   * - E5
     - The register map gave ``STATUS`` a reset value of 0, and left
       ``STOPPED`` and ``LOCKED`` undefined at power-up unstated.
     - minor
     - Reset value 0x8 and the power-up row of the drain table.
     - every run of ECO 1's bench reads 0x8 in the core reset
   * - E6
     - A driver cannot tell an ECO 1 part from a base part, and on a base part
       its wait for ``DRAINED`` never ends.
     - minor
     - ``STATUS.DRAINED`` reads 1 during a core reset on ECO 1 and 0 on the
       base.
     - the released bench (bit 3 reserved, 0) and ECO 1's bench (0x8)
   * - E7
     - The read timing said a read sees the synchronizer output at its edge,
       where the RTL loads the value from before the edge, so the lower bound
       was 11 ns where it is 21 ns.
     - minor
     - Reworded, 21 ns.
     - ``drained`` run, which holds ``DRAINED`` to ``m_valid`` as it stood 11
       to 31 ns before each read, a window that holds the corrected bound
   * - E8
     - The coefficient commit that ``STOPPED`` gates.
     - none
     - No fault: the patch leaves ``coef_ok`` and the commit's gating alone.
     - ``coef_access`` run of ECO 1's bench
