Soursop-ASRC verification
=========================

The block is verified by one self-checking testbench, ``tb/asrc_tb.sv`` (top
``asrc_tb``), written from the specification and the interface document. It
plays the case files that ``model/gen_cases.py`` writes to ``tests/cases/`` and
compares every output word with the bit-exact model. Each run is selected with
``+test=NAME`` and reads ``tests/cases/NAME/``. The bench is built with
``verilator --binary --timing`` and runs from the project root. It writes no
files and ends with ``BENCH PASS``. A failure prints ``BENCH FAIL`` with the
reason and then raises ``$error``, which stops Verilator at once.

Clocks and stimulus
-------------------

``clk`` runs at ``+period_ns`` (1.0 ns if absent) and ``pclk`` at ``+pclk_ns``
(10 ns if absent). The first ``pclk`` edge comes 0.37 ``clk`` periods after a
``clk`` edge. With both defaults this puts a ``pclk`` edge 0.37 ns after
``clk`` cycles 9, 19, 29 and so on, counted from cycle 0 of the run, so the
edges never coincide but every crossing is sampled at the same phase. At
``+pclk_ns=10.02`` the phase moves by 0.02 ``clk`` periods in each ``pclk``
cycle and passes through every value in 0.5 us, while the rising edges of the
two clocks stay at least 10 ps apart.

``scan_en`` is held at 0, and ``scan_mode`` at 0 unless the run gives
``+scan_mode=1``. With ``scan_mode`` high the reset synchronizers are bypassed,
and every release check below counts D edges in place of 2 + D.

Stream, strobe, ``m_ready`` and APB inputs change at the falling edge of their
clock, half a period before the dut samples them. Cycle 0 is the first ``clk``
edge after the preamble. A strobe or word of cycle ``c`` is driven from the
falling edge after edge ``c`` and is first sampled at edge ``c + 1``. A word is
held until ``s_ready`` takes it.

.. list-table:: Control records
   :header-rows: 1
   :widths: 20 80

   * - op
     - execution
   * - 01, 09
     - The transfer is started at the first ``pclk`` edge at or after the
       record's cycle, once earlier transfers have ended. ``apb_psel`` rises at
       the next falling edge. A read that ends without ``PSLVERR`` must return
       the record's data.
   * - 0A
     - A read as for 09 whose data is judged only by the checks below, for
       registers whose value depends on the block's latencies, such as
       ``STATUS`` while the engine stops.
   * - 0B
     - A read as for 0A that the master drops when ``presetn`` falls before it
       ends, as a master that ``presetn`` resets too would: ``apb_psel`` falls
       at the next falling edge of ``pclk`` and the transfer has no outcome to
       judge.
   * - 02 to 05
     - The reset pin changes 0.3 ``clk`` periods after edge ``c``, between two
       edges. A pulse shorter than 40 ns fails the run as a case error.
   * - 06, 07, 08
     - ``m_ready`` is held low, held high or driven from bit 0 of a 16-bit
       LFSR (seed ``+seed``, default 1) from cycle ``c`` on.

Preamble
--------

