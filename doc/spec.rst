Soursop-ASRC specification
==========================

Soursop-ASRC is an asynchronous sample-rate converter for 32 one-bit
sigma-delta streams. Each stream arrives at 64·fs_in on the clock of its
microphone or amplifier link, is filtered by a 2,048-bit polyphase FIR to
multi-bit samples at 8·fs_out, raised to 64·fs_out by a half-band stage and a
third-order comb, and leaves as one bit per sample from a fifth-order
remodulator. The block runs on one core clock ``clk`` of 1.0 GHz (base grade)
or 1.1 GHz (fast grade, see Grades), with its registers behind APB on an
asynchronous 100 MHz ``pclk``. It is implemented
in ASAP7 as one flat level named ``asrc``. Ports, registers and the outcome of
colliding requests are given in the interface document.

Parameters and rates
--------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - terms summed per cycle (``TERMS``)
     - 64, 32 taps at two adjacent phases
   * - streams
     - 32, four to a group
   * - ratio trackers
     - 8, one per group
   * - FIR span
     - 2,048 input bits, 64 cycles per output sample
   * - prototype
     - 32,768 coefficients of 16 bits at 16 phases, symmetric, half stored
   * - ratio r = fs_out/fs_in
     - 0.9 to 1.1
   * - output samples per frame
     - 8 per stream (one job)
   * - size
     - 70,874 cells after synthesis, 8,705 um² of standard cells

One job produces eight FIR samples of one stream in 512 cycles. The work of an
output frame is 32 × 512 = 16,384 cycles. A frame lasts 20,833 cycles at
48 kHz (79% busy) and 18,939 cycles at 52.8 kHz (86.5% busy), which leaves at
least 2,555 cycles a frame for stalls and back-pressure. ``TERMS`` = 64 is the
largest value that the 256-bit coefficient macros can feed, and a smaller value
would not fit the 16-lane slices or the symmetric fold.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - instances
   * - ``asrc_in``
     - port registers for streams and strobes, ring write, per-stream write
       counters, ``s_ready``
     - 1
   * - ``asrc_ring_ram``
     - history ring wrapper (``fakeram_256x128``)
     - 4
   * - ``asrc_track``
     - frame period averages, frame count, position and step
     - 8
   * - ``asrc_divider``
     - serial divider shared by the trackers
     - 1
   * - ``asrc_sched``
     - stream states, window checks, job queue, late detection
     - 1
   * - ``asrc_window``
     - job sequencing, ring reads, 33-bit tap window, mirror order,
       coefficient addresses
     - 1
   * - ``asrc_coef_ram``
     - coefficient wrapper (``fakeram7_256x256``)
     - 4
   * - ``asrc_fir_slice``
     - 16 signed terms per cycle beside its coefficient macro
     - 4
   * - ``asrc_fir_acc``
     - phase swap, two accumulators, interpolation, rounding
     - 1
   * - ``asrc_back``
     - back-end sequencer, state load and store, state-valid flags
     - 1
   * - ``asrc_halfband``
     - 2× half-band interpolator
     - 1
   * - ``asrc_comb``
     - 4× third-order comb interpolator
     - 1
   * - ``asrc_remod``
     - fifth-order one-bit remodulator
     - 1
   * - ``asrc_state_ram``
     - per-stream state wrapper (``fakeram7_64x256``)
     - 2
   * - ``asrc_out``
     - output FIFO, ``m_*`` port and the drain flag for ``STATUS.DRAINED``
     - 1
   * - ``asrc_apb``
     - APB slave, registers, staging word, status
     - 1
   * - ``asrc_cdc_cfg``, ``asrc_cdc_event``, ``asrc_cdc_read``, ``asrc_cdc_coef``
     - configuration, status event, snapshot and coefficient crossings
     - 1 each
   * - ``asrc_sync``, ``asrc_reset_sync``, ``asrc_clock_gate``
     - synchronizer, reset synchronizer and clock gate wrappers
     - as needed

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers.

Input and the history ring
--------------------------

Bit positions are counted in group input bits: bit ``64k + i`` is bit ``i`` of
input frame ``k`` of the group. Positions are kept modulo 2^20 and compared as
20-bit signed differences.

Each stream has a write counter ``W`` and a start position ``W0``. An accepted
word of a started stream holds bits ``W`` to ``W+127``, and is written to ring
word ``w = W[11:7]`` of the stream, after which ``W`` grows by 128. Ring word
``w`` of stream ``s`` is stored in macro ``w mod 4`` at address ``{s, w[4:2]}``,
bit ``b`` of the word at position ``128w + b``. The ring therefore holds the
newest 4,096 bits of each stream.