Every run starts with the same sequence, before cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - checks
   * - both resets for 100 ns
     - ``s_ready``, ``m_valid`` and ``apb_pready`` low
   * - ``presetn`` released, ``rst_n`` held
     - a read of ``ID`` set up in the first ``pclk`` cycle completes only after
       2 + D edges, with the right value. ``STATUS.CORE_READY`` reads 0, and
       reads of ``PERF_SAMPLES``, ``TRK_IN0`` and ``COEF_READ0`` end with
       ``PSLVERR``.
   * - ``rst_n`` released
     - a word offered in the first cycle is taken only after ``s_ready`` rises.
       A read of ``PERF_SAMPLES`` in the first ``pclk`` cycle ends with
       ``PSLVERR`` (without ``scan_mode``, by the first-cycle rule below), and
       after ``CORE_READY`` reads 1 it completes without.
       ``STATUS`` settles to 0x3.
   * - register check
     - reset values of every read-write and status register, ``PSLVERR`` on
       reads and writes at nine unlisted offsets with read data 0,
       ``PSLVERR`` without effect on writes to eight read-only registers,
       address bits 1 and 0 ignored, unlisted bits of ``IRQ_EN`` and
       ``COEF_ADDR`` read 0, writing ones to clear status registers that hold
       none, ``irq`` low with ``IRQ_EN`` set
   * - coefficient load
     - ``COEF_ADDR`` = 0 and the 8,192 values of ``tests/cases/coef.hex``.
       ``COEF_ADDR`` reads 1 after the first commit and 0 after the last, and
       ``COEF_DATA7`` holds the last value written. Words 0, 341, 682 and
       1,023, one in each macro, are read back through ``COEF_READ0`` to
       ``COEF_READ7``.

   * - ring fill
     - every stream enabled, three ``fs_in`` strobes to every group and 32
       words of ones to every stream, then the engine stopped and ``STATUS``
       reading 0x3, so every ring word holds ones before the ``rst_n`` pulse
       that follows

The preamble leaves every register at its reset value except the coefficient
staging registers, which hold the last word. After the ring fill, a window that
reaches ring words not written since ``rst_n`` reads ones unless the ring clear
after reset has run, so the bench sees a missing clear from a zero start.

Checks in every run
-------------------

The finding column names the design review finding that a check covers.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - check
     - interface section
     - finding
   * - ``s_ready`` and ``m_valid`` low at every ``clk`` edge while ``rst_n``
       is asserted and for 2 + D edges after release, and 0.3 periods after
       ``rst_n`` falls. ``s_ready`` high at the next edge.
     - Resets, Outcome where requests meet
     - R7
   * - ``apb_pready`` low at every ``pclk`` edge while ``presetn`` is asserted
       and for 2 + D edges after release, and 3 ns after ``presetn`` falls. An
       access to an APB-side register held over the release is decoded at the
       next edge and completes at the one after.
     - Resets, Outcome where requests meet
     - R7
   * - a ``TRK_IN`` or ``TRK_OUT`` read held over a ``presetn`` release that
       ends without ``PSLVERR`` reads 0, since the core holds its trackers at
       their initial state while it sees ``presetn`` and ``ENGINE_EN`` reads 0
       after the release
     - Resets, Ratio tracking
     -
   * - ``m_valid``, ``m_data`` and ``m_stream`` held while ``m_ready`` is low,
       unless ``rst_n`` falls
     - Stream output
     -
   * - every output word equals the next word of its stream in
       ``expect.hex``, no word beyond the list, every list consumed
     - Stream output
     - R1, R3
   * - ``PSLVERR`` on every access as in the table below, read data 0 on an
       unlisted offset
     - Wait states and errors
     -
   * - no wait state on registers of the APB side, nor on ``COEF_DATA0`` to
       ``COEF_DATA6`` and ``COEF_ADDR`` writes more than 500 ns after a commit
     - Wait states and errors
     -
   * - every read of a read-write register equals the last value written,
       masked, and the reset value after ``presetn``. ``COEF_ADDR`` steps with
       each accepted commit. ``ID`` reads 0x41535243. ``STATUS.CORE_READY``
       follows ``rst_n``, and ``STOPPED`` is 0 while ``ENGINE_EN`` is set.
       Once ``STOPPED`` has read 1 with ``ENGINE_EN`` clear for 100 ns, it
       reads 1 until ``ENGINE_EN`` is written 1 or a reset falls, because no
       job can start while the engine is disabled.
     - Register map
     -
   * - ``irq`` low while ``IRQ_EN`` is 0. At each rise of ``irq`` the four
       status registers are read and an enabled bit must be set.
     - Register map
     -
   * - at the end, ``LATE``, ``XRUN``, ``OVERLOAD`` and ``TRK_ERR`` equal
       ``status.hex``, and no bit seen set during the run has gone without a
       clear or ``presetn``
     - Register map
     -
   * - at the end, ``irq`` against the status for each ``IRQ_EN`` bit alone.
       Writing 0 to a status register keeps it, writing its lowest set bit
       clears that bit alone, and writing ones clears it.
     - Register map
     -

``PSLVERR`` is expected as follows, with the state taken when the transfer is
set up. Core accesses are reads of ``TRK_IN``, ``TRK_OUT`` and ``PERF_*``.
Coefficient accesses are reads of ``COEF_READ*`` and writes of ``COEF_DATA7``.
Where neither outcome is sure the bench accepts both and compares no data, so
a case should keep its APB records out of these windows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - state
     - outcome
     - window
   * - unlisted offset, or write to a read-only register
     - ``PSLVERR``
     - always
   * - core or coefficient access, core in reset
     - ``PSLVERR``
     - ``rst_n`` low for 40 ns, or released less than 2 + D ``clk`` cycles
       before the setup
   * - core or coefficient access set up in the first ``pclk`` cycle after
       ``rst_n`` is released
     - ``PSLVERR``
     - the setup edge is the first or second ``pclk`` edge after the release,
       without ``scan_mode``: the APB side sees the release only through its
       two-stage synchronizer, so ``CORE_READY`` cannot yet read 1
   * - core access, core up
     - no error
     - 200 ns after both resets are released, or after ``STATUS.CORE_READY``
       has read 1, or at any time after a ``presetn`` pulse that fell while
       the core was up and ``rst_n`` has not fallen since: ``presetn`` resets
       the APB side alone. This holds for a snapshot read held over the
       ``presetn`` release too, which is decoded again once the APB tree has
       released and completes normally.
   * - coefficient access, core up, engine running
     - ``PSLVERR``
     - ``CTRL.ENGINE_EN`` written 1 at least 100 ns before
   * - coefficient access, core up, engine stopped
     - no error
     - ``STATUS.STOPPED`` has read 1 with ``ENGINE_EN`` clear, or
       ``ENGINE_EN`` clear for 4,000 cycles with ``m_ready`` not held low in
       that time
   * - core or coefficient access still waiting 40 ns after ``rst_n`` falls
     - ``PSLVERR``
     - always (C3)
   * - any access still waiting when ``rst_n`` falls
     - ends within four ``pclk`` cycles, three for the APB side to see the
       reset and one to answer
     - always (C3)
   * - any other access during which ``presetn`` falls
     - either
     -

Runs
----