The ring macros power up undefined and keep their words through ``rst_n``, so
after every ``rst_n`` the input unit writes zeros to all 256 addresses of the
four macros, in cycles when the ring is neither read nor written. The sweep
ends about 257 cycles after the reset ends, long before a stream can start. A
ring word that its stream has not written since the last ``rst_n`` therefore
holds zero bits, which read as −1. A window moved back by a change of ``LAG``
can reach such words.

A stream that is enabled waits for its start. At the first ``fs_in`` strobe of
its group after which the frame count ``k`` is even, ``W`` and ``W0`` are set to
``64k`` and the stream is filling. Starting only on even frames keeps ``W`` a
multiple of 128, so input words always match ring words. Words accepted for a
stream before its start are discarded.

Ratio tracking
--------------

A tracker runs while ``ENGINE_EN`` and at least one enable of its group are
set, and is held at its initial state otherwise. It uses the registered strobes
of its group, delayed equally, and a free-running cycle count ``t``. Strobes of
one kind of a group must be at least 512 cycles apart, because an ``fs_out``
strobe that arrives while the tracker's divisions run is ignored and the
averages assume no two strobes of one kind in adjacent cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - state
     - width
     - meaning
   * - ``k``
     - 14
     - input frame count, 0 at start, +1 at every ``fs_in`` strobe
   * - ``t_k``
     - 16
     - cycle of the latest ``fs_in`` strobe
   * - ``Tin``, ``Tout``
     - 20
     - averaged periods in 1/16 cycle
   * - ``n_in``, ``n_out``
     - 2
     - periods measured since start or unlock, saturating at 2
   * - period counters
     - 16
     - cycles since the latest strobe of each kind, saturating

At a strobe with a measured period ``T`` (cycles since the previous strobe of
that kind, none for the first strobe after start or unlock), the average is set
to ``16·T`` if it holds no period yet, and otherwise updated as
``avg = avg + ((16·T − avg) >>> 4)``, with ``>>>`` an arithmetic shift on the
signed 21-bit difference. When both strobes arrive in one cycle, the ``fs_in``
update, ``k`` and ``t_k`` are applied first.

At every ``fs_out`` strobe of a running tracker the tracker is locked if
``n_in = 2`` and ``n_out = 2`` after this strobe's updates. A locked tracker
computes, with ``d = t − t_k``,

* ``q = min(floor(d·2^26 / Tin), 2^23 − 1)``, the input time since the latest
  ``fs_in`` strobe in 1/65,536 bit, which reaches 64.01 bits when strobe jitter
  delays ``fs_in`` and keeps a guard bit so that it never wraps,
* ``Δ = min(floor(Tout·2^19 / Tin), 2^20 − 1)``, the step 8·Tout/Tin in 1/65,536
  bit,
* ``P = (64·k·2^16 + q − LAG·2^16) mod 2^36``, the position of the frame's first
  sample.

``Δ`` must lie between 474,463 and 585,790 inclusive (a ratio of 0.895 to
1.105). Outside
that range the tracker reports ``TRK_ERR`` and unlocks. Because the averaged
periods of a legal ratio of exactly 0.9 or 1.1 differ from it by far less than
0.5%, a legal ratio never trips the check. A period counter that reaches
``TIMEOUT`` also reports ``TRK_ERR`` and unlocks, once per gap between strobes,
whether the tracker was locked or not. A period counter reports when it equals
``TIMEOUT``, so a ``TIMEOUT`` written below a running count acts from the next
strobe. The counters start at 0 when the tracker
starts, so a period of exactly ``TIMEOUT`` cycles is still legal. A range error
is known only when the divisions end, but it acts as an unlock at the strobe. Unlocking clears
``n_in``, ``n_out`` and both averages. ``k`` keeps counting.

The two divisions of all eight trackers share one restoring divider of 24
quotient bits. A request holds the tracker's operands, requests are served in
order of group, and a result is back within 450 cycles of the strobe.

Jobs and the window check
-------------------------

At each ``fs_out`` strobe, when its tracker's computation is done, the
scheduler takes one job for every enabled stream of the group, in order of
stream. Sample ``i`` of a job (0 to 7) lies at ``P_i = P + i·Δ``. Its newest bit
is ``n_i = P_i[35:16]``, its phase ``p_i = P_i[15:12]`` and its fraction
``α_i = P_i[11:0]``. The job needs bits ``lo = n_0 − 2047`` to ``hi = n_7 + 1``.
At the time the job is queued it is checked against the stream's counters:

#. A stream that has not started, or whose tracker is not locked, gets a silent
   job.
#. A filling stream with ``lo − W0 < 0`` gets a silent job, and no error.
   Otherwise it stops filling for good.
#. If ``W − 1 − hi < 0`` (underrun) or ``lo − (W − 3968) < 0`` (overrun), the
   job is silent, ``XRUN`` is set for the stream, and the stream waits for its
   start again, as after an enable. The error stays reported.
#. Otherwise the job is normal.

The overrun limit leaves room for one more word at the check. A source that
lags and then catches up can deliver several more while the job waits, so the
window is checked again when the FIR takes a normal job. Two cycles after the
take the FIR reads the stream's write counter, which by then also counts a word
still waiting in the input holding register. If ``lo − (W − 4096) < 0``, bits
of the window have been replaced, and the job turns silent and ends as in step
3: ``XRUN`` is set and the stream waits for its start again. Its first sample
has not reached its last cycle by then, so all eight samples are silent.

While the FIR reads a sample ``i`` of a normal job, a word for that stream that
would replace one of its bits, that is a word written at ``W > lo_i + 3968``
with ``lo_i = n_i − 2047``, waits in the input holding register until no sample
being read needs those bits. The input side decides from counts one cycle old,
so a new word waits from ``W > lo_i + 3840`` and leaves the holding register as
soon as the exact limit allows. A word can wait this way for at most the rest
of the job, about 520 cycles. While any stream is that close, every word passes
through the holding register, which keeps the stream compare off the ring's
enables, so the port takes at most one word every two cycles.

A silent job runs through the FIR like any other, but its eight FIR samples
are 0, which is silence (zero history bits would stand for −1 and give negative
full scale).

The queue holds at most one job per stream, in order of queuing. A new job for
a stream whose job is still queued replaces that job's frame and sets ``LATE``.
The FIR takes the oldest job six cycles before its current job's last tap group,
so that the new job's first ring words are fetched in time and its first tap
group follows with no idle cycle, provided that fewer words are in flight than
the output FIFO has free places. A frame result that arrives within those six
cycles queues a new job rather than replacing the one taken. ``ENGINE_EN`` clear empties the
queue. A job of a stream that was disabled while queued is skipped.

FIR
---

The history bit ``x[b]`` stands for +1 when set and −1 when clear. The
prototype ``h[m]``, ``m`` from 0 to 32,767, is symmetric,
``h[m] = h[32767 − m]``, and the sum at phase ``p`` and newest bit ``n`` is

``A(n, p) = Σ_{j=0}^{2047} h[16j + p] · x[n − j]``,

with ``A(n, 16) = A(n + 1, 0)``. A sample is
``y = sat24((4096·A(n, p) + α·(A(n, p+1) − A(n, p)) + 2048) >>> 12)``, where
``sat24`` clips to the signed 24-bit range. No coefficient is added at the
fold, so phase 16 is phase 0 one bit newer, with nothing counted twice.

Coefficient ``h[16k + p]``, tap ``k`` from 0 to 1,023, is stored in macro
``2(p mod 2) + k[4]`` at address ``{p[3:1], k[9:5]}``, lane ``k[3:0]``. Taps
1,024 to 2,047 use ``h[16j + p] = h[16(2047 − j) + 15 − p]``. A sample takes 64
cycles. In cycle ``c`` the engine sums taps ``j = 32c + l``, ``l`` from 0 to 31,
at both phases. For ``c`` below 32 the stored tap is ``k = j`` at phases ``p``
and ``p + 1``. From ``c = 32`` on it is ``k = 2047 − j`` at phases ``15 − p`` and
``14 − p``, so the group and lane order are reversed. Phases are taken modulo
16, so each read of the four macros gives 32 taps at two phases of opposite
parity, one from macros 0 and 1 and the other from macros 2 and 3. In the first
half the even macros hold phase ``p`` when ``p`` is even, in the second half
when ``p`` is odd, and the accumulators swap their inputs to match. When
``p = 15`` the sum for ``p + 1`` is taken over the window one bit newer, in both
halves.