Each run is listed in ``design.json`` by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - plusargs
     - scenario and run checks
     - covers
   * - ``+test=workload``
     - 32 streams in 8 groups at ratios 1.1, 0.9, 1.0 with both strobes in one
       cycle, 1.0, 0.95, 1.05, 1.02 and 0.98, LAG 384. Every word checked, no
       status bit set, ``STATUS.LOCKED`` = 0xff at the end,
       ``PERF_SAMPLES`` = 8 per expected word, and the figure printed.
     - R1, R2, R3, R12
   * - ``+test=fill_late``
     - five groups with short frames, streams 3 and 29 enabled about 8 frames
       late, three words each of streams 5, 15 and 19 missing while stream 31
       runs on, and ``LAG`` raised to 1,152 for 10 frames after stream 29 has
       filled, which puts its window before W0 with normal output. ``XRUN`` is
       set for streams 5, 15 and 19 alone. With ``IRQ_EN`` all set, an error
       while filling would raise ``irq`` and leave a status bit that the model
       does not expect.
     - R4, R5, C1, C2
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic after odd and even numbers of
       configuration writes, one pulse during a back-end state store, an APB
       access in the first ``pclk`` cycle after release
     - R6, R7, R8, C3, C4
   * - ``+test=reset_apb``
     - ``presetn`` alone in mid-traffic, reprogramming after release, an APB
       access in the first cycle after release
     - R6, R7, C4
   * - ``+test=coef_access``
     - readback, the ``PSLVERR`` cases, a commit during ``rst_n``
       (``COMMIT_DROP``), a commit while running
     - R6, Wait states and errors
   * - ``+test=backpressure``
     - random ``m_ready``, delayed words, one group's ratio changed from 1.0
       to 1.05 in mid-run. Then streams 18 and 19 run alone at ``LAG`` 2,500
       in frames of 2,000 cycles, 768 to 896 bits behind their ``fs_in``
       strobes. Stream 19 catches up by six words while its job of frame 82
       waits behind a full output FIFO, so the job must be silent at the take,
       with ``XRUN`` and a restart. Stream 18 is checked 35 bits short of an
       overrun in frame 89, moves one word on before the take, and sends a word
       40 cycles into the job that would replace bits of all eight samples, so
       that word waits in the holding register with another word behind it in
       the input word register. ``LAG`` then returns to 384 before frame 90,
       and the job of that frame reads the first 96 bits of the waiting word,
       so it underruns if the word is lost. Stream 18 gives normal words up to
       frame 96, which carry the back-end state that the guarded job left.
     - Stream input, Stream output, Jobs and the window check
   * - ``+test=tracker_errors``
     - ``fs_in`` missing for groups 0 and 7 (time-out, unlock, silence,
       relock), and for group 3 at a ratio of 0.9 with the time-out in the
       cycle of an ``fs_out`` strobe, a ratio of 1.2 on group 1, ``irq`` with
       ``IRQ_EN``. Groups 2, 4, 5 and 6 each get one ``fs_in`` strobe and one
       ``fs_out`` strobe 0, 1, 2 and 3 cycles later, so their two time-outs
       are that far apart and fall midway between ``pclk`` edges, and
       ``TRK_ERR`` must read 0x74 200 cycles later.
     - R2, C2, Ratio tracking, Crossings
   * - ``+test=overload``
     - one stream at about 0.9 of full scale overloads the remodulator
     - R8, Back end
   * - ``+test=long_stall``
     - ``m_ready`` low for about three frames. A stream may skip forward in its
       list by up to 8 words in all, after the stall has begun, and must then
       match again. Every stream that skipped must have its ``LATE`` bit set.
     - C6, Stream output
   * - ``+test=engine_stop +pclk_ns=10.02``
     - streams 0 and 1 in short frames. ``ENGINE_EN`` is cleared in eight
       frames while the second job is in the FIR and set again before the next
       frame, with ``STATUS`` polled back to back across the end of that job,
       so ``STOPPED`` must rise once, after the job, and stay high. A
       ``TRK_IN0`` read is still waiting for its snapshot when ``rst_n`` falls
       and must end within four ``pclk`` cycles, which it does with
       ``PSLVERR`` 29 ns after the fall. Because ``pclk`` is not a whole number
       of ``clk`` periods, an event toggle that flipped in every cycle would
       set a status bit.
     - Register map (``STOPPED``), C3, Crossings
   * - ``+test=scan_reset +scan_mode=1``
     - four streams of group 0 in short frames with ``scan_mode`` high, so the
       pins drive both reset trees, and one ``rst_n`` pulse in a quiet stretch
       with a word and a read in the first cycle after release. ``s_ready``
       rises D + 1 edges after each ``rst_n`` release, and the ``ID`` read held
       over the ``presetn`` release of the preamble completes D + 2 edges after
       it. Every word and status bit is as without ``scan_mode``.
     - Modes and test, R7
   * - ``+test=clip_reset``
     - The 64 words of stored phase 3 are loaded over APB as a square wave of
       64 taps at +32767 and −32768, and one word is read back. Streams 0 and 1
       carry square waves of 64 bits in two alignments, in frames of exactly
       3,000 cycles with ``fs_out`` 1,229 cycles after ``fs_in``, so every
       sample lies at phase 3 with α = 2042 and the FIR clips (36 samples each
       way in the model) and the half-band clips (26 up, 18 down). Every word
       is compared with the model; the remodulator overloads, and the
       ``presetn`` pulses below clear ``OVERLOAD``. Then, in the quiet part of a
       frame with strobes and words going on: a ``TRK_IN0`` read is still
       waiting when ``rst_n`` falls and ends with ``PSLVERR`` 29 ns after the
       fall; a ``TRK_IN0`` read set up in the first ``pclk`` cycle after the
       release (the release 0.07 ``clk`` periods before a ``pclk`` edge) must
       end with ``PSLVERR``, a ``LAG`` read behind it with no wait state, and
       ``TRK_IN0`` reads 0 without error 400 cycles later. A ``TRK_IN0`` read
       is still waiting when ``presetn`` falls, held over the release, and must
       end without ``PSLVERR`` and read 0. At a second ``presetn`` pulse the
       master drops the waiting read, and a ``TRK_IN0`` read in the first
       ``pclk`` cycle after the release must wait out the APB tree and end
       without ``PSLVERR`` with 0, with a ``LAG`` read behind it.
     - FIR, Back end, Resets, Outcome where requests meet, C3, Crossings