The window of cycle ``c`` is the 33 bits ``x[n + 1 − 32c]`` down to
``x[n − 31 − 32c]``. Each term is the coefficient or its negation, formed by
inverting it and adding one as a carry. The accumulators are 28 bits wide.
A sum of 2,048 terms of at most 32,768 in magnitude lies within ±2^26, so the
accumulators hold every sum of 16-bit coefficients.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - F0
     - job and sample sequencing, coefficient address, ring prefetch, window
       offset
   * - F1
     - coefficient macro read
   * - F2
     - each slice signs its 16 coefficients by their history bits and compresses
       16 terms to 4
   * - F3
     - each slice compresses to a sum and carry pair; pairs of slices are
       combined into the even and odd sums, swapped into phase order
   * - F4
     - 3:2 compression with each accumulator, one 28-bit add
   * - I0 to I3
     - after cycle 63, the difference, the product with α reduced with the
       rounding row, the carry-propagate add, and the clip

Each stage has about 750 ps for logic and wire at the slow corner. The slices
sit in the channel between their own pair of macros, so only the 33 window bits
reach them and about 80 bits of sums leave each channel.

The prototype is a Kaiser-windowed sinc at the 16-phase rate, centred at
m = 16,383.5, with its cut-off at 40/3,072 of the input bit rate and β = 8. Each
phase is scaled to sum to 2^20 and rounded, and the rounding residue is moved to
the taps nearest a half step, mirrored, so every phase sums to exactly 2^20. A
full-scale input therefore gives samples of ±2^20. The largest coefficient is
27,307.

Back end
--------

The back end serves one job at a time while the FIR runs the next. It loads the
stream's state from both state macros in two cycles, runs 64 cycles, stores the
state in two cycles and hands a 64-bit word to the output FIFO, 79 cycles of
each job's 512 in all. Its clock gate is
open only while it works. Each stream has a state-valid flag, cleared by
``rst_n``, while the stream or the engine is disabled, and by an overload reset,
and set when a store completes, except the store of a job in which an overload
reset took place. A job whose flag is clear starts from zero
state. The state macros are undefined at power-up, and a reset between the two
store cycles can tear a stored state, so the flag alone decides.

The half-band stage takes the eight FIR samples ``u[m]`` of the job and gives
16 samples ``v`` at 16·fs_out:

* ``v[2m] = sat24((3u[m] − 25u[m−1] + 150u[m−2] + 150u[m−3] − 25u[m−4] + 3u[m−5] + 128) >>> 8)``
* ``v[2m+1] = u[m−2]``

This is the 11-tap half-band filter (3, 0, −25, 0, 150, 256, 150, 0, −25, 0, 3)/512
in polyphase form with its zero taps skipped. Its coefficients are formed by
shifts and adds (3 = 2 + 1, 25 = 16 + 8 + 1, 150 = 128 + 16 + 8 − 2), after
the half-band structure in "Design & Simulation of 128x Interpolator Filter"
(section 2.1) and the polyphase form in "A Novel Multi-Stage Interpolation
Filter Design Technique for High-Resolution Σ-Δ DAC" (section 2.1). Its gain
at DC is 1, and its stop band starts at 0.474 of the output rate, where the
16·fs_out image lies.

The comb stage raises the rate by 4 with three combs at 16·fs_out and three
integrators at 64·fs_out, all 32 bits wide with wrap-around. For each ``v[j]``,
``d1 = v[j] − v[j−1]``, ``d2 = d1 − d1'`` and ``d3 = d2 − d2'``, where the primed
values are those of ``j − 1``. For output ``z[4j + r]``, ``r`` from 0 to 3, the
integrators take ``e = d3`` when ``r = 0`` and 0 otherwise, and compute
``I1 = I1 + e``, ``I2 = I2 + I1``, ``I3 = I3 + I2`` in that order, each with the
new value of the one before. The output is ``z = sat24(I3 >>> 4)``, since the
comb's gain at DC is 4^2 = 16. The comb is the sinc interpolator of "Design &
Simulation of 128x Interpolator Filter" (section 2.2).

The remodulator is a chain of five delaying integrators with feedback from the
quantizer to each. Its output bit at cycle ``n`` is ``y[n] = 1`` when
``x5[n] ≥ 0``, and the feedback is ``v = +1`` for ``y = 1`` and ``v = −1``
otherwise. With the input ``z[n]``:

* ``x1 = sat24(x1 + (z >>> 2) − v·262144)``
* ``x2 = sat24(x2 + (x1 >>> 3) − v·504234)``
* ``x3 = sat24(x3 + (x2 >>> 2) − v·911986)``
* ``x4 = sat24(x4 + (x3 >>> 2) − v·974675)``
* ``x5 = sat24(x5 + (x4 >>> 1) − v·1243061)``

where every right-hand side uses the values before the cycle. Full scale is
2^20. The loop was designed as a Butterworth noise-transfer function with all
zeros at DC and an out-of-band gain of 1.5, scaled by powers of two so that
no integrator clips up to an input of 0.55 of full scale, where the largest
reaches 0.44 of its range. Each integrator computes both sums ahead, and the quantizer bit
only selects one of them, so the loop path is one register bit with a fanout of
120, a 2:1 select and the clip.

A cycle in which any integrator clips counts as clipped. After 32 consecutive
clipped cycles the five integrators are cleared in that cycle, ``OVERLOAD`` is
set for the stream and its state-valid flag is cleared, so its next job starts
from zero state. The count of clipped cycles is part of the stream's state.

Bit ``i`` of the output word is ``y`` of the job's cycle ``i``.

Per-stream state
----------------

.. list-table::
   :header-rows: 1

   * - state
     - bits
   * - half-band history ``u[m−1]`` to ``u[m−5]``
     - 5 × 24
   * - comb delays ``v``, ``d1``, ``d2``
     - 3 × 32
   * - comb integrators ``I1`` to ``I3``
     - 3 × 32
   * - remodulator integrators ``x1`` to ``x5``
     - 5 × 24
   * - clipped-cycle count
     - 5, kept in a 6-bit field

Each stream uses words ``2s`` and ``2s+1`` of the state macros, laid out as in
the table under "State word layout".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - domain
   * - ``clk``
     - southwest corner
     - 1.0 ns (base grade), 0.909 ns (fast grade)
     - everything but the APB side
   * - ``pclk``
     - south edge
     - 10 ns, asynchronous to ``clk``
     - ``asrc_apb`` and its side of the crossings

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer of asynchronous-clear flops. All other
flops use synchronous reset, distributed by a registered tree of depth D = 2.
The release latency is therefore 2 + D = 4 cycles of the domain's clock. The
handshake outputs ``s_ready``, ``m_valid`` and ``apb_pready`` are gated by a
reset synchronizer next to their own port, asynchronously asserted, and by the
last tree stage, so no port accepts a transfer while the logic behind it is in
reset. In ``scan_mode`` the synchronizers are bypassed so that the pins control
reset. Each reset must be asserted for at least 40 ns, which is D + 2 cycles of
either clock and lets the other domain see it through its synchronizer.

Each clock gate's enable includes its domain's tree reset, so every gated
register sees clock edges while it is in reset.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - crossing
     - direction
     - scheme
   * - configuration
     - APB to core
     - held registers, captured when a synchronized toggle changes
   * - coefficient word and address
     - APB to core
     - held staging register, written to the macro when a synchronized commit
       toggle changes, acknowledged by a toggle back
   * - snapshot read
     - both
     - request toggle with a held index, answer held in the core and taken
       when the acknowledge toggle changes
   * - status events
     - core to APB
     - one toggle per event bit, synchronized, turned into a sticky bit and
       returned to the core as the acknowledge
   * - ``LOCKED``, ``STOPPED``, ``DRAINED``
     - core to APB
     - two-flop synchronizers of levels, registered once in the core
   * - each reset
     - both
     - a synchronizer of the other domain's reset

An event bit toggles only when the APB side's copy of its toggle, returned
through a second two-flop synchronizer in the core, equals the toggle. An event
that arrives before then is held and sent when the copy returns, so events of
one bit closer together than that round trip (about three ``pclk`` and three
``clk`` cycles) merge into one. The status bits are sticky, so no event is
lost. While either reset is seen and for two
cycles after, each receiver's edge reference follows its synchronizer output,
so a reset of one side alone gives no false event and never replays a command.
While ``presetn`` is seen, the core uses the reset values of the configuration.
Once both domains are out of reset, the core takes the whole configuration once.
A commit pending when either reset arrives is dropped. After ``rst_n`` the APB
side sets ``COMMIT_DROP`` and ends the waiting transfer with ``PSLVERR``.