The run ends when every strobe, word and control record has been played and
every expected word has arrived, and 1,000 quiet cycles have passed. The status
registers are read right after, so a case whose trackers can time out after
its last strobe must include that in ``status.hex``. A run that has not drained
100,000 cycles after its last record fails, as does a transfer that waits more
than 1,000 ``pclk`` cycles for ``apb_pready``, or a preamble longer than 1 ms.

Throughput figure
-----------------

The workload run reads ``PERF_CYCLES`` and ``PERF_SAMPLES`` over APB after the
last output word and prints ``FIGURE fir_cycles_per_sample`` as their ratio to
three decimals. ``PERF_CYCLES`` counts every ``clk`` cycle in which the FIR
issues a tap group, plus every cycle in which it issues none while a job is
queued, and ``PERF_SAMPLES`` adds 8 for each job. Both clear when
``ENGINE_EN`` is set, which happens once in the workload, so the figure covers
the whole run. Idle cycles with no job queued and the final pipeline drain are
not counted. The planned value is 64.000 and the goal allows at most 64.0.

Known gaps
----------

The ring guard protects at most the oldest 128 bits of a window, where the taps
are 1 to 4. A word written over them while the FIR reads changes a sample by a
few LSB (−22 to +8 in ``backpressure``) and no bit of that job's word, so the
run sees a missing guard only in the later words of stream 18, through the
remodulator's state.

The mutant check catches 30 of the 30 mutants drawn over all modules and 18 of
the 20 in control logic, and one more mutant of each draw is proved equivalent
and not counted. Two of those drawn over all modules are caught by the
``engine_stop`` run: stream 25's overload event held high in every cycle, which
a ``pclk`` of 10.02 ns samples at a moving phase, and the FIR reporting idle
while its accumulator is busy, which shows as ``STOPPED`` reading 1 and then 0
during an engine stop. Mutant 110 drops a word that waits in the input word
register while the holding register is full. It is caught by ``backpressure``,
where stream 18's job of frame 90 then underruns and its word 89 is wrong. The
two survivors cannot be seen at the ports or registers:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - why no test sees it
   * - 94
     - the core's coefficient gate ignores ``STOPPED`` and refuses a commit
       only while ``ENGINE_EN`` is set
     - A commit leaves the APB side only when its view of ``STOPPED``, taken
       about two ``pclk`` cycles before, is 1. With ``ENGINE_EN`` clear the
       core's ``STOPPED`` is 0 only while a job runs, and a job starts only
       with ``ENGINE_EN`` set. One ``CTRL`` write at most fits between that
       view and the commit, so the core either has ``ENGINE_EN`` set, which
       the gate refuses without ``STOPPED``, or is still stopped.
   * - 99
     - a job from zero state loads a clipped-cycle count of 1 in place of 0
     - In the first remodulator cycle of such a job every integrator is 0, the
       output bit is 1 and every sum is the input minus its feedback constant,
       which cannot clip, so the count returns to 0 before it is used. The
       mutant is equivalent, and its proof does not end within the check's
       time.