``STOPPED``, ``LOCKED`` and ``DRAINED`` leave the core from one ten-bit
register that samples at every ``clk`` edge and has no reset, ``STOPPED`` in
bit 0, ``LOCKED`` in bits 8 to 1 and ``DRAINED`` in bit 9. One synchronizer of
ten two-flop stages, also without reset, carries them to the APB side.
``asrc_out`` forms the drain flag without a register of its own, as 1 when its
port register and its three queue places hold no word. The core reset empties
them at the third ``clk`` edge after ``rst_n`` falls, so the flag is 1 from that
edge and the ten-bit register takes it one edge later.

``STATUS.DRAINED`` is delivered as ECO 1 on the released database, a metal-only
change on spare cells. Release 1.4's base layout does not have it and reads
``STATUS[3]`` as 0. Its behaviour at the APB and the rule that a driver follows
before a core reset are given in the interface document under "Output drain
status".

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``clk`` 1.0 ns, ``pclk`` 10 ns
   * - ``shift``
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - ``clk`` and ``pclk`` 10 ns

Scan is full. Every flop except the reset synchronizers is a scan flop with
synchronous reset, since ASAP7 has no scan flop with an asynchronous reset.
There are 16 chains, 14 on ``clk`` and two on ``pclk`` (chains 14 and 15), so
no chain crosses a domain, the longest is within 10% of the mean, and no chain ends on a synchronizer's first stage. Coarse clock gates
(``asrc_clock_gate`` around an ICGx4 cell) stop the FIR, the back end, the ring
write, the coefficient path and the APB register banks, with their test enable
on ``scan_en``. In ``shift`` the SRAM chip enables are held off.

Timing budgets
--------------

At the slow corner a scan flop takes about 98 ps from clock to output and
36 ps of setup. With 30 ps of setup uncertainty and a 5% late derate, a 1.0 ns
stage leaves about 800 ps at zero skew and about 750 ps for logic and wire with
skew allowed. The coefficient read path spends about 240 ps of that in the
macro (218 ps typical, derated 10%).

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - budget
   * - stream input to register
     - 1,000 − 450 − 30 − 36 − skew
     - about 460 ps
   * - strobe to register
     - 1,000 − 500 − 30 − 36 − skew
     - about 420 ps
   * - register to stream output
     - 1,000 − 400 − 30 − 98 − skew
     - about 450 ps
   * - APB input or output
     - 10,000 − 4,500 − 300 − register
     - about 5.2 ns

In the fast grade the core period is 909 ps and every other figure stays: the
stream input keeps about 369 ps, the strobes about 329 ps and the stream
outputs about 359 ps, and a core stage about 660 ps for logic and wire with
skew allowed.

Port delays count from the mean clock arrival at the registers, so the clock
tree's insertion delay does not come out of these budgets. Every port is
registered next to its pin, and ``m_valid`` is gated by a reset synchronizer
beside the east port rather than by the one at the southwest corner. Crossings
are bounded with ``set_max_delay -ignore_clock_latency`` at one core period
(1 ns, or 0.909 ns in the fast grade) and ``set_false_path -hold``.

Floorplan
---------

The outline is a rectangle between 1:1 and 1.3:1 whose cells and macros fill
52% of the core at the first floorplan. The macros cover 19,902 um²
(4 × 2,793 + 4 × 1,404 + 2 × 1,556) and the synthesized cells 8,705 um², so the
core is 247.54 by 222.48 um (aspect 1.11) and the die 251.86 by 226.80 um. The
width is set by the ring column, a 13 um gap and the north row of coefficient
macros, and the height follows from the utilization. The sizes snap to the
site and row grid, and the width grows only when the snapped core would be
filled past 52.5%, so the 8,864 um² of the netlist with the window recheck and
the acknowledged event crossing keep this outline at 52.2%. Data flows west to
east.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - west column
     - the four ring macros as two facing pairs, pins into a 20 um channel,
       flush with the west edge, above a free southwest corner for the clock
       root and the core reset synchronizer
   * - north row
     - the four coefficient macros as two facing pairs, 0 and 1 then 2 and 3,
       each pair around a channel of about 24 um that holds its two slices
   * - below the north row
     - ``asrc_fir_acc`` and ``asrc_window``
   * - east edge
     - the two state macros, pins west, with the back end and ``asrc_out``
       beside them
   * - south centre
     - ``asrc_apb`` and the crossings near the APB pins, trackers and scheduler
       west of them near the strobes

Macros use orientations R0 and MY only, so their M4 pins stay on track, and
face their logic. Macros stacked in one column stand 2.16 um apart, because
the lowest output pin of a macro lies 48 nm above its edge, and a route to it
breaks M4 spacing to an abutted macro below. They block M1 to M4, so M5 to M7 route over them. Signals use
M1 to M7 and the power grid M8 and M9.

The standard-cell region carries spare cells for metal-only fixes: 66 clusters
of 13 cells (two scan flops, NAND2 and NOR2 gates, AO21, OA21 and AO22 gates,
inverters, a buffer and a delay cell), about 1% of the instances, placed after
the logic's density so that every register lies within 30 um of a spare flop.
The flow document gives the mix and the placement rule.

Clocking
--------

``clk`` enters at the southwest corner, about 440 um of route from the far
sinks. A root buffer at the pin drives a trunk on M6 and M7, at double width
and spacing, to the centre of the sinks. The trunk end drives four taps, one
at the centre of each quarter of the free registers, and each tap is the root
of a balanced tree over its quarter. Every clock buffer and gate is SLVT, and
gates are ICGx4 or stronger. On the tree stage's estimate at SS an LVT tree
put the latest register at 440 ps (route-6), over the 350 ps limit, and one
flavour keeps every branch tracking alike from SS to FF. Insertion must stay
within 350 ps and skew within 80 ps at the slow corner. ``pclk`` has its own
small tree in the south.

A clock gate over 1,000 registers is cloned, one gate for each group of at
most 600 registers, placed at its group's centre. The FIR gate becomes five
gates of 490 registers and the back-end gate two of 568. The gates and the
SRAM clock taps are hung after the trees are built: each goes on the tree net
whose time, with an estimate of the wire to it, brings its registers to the
free registers' mean arrival, or its macros 30 ps ahead of it. A feeder buffer
beside the trunk end carries these branches, so that their long wires do not
load the register trees' roots. Two timed passes hang each branch again. A
branch still more than 8 ps late then gets a feeder of its own, and one more
than 8 ps early gets a delay buffer of the tree list for every 12 ps ahead of
its pin. The SRAM lead lets the macros' 50 ps input hold need few hold buffers,
and it is part of the 80 ps skew budget. Facing macros share one tap buffer
beside their clock pins.

The tree builder places no dummy loads, so every tree cell is a buffer of the
clock-tree list. The tree stage balances on an estimate, and on route-8's
extraction the ring and state macros came out up to 86 ps ahead of the latest
register. After routing, the trim stage therefore reads the arrivals on the
extraction at SS, and a macro tap whose macros lead the latest register by more
than 70 ps gets one delay buffer of the list ahead of its input for every
24 ps. The 10 ps left of the skew limit cover the ECO's new route. No register
or gate clock pin moves after the tree stage, and the ECO's threshold swaps
leave every clock cell in its flavour.

Power
-----

M1 and M2 carry follow-pin rails, M8 and M9 the straps. The M9 straps are
1.6 um wide at a pitch of 10.8 um per net, and the M8 straps 1.6 um wide at
5.4 um per net. A 0.288 um M7 strap lies under each M9 strap, in the column
that the rails' via stacks block for signals anyway. A via stack from M2 to M7
stands wherever an M7 strap crosses a rail of its own net, and each macro's M4
supply pins reach the M7 straps above them the same way. The stacks end on M7
because pdngen keeps a stack clear of every M8 shape of the other net, and wide
M8 straps cover rails of both nets. Every macro channel has an M9 VDD and VSS
strap over it, so rail segments that end at macros on both sides are fed.

One more M7 VDD strap stands 3 um west of the state macros. The rows there end
9.4 um past the last VDD column, and the clock buffer of the state macros'
tap, a BUFx24 placed at the row end, drew its current along that stub of rail.
On route-15 it read the block's worst drop, 16.6 mV on VDD, 13.5 mV of it along
the stub.

The M8 straps run over the macros. Route-1's grid had 0.14 um M8 straps in
the rail gaps, which pdngen cut at each macro, so a macro with no bump of its
net above it drew its current along a single M9 strap. It read 121% drop at
the ring macros.

The static drop must stay within 2.5% of the supply on each rail, with 5 mW for each coefficient macro, 3 mW for each ring macro and
2 mW for each state macro (36 mW in all) and the logic's own power from the
workload.