With ``clip_reset`` the mutant check still catches 30 of 30 and 18 of 20, with
the same two survivors.

Coverage is 100% of lines (1,090) and of branches (498), with the comb's clip
left out as ``signoff/asrc.toml`` explains. Without ``clip_reset`` it was
99.63% and 99.40%: the FIR accumulator's clip in both directions
(``rtl/asrc_fir_acc.sv`` lines 193 to 196) and the half-band's clip arm
(``rtl/asrc_halfband.sv`` line 64) were not reached, because the shipped
prototype never has taps near full scale at one phase. ``clip_reset`` loads such
a phase over APB, and the generator stops unless both clips act in both
directions in its expected words. The ``scan_mode`` bypass of the reset
synchronizers is reached by the ``scan_reset`` run.

The exact clip levels are not observable at the ports. A clipped FIR or
half-band sample is at least 2^23, eight times the remodulator's full scale of
2^20, so its integrators clip and it overloads and restarts from zero within
the job, which erases a small difference in the clipped value. On the model,
the positive level of either clip lowered by up to 2^20, or the negative level
raised by up to 2^16, changes no word of ``clip_reset``, and even isolated
clipped samples in a calm signal need an error of about 2^16 to 2^17 before a
word changes.
Changed in a copy of the RTL, ``clip_reset`` fails when either FIR clip wraps
instead of saturating, when the positive FIR clip gives 0x400000, and when the
half-band clip wraps, but passes with the positive FIR clip at 0x700000 or
0x7FFFF0 and the half-band clip 15 below full scale. ``clip_reset`` therefore
shows that both clips saturate rather than wrap and that the chain after them
matches the model on clipped samples, not that each clip gives exactly
``0x7FFFFF`` and ``0x800000``.

The snapshot cases of ``clip_reset`` catch faults that every earlier run
missed. Changed in a copy of the RTL: an APB side that sees the ``rst_n``
release without its synchronizer fails the first-cycle rule in the preamble of
every run without ``scan_mode``; an APB side that takes the core for down
after its own reset ends the ``TRK_IN0`` read held over the first ``presetn``
release with ``PSLVERR``; and a snapshot request flag that ``presetn`` does not
clear leaves that read waiting for ever. The first two passed every run before
the rules for the first ``pclk`` cycle after a release and for a core kept up
through ``presetn`` were added, the third for want of a snapshot read held
over a ``presetn`` release.

The first-cycle cases depend on the phase of ``pclk``: ``clip_reset`` places each
release 0.07 ``clk`` periods before a ``pclk`` edge at the default clocks, and
with another ``+pclk_ns`` its reads would fall in a later cycle. ``clip_reset``
has not yet run on the synthesized or final netlist.

The bench has twelve runs, the most that the sign-off command allows, so a
further case has to extend an existing run or its case generation.

Gate-level and scan runs
------------------------

The sign-off command runs every bench run on the synthesized and the final
netlists from three random starts and from all ones. On route-1 every run but
``fill_late`` passed. ``fill_late`` failed from every start on both netlists,
because the ring macros were never cleared and a window moved back by a change
of ``LAG`` read words from before the reset. The ring clear after ``rst_n`` and
the ring fill of the preamble came from that run. On route-8 and on route-11
every one of the twelve runs, ``clip_reset`` and ``fill_late`` among them,
passed on the synthesized netlist and on the final netlist (``gatesim``, 24 of
24 items).

Two scripts of the project run in Icarus on gate-level netlists with the kit's
cell models, every threshold flavor mapped to the RVT model and a 10 ps
clock-to-output delay on every flop so that zero-delay clock buffers cannot
race the data:

- ``make check-scan`` traces every chain of a database from ``scan_in`` to
  ``scan_out`` through the SI pins, counting the inversions of the SDFH flops,
  and shifts a pseudo-random sequence 64 bits longer than the longest chain
  through all 16 chains at once in shift mode. It passed on the scan, placed,
  clock tree and final databases of route-1 (chains of 596, 597 and 909 flops,
  973 shift cycles) and on the final databases of route-8 and route-11 (14
  chains of 638 or 639 flops and two of 454 and 455, 703 shift cycles). It failed as it should on a database with one SI pin cut
  and on a netlist with one chain link tied to 0.
- ``make check-reset`` and ``make check-reset-final`` run both clocks at a
  ratio that is not whole, hold each reset for 40 ns, and read APB registers
  while the core leaves reset. No control output (``s_ready``, ``m_valid``,
  ``apb_pready``, ``apb_pslverr``, ``irq``) is unknown from the cycle the
  interface gives, and ``m_data`` and ``m_stream`` are known whenever
  ``m_valid`` is high. It passed on the synthesized netlist and on the final
  netlists of route-1, route-8 and route-11, and failed as it should on a netlist whose ``apb_pslverr``
  flop had lost its reset.

Spare cells
-----------

``make check-spares`` (``flow/scripts/spare_cells.tcl``) and the scan chain
script hold the spare cells of the base layout. On route-16's final database,
which has no spares, the spare script fails with ``no spare flop in asrc`` and
``register apb_prdata\[10\]_reg has no spare flop within 30 um``. On a copy of
a placed database with spares, in which one spare flop's scan enable was moved
to a scan enable net and its status set to PLACED, it fails with ``spare
spare_10_flop_0 is PLACED, not FIRM`` and ``unused spare spare_10_flop_0 has
pin SE off a tie cell``, and ``flow/scripts/scan_chains.tcl`` fails with
``spare flop spare_10_flop_0 has its scan enable on
fanout_net199_tree0_758_net``. Both pass on the unchanged database.

ECO 1 test
----------

ECO 1 adds ``STATUS.DRAINED`` in bit 3. Its bench is ``eco/eco1_test.patch``,
which is applied with ``patch -p1`` after ``eco/eco1_rtl.patch`` to the copy
under ``build/eco1/``. The released bench and cases are not changed. The
model's ``status_drained`` switch is off by default, and
``python3 model/gen_cases.py --eco1 FOLDER`` writes the ECO's cases, with the
switch on and with the ``drained`` run, to ``FOLDER``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - change of the test patch
     - runs
   * - ``STATUS[3]`` is no longer reserved, and ``STATUS`` reads 0xB when
       idle in the preamble
     - every run
   * - the checks on every ``STATUS`` read below
     - every run
   * - expected ``STATUS`` reads regenerated, 0x3 to 0xB at cycle 0x64 and
       0x101 to 0x109 at cycle 0xa413 of ``coef_access``, 0xff01 to 0xff09 at
       cycle 0xff3fc of ``workload``
     - ``coef_access``, ``workload``
   * - ``STATUS_IDLE`` of ``tb/reset_xprop_tb.sv`` 0xB in place of 0x3
     - ``make check-reset``
   * - ``+test=drained`` and ``tests/cases/drained``
     - new run, an ``[[extra_bench]]`` of ``signoff/asrc_eco1.toml``

The command's bench holds twelve runs at most, so the ``drained`` run is an
extra bench of the ECO's configuration. The command runs it in its coverage and
mutant checks, not in the bench check and not at a release. CI runs the
coverage check on the ECO's copy, so the run is seen there.