The block is fed from the chip's bump array above it. Each rail has a bump
every 50 um in both directions, the VSS array is offset from the VDD array by
25 um in both directions, and a VDD bump stands at (25, 25) um from the die's
origin. A bump's pad is 16 um across, and the drop is judged with feed points on
every M9 strap of the bump's net under the pad, at the pad's centre line and
6 um to either side. ``flow/scripts/bumps.tcl`` writes these points from the
grid into the sign-off configuration. The chip's own drop from the bumps to the
block's M9 straps is not part of the block's budget.

Parasitic estimates and stage margins
-------------------------------------

Placement and global route estimate wires with per-layer resistance and
capacitance fitted to OpenRCX on this block's routed database, which
``flow/scripts/rc_fit.tcl`` writes to ``flow/rc_fit.tcl`` and the technology
setup then uses in place of the kit's values. Fitted to run route-1, the
global-route estimate puts 47.0% of the nets over 20 um within 10% of
extraction, against 35.1% with the kit's values and the 90% required.
Extracted capacitance per um spreads from 0.106 to 0.215 fF (5th to 95th
percentile) without following the layer mix, pin count or length, and even a
fit to each net's routed length per layer reaches only 52%, so per-layer values
alone cannot meet the requirement.

Each stage repairs setup with a margin from its grade's margins file, which
``flow/scripts/stage_margins.tcl`` writes from a run's slacks at the slow
corner. Placement, ahead of the clock tree, repairs the slack that it loses by
the end (at least 10 ps). From the clock tree on, each stage repairs to the
25 ps that sign-off keeps plus what it loses by the end, so that the post-CTS
worst slack predicts sign-off's within the 25 ps required and the later stages
hold the slack rather than gain it; the ECO repairs to the 25 ps plus its own
loss. Up to release 1.4 the tree stage repaired to 10 ps and the ECO to 30 ps,
and post-CTS slack lay 25.9 ps from sign-off's on route-18. The rule, the
margins in use and the runs they come from are in the flow document (Stage
margins).

Grades
------

The block is delivered in two grades of the same design: the base grade with
``clk`` at 1.0 GHz and the fast grade with ``clk`` at 1.1 GHz (909 ps). Every
other target is the same in both: 30 ps setup and 8 ps hold uncertainty, 5%
on-chip variation, the SS and FF corners, the port budgets in ps, APB and scan
shift at 100 MHz, clock skew at most 80 ps and insertion at most 350 ps, SLVT at
most 32% of the cells and a static drop of at most 2.5% per rail. Both grades
have the same RTL, the same outline, pins and pin order, macro places and
power grid, so that either drops into the same place on the chip, and both
take ECO 1 (``STATUS.DRAINED``). The period is chosen at build time: make's
``GRADE`` sets ``ASRC_CLK_PERIOD``, which both SDCs read for the core clock and
for every bound that follows it (the resets' and the crossings'
``set_max_delay``). The netlist after synthesis is the same in both grades;
the grades differ from placement on, in repair, buffering, cell sizes and
threshold flavours, the clock tree and hold buffers.

State word layout
-----------------

Stream ``s`` keeps its state in words ``2s`` and ``2s+1`` of the state macros.
Word ``2s`` holds the half-band and comb state and is read in the first load
cycle, so the half-band can start while word ``2s+1``, the remodulator state,
is still being read. The store writes the two words in the same order. Signed
values are stored in two's complement, unlisted bits are written as 0 and
ignored on load, and word ``2s+1`` of macro 1 is not used. The half-band
history ``u[m−1]`` to ``u[m−5]`` holds the last five FIR samples of the
previous job, newest first.

.. list-table::
   :header-rows: 1

   * - macro
     - word
     - bits
     - contents
   * - 0
     - ``2s``
     - [23:0] to [119:96]
     - half-band history ``u[m−1]`` to ``u[m−5]``, 24 bits each
   * - 0
     - ``2s``
     - [151:120]
     - comb delay ``v[j−1]``, sign-extended to 32 bits
   * - 0
     - ``2s``
     - [183:152]
     - comb delay ``d1'``
   * - 0
     - ``2s``
     - [215:184]
     - comb delay ``d2'``
   * - 1
     - ``2s``
     - [31:0], [63:32], [95:64]
     - comb integrators ``I1``, ``I2``, ``I3``
   * - 0
     - ``2s+1``
     - [23:0] to [119:96]
     - remodulator integrators ``x1`` to ``x5``, 24 bits each
   * - 0
     - ``2s+1``
     - [125:120]
     - clipped-cycle count (0 to 31)