A ``STATUS`` read is judged at the edge that decodes it, which is its setup
edge, or the last edge before ``apb_pready`` for a read held in the APB reset.
The times scale with ``+period_ns`` and ``+pclk_ns``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - condition at the decode edge
     - check
   * - ``rst_n`` asserted for more than four ``clk`` and three ``pclk``
       cycles (34 ns)
     - ``STATUS`` = 0x8
   * - first or second ``pclk`` edge after the ``rst_n`` release, without
       ``scan_mode``
     - ``STATUS`` = 0x8
   * - third ``pclk`` edge after the ``rst_n`` release, without ``scan_mode``
     - ``STATUS`` = 0x8 or 0xA
   * - no ``rst_n`` fall in the last 34 ns, and ``m_valid`` constant from one
       ``clk`` and three ``pclk`` cycles (31 ns) to one ``clk`` and one
       ``pclk`` cycle (11 ns) before the edge
     - ``DRAINED`` is the inverse of that ``m_valid``
   * - ``DRAINED`` = 1 in a read that follows a read of ``STOPPED`` = 1 set up
       at least 100 ns after ``ENGINE_EN`` was cleared
     - ``m_valid`` stays low and ``DRAINED`` reads 1 until ``ENGINE_EN``
       changes or a reset falls
   * - ``presetn`` asserted, from the third ``pclk`` edge after its fall
     - ``apb_prdata`` = 0, checked at every falling edge of ``pclk``

``drained`` runs streams 0 to 3 of group 0 in frames of 5,000 cycles.
``m_ready`` is held low 300 cycles before the ``fs_out`` strobes of frames 4, 8
and 12, so the four words of the frame fill the output FIFO, and ``STATUS`` is
polled every 80 cycles across each fill. Every fill level is therefore compared
with ``m_valid``, including a word in the port register alone. The generator
stops unless the FIFO is full with nothing queued, in the FIR or in the back
end 3,000 cycles after each strobe, for every latency set.

- At frame 4 ``ENGINE_EN`` is cleared and ``STATUS`` is polled eight times and
  must read 0x3 (``STOPPED`` = 1, ``DRAINED`` = 0) 400 cycles later. Then
  ``m_ready`` rises, eight polls follow, and ``STATUS`` must read 0xB.
- At frame 8 ``rst_n`` is pulsed alone for 207 cycles with the engine running,
  and the four words are lost. Six polls follow the fall, ``STATUS`` must read
  0x8 140 cycles after it, and the release comes 0.07 ``clk`` periods before a
  ``pclk`` edge, so two reads end their setup phases at the first and the third
  ``pclk`` edge after it.
- At frame 12 ``presetn`` is pulsed alone. A read set up while it is asserted
  is decoded at the first edge after the APB reset tree releases and must show
  ``DRAINED`` = 0, and ``STATUS`` must read 0x3 300 cycles after the release.
  The FIFO is then drained as at frame 4, and the registers are programmed
  again.

The run fails unless both drains are proven by the driver rule. It has
90,469 cycles, 56 output words and 173 control records and takes about 1.3 s.
Every word is a silent job's, because each stop restarts the streams before
they fill. Changed in a copy of the patched RTL, the runs fail as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - change
     - failing runs
     - first failure
   * - ``local_data[3]`` reads 0, or ``status_drained`` inverted
     - all 13
     - ``STATUS 0x00000000 163.1 ns after rst_n fell, 0x00000008 expected``,
       in the preamble
   * - drain flag ignores the port register (``queued == 0``)
     - ``drained``
     - ``STATUS.DRAINED reads 1, m_valid was 1 from 63.4 to 0.0 ns before
       the read``, in the first fill
   * - ``DRAINED`` held in the ten-bit status register while the core reset
       is seen
     - ``drained``
     - ``STATUS 0x00000000 37.1 ns after rst_n fell, 0x00000008 expected``
   * - ``DRAINED`` taken from the status register without its synchronizer
     - ``drained``
     - ``STATUS.DRAINED reads 1, m_valid was 1 from 2940.4 to 6.4 ns before
       the read``, in the drain after ``presetn``

The synchronizer bypass is seen by one read only, the one that falls 6.4 ns
after the last word leaves at frame 12, so another ``pclk`` phase could miss it.

The three new flops (bit 9 of the status register and its two synchronizer
stages) are spare flops with scan enable tied low. They are on no scan chain,
so scan does not test them. The ``drained`` run has not yet run on the ECO's
synthesized or final netlist.
