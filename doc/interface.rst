Soursop-ASRC interface
======================

The block ``asrc`` has one core clock (``clk``, 1.0 GHz) and one APB clock
(``pclk``, 100 MHz, asynchronous to ``clk``). Stream input, frame strobes and
stream output are synchronous to ``clk``. The APB slave and the interrupt are
synchronous to ``pclk``. Every input is sampled by a register next to its pin,
and every output is driven from a register next to its pin, with only the reset
gate of the handshake outputs after it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, pin at the southwest corner
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_valid``
     - in
     - clk
     - input word valid
   * - ``s_ready``
     - out
     - clk
     - input word accepted when ``s_valid`` and ``s_ready`` are high at an edge
   * - ``s_data[127:0]``
     - in
     - clk
     - 128 consecutive bits of one stream, bit 0 oldest
   * - ``s_stream[4:0]``
     - in
     - clk
     - stream index of ``s_data``
   * - ``fs_in[7:0]``
     - in
     - clk
     - input frame strobe of each group, one-cycle pulse
   * - ``fs_out[7:0]``
     - in
     - clk
     - output frame strobe of each group, one-cycle pulse
   * - ``m_valid``
     - out
     - clk
     - output word valid
   * - ``m_ready``
     - in
     - clk
     - output word taken when ``m_valid`` and ``m_ready`` are high at an edge
   * - ``m_data[63:0]``
     - out
     - clk
     - 64 output bits of one stream, bit 0 first
   * - ``m_stream[4:0]``
     - out
     - clk
     - stream index of ``m_data``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - pclk
     - transfer error, valid with ``apb_pready``
   * - ``irq``
     - out
     - pclk
     - interrupt, level, active high (see the register map)
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs (chains 0 to 13 on ``clk``, chains 14 and 15 on ``pclk``)
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs, 0 in the RTL

Stream ``s`` belongs to group ``s/4``. Each group has its own pair of strobes
and its own ratio tracker. A strobe marks the first cycle of a frame of 64
stream bits (``fs_in``) or of 64 output bits (``fs_out``).

Timing at the ports
-------------------

Port delays count from the mean arrival of ``clk`` at the block's registers,
so the chip's clock tree must be balanced to that arrival. The budgets are the
specification's (SS, 0.63 V, 100 C, 5% OCV).

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (min, max)
     - output delay (min, max)
   * - ``s_*``
     - 0, 450 ps
     - 0, 400 ps
   * - ``fs_*``
     - 0, 500 ps
     -
   * - ``m_*``
     - 0, 450 ps
     - 0, 400 ps
   * - ``apb_*``, ``irq``
     - 0, 4.5 ns (``pclk``)
     - 0, 4.5 ns (``pclk``)
   * - ``scan_*``
     - 0, 4.5 ns (``shift`` mode)
     - 0, 4.5 ns (``shift`` mode)

``rst_n`` and ``presetn`` are asynchronous. Each must stay asserted for at
least 40 ns (four ``pclk`` cycles), which covers the reset release depth of
either domain and lets each domain see the other's reset. A shorter pulse is
not supported.

Stream input
------------

A word is accepted at every edge at which ``s_valid`` and ``s_ready`` are high.
``s_ready`` is low while the core is in reset and for one cycle whenever the
input holding register cannot be written to the ring in that cycle. A word
that would replace bits that the FIR is still reading for its stream waits in
the holding register for at most about 520 cycles, and once a second word is
accepted behind it, ``s_ready`` stays low until the first has been written.
While a stream's newest word lies within 128 bits of that limit, every word
passes through the holding register, and the port takes at most one word every
two cycles. The
source
must not change ``s_data`` or ``s_stream`` while ``s_valid`` is high and
``s_ready`` low.

A word for a stream that is disabled, or that is waiting for its start strobe,
is accepted and discarded. Once a stream has started, the first word accepted
after its start strobe holds its bits ``64k`` to ``64k+127``, where ``k`` is the
group's input frame count at that strobe, and each further word the next 128
bits. After the ``fs_in`` strobe that makes the group's frame count ``k``, a
started stream's write counter ``W``, the position one past its newest
delivered bit, must not exceed ``64k + 128``.

Counted from the edge at which the port register samples the start strobe
(edge 0), a word accepted at edge 2 or later counts as after the start, and a
word accepted earlier is discarded. A word that waits behind the holding
register is judged in the cycle in which it leaves the input register.

Stream output
-------------

Every enabled stream gives one output word for each ``fs_out`` strobe of its
group. Words leave in the order in which their jobs were queued. ``m_valid``
stays high, with ``m_data`` and ``m_stream`` stable, until the word is taken.
The output FIFO holds four words. While it is full the engine starts no job,
and jobs wait in the queue. A stream has at most one queued job. If a stream's
job is still queued when its group's next ``fs_out`` strobe arrives, that job
is replaced by the new frame's job, the stream's ``LATE`` bit is set and the
word of the older frame is never produced. A stall is absorbed without loss
while every queued job starts before its group's next ``fs_out`` strobe. With
no job queued when the stall begins that is four words plus one frame. Under
load a stall leaves a backlog that clears only in the frame's spare cycles, so
a shorter stall can already replace jobs. After a longer stall each stream
resumes with the newest frame.

Register map
------------

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41535243
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENGINE_EN``
   * - 0x008
     - ``STREAM_EN``
     - RW
     - 0
     - [31:0] stream enables
   * - 0x00C
     - ``LAG``
     - RW
     - 1152
     - [11:0] window lag in input bits
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 0x8000
     - [15:0] strobe time-out in ``clk`` cycles, must not be 0
   * - 0x014
     - ``IRQ_EN``
     - RW
     - 0
     - [0] ``LATE``, [1] ``XRUN``, [2] ``OVERLOAD``, [3] ``TRACKER``,
       [4] ``COMMIT_DROP``
   * - 0x018
     - ``STATUS``
     - RO
     - 0x8
     - [0] ``CORE_READY``, [1] ``STOPPED``, [2] ``COMMIT_BUSY``,
       [3] ``DRAINED``, [15:8] ``LOCKED``
   * - 0x020
     - ``LATE``
     - W1C
     - 0
     - [31:0] a job was replaced before it started
   * - 0x024
     - ``XRUN``
     - W1C
     - 0
     - [31:0] window outside the written part of the ring
   * - 0x028
     - ``OVERLOAD``
     - W1C
     - 0
     - [31:0] remodulator reset after overload
   * - 0x02C
     - ``TRK_ERR``
     - W1C
     - 0
     - [7:0] tracker time-out or ratio out of range, [8] ``COMMIT_DROP``
   * - 0x040
     - ``COEF_ADDR``
     - RW
     - 0
     - [9:0] coefficient word, [9:8] macro, [7:0] macro address
   * - 0x060 to 0x07C
     - ``COEF_DATA0`` to ``COEF_DATA7``
     - RW
     - 0
     - staging word bits [32i+31:32i]; a write to ``COEF_DATA7`` commits
   * - 0x080 to 0x09C
     - ``COEF_READ0`` to ``COEF_READ7``
     - RO
     -
     - bits [32i+31:32i] of the macro word at ``COEF_ADDR``
   * - 0x100 + 8g
     - ``TRK_IN`` g
     - RO
     -
     - [19:0] averaged ``fs_in`` period of tracker g, 1/16 cycle
   * - 0x104 + 8g
     - ``TRK_OUT`` g
     - RO
     -
     - [19:0] averaged ``fs_out`` period of tracker g, 1/16 cycle
   * - 0x180
     - ``PERF_CYCLES``
     - RO
     -
     - engine cycles, as defined for ``fir_cycles_per_sample``
   * - 0x184
     - ``PERF_SAMPLES``
     - RO
     -
     - FIR samples produced

``CTRL``, ``STREAM_EN``, ``LAG`` and ``TIMEOUT`` form the configuration. The core
takes a new copy of the whole configuration after each write to any of them,
between the end of the write's setup phase and 8 ``clk`` cycles after the write
completes. A stream starts when its enable and
``ENGINE_EN`` are both seen set by the core.

``irq`` is high, one ``pclk`` cycle later, while any set bit of ``LATE``,
``XRUN``, ``OVERLOAD``, ``TRK_ERR[7:0]`` or ``TRK_ERR[8]`` has its ``IRQ_EN``
bit set.

``STATUS.CORE_READY`` is 1 when the APB side sees the core out of reset.
``STATUS.STOPPED`` is 1 when the core has ``ENGINE_EN`` clear and its FIR and
back end are idle. ``STATUS.DRAINED`` is 1 when the output FIFO holds no word,
as given under "Output drain status". ``STATUS.LOCKED`` shows each tracker's
lock. In the core a tracker's bit rises when the divisions of the locking
strobe end, within 450 cycles of that strobe, and falls at a time-out, at a
strobe that does not lock, or when a range error is found. ``STOPPED``, ``DRAINED`` and ``LOCKED`` are registered once in the core
and pass through two-stage synchronizers, so they lag the core by one ``clk``
cycle and up to three ``pclk`` cycles.

``PERF_CYCLES`` counts every ``clk`` cycle in which the FIR issues a tap group,
plus every cycle in which no job is in progress and a queued job is held back
because the output FIFO has no free place for it. The seven cycles in which an
idle engine starts a job are not counted. ``PERF_SAMPLES`` adds 8 when a job is
taken. Both counters lag the engine by one cycle and clear two cycles after
``ENGINE_EN`` changes from 0 to 1 in the core. The figure ``fir_cycles_per_sample`` is
``PERF_CYCLES / PERF_SAMPLES``, read after the last job.

Wait states and errors
----------------------

Accesses to APB-side registers complete with ``apb_pready`` high in the first
access cycle. The registers marked below reach the core and insert wait states
until the core answers.

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - read ``TRK_IN``, ``TRK_OUT``, ``PERF_*``
     - waits for a snapshot from the core; ``PSLVERR`` if the core is in reset
   * - read ``COEF_READ*``
     - waits for a macro read; ``PSLVERR`` unless ``STOPPED`` and ``CORE_READY``
   * - read ``TRK_IN``, ``TRK_OUT``, ``PERF_*`` or ``COEF_READ*`` while ``clk``
       is stopped
     - waits until ``clk`` runs again, or until ``rst_n`` ends it with
       ``PSLVERR``. A driver makes no such access while ``clk`` is stopped
   * - write ``COEF_DATA0`` to ``COEF_DATA6``, ``COEF_ADDR``
     - waits while a commit is in flight, then completes. ``PSLVERR`` and no
       effect when the core reset drops that commit
   * - write ``COEF_DATA7``
     - ``PSLVERR`` and no effect unless ``STOPPED`` and ``CORE_READY``,
       otherwise waits while a commit is in flight, then commits and
       increments ``COEF_ADDR``
   * - any access to an unlisted offset
     - ``PSLVERR``, read data 0
   * - write to an RO register
     - ``PSLVERR``, no effect

``PSLVERR`` is given with ``apb_pready`` high in the same cycle.

Coefficient loading
-------------------

A coefficient word is 256 bits, 16 lanes of 16 bits, lane ``j`` in bits
``[16j+15:16j]``. Lane ``j`` of word ``COEF_ADDR`` holds coefficient
``h[16k+p]``, where ``COEF_ADDR[9:8] = 2(p mod 2) + k[4]``,
``COEF_ADDR[7:0] = {p[3:1], k[9:5]}`` and ``j = k[3:0]``, for tap ``k`` from 0 to
1,023 and phase ``p`` from 0 to 15. The driver writes ``COEF_ADDR`` once and then
eight ``COEF_DATA`` registers per word, in increasing order, for every word
from 0 to 1,023. The commit writes the macro within 8 ``clk`` cycles.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ring write and FIR read of one macro in one cycle
     - the read goes first; the write waits in the holding register and
       ``s_ready`` is low for that cycle. A job's window never contains the word
       being written, because each job is checked against the write counter
       when it is queued and when the FIR takes it, and a word that would
       replace bits of a sample being read waits until that sample ends.
   * - words that replace bits of a queued job's window before the FIR takes it
     - the job is silent, ``XRUN`` is set for the stream, and the stream waits
       for its start again
   * - ``fs_in`` and ``fs_out`` of one group in one cycle
     - the input strobe is counted first, so the fraction is 0 and the frame
       count already includes the new frame
   * - new frame for a stream whose job is still queued
     - the queued job takes the new frame's position and keeps its place in
       the queue, ``LATE`` is set
   * - two trackers finishing in one cycle
     - the lower group is queued first
   * - configuration taken between an ``fs_out`` strobe and the queueing of
       its jobs (the tracker's computation and the checks after it)
     - acts on that frame or only on the next; either is allowed
   * - strobe while the core takes its configuration after the resets are
       released
     - counted with the old or the new configuration; either is allowed
   * - coefficient commit while the engine runs
     - refused with ``PSLVERR``; the core also drops a commit that arrives
       while it is not stopped, and sets ``COMMIT_DROP``
   * - coefficient commit when ``rst_n`` is asserted
     - the waiting transfer ends with ``PSLVERR``, ``COMMIT_DROP`` is set, and
       the commit is never replayed. A commit whose ``COEF_DATA7`` write began
       less than about 5 ns before ``rst_n`` fell may already be in the macro,
       so the driver writes the word again in either case.
   * - coefficient commit when ``presetn`` is asserted
     - the commit is dropped with every APB register, and the core does not
       replay it
   * - APB access in the first cycle after ``presetn`` is released
     - ``apb_pready`` stays low until the APB reset tree has released
       (2 + D ``pclk`` cycles, D = 2), then the access completes normally
   * - APB access in the first cycle after ``rst_n`` is released
     - APB-side registers answer at once; core accesses return ``PSLVERR``
       until ``CORE_READY`` reads 1
   * - stream word in the first cycle after ``rst_n`` is released
     - ``s_ready`` stays low for 2 + D ``clk`` cycles (D = 2), then words are
       accepted
   * - output word when ``rst_n`` is asserted
     - ``m_valid`` falls in the same cycle, without a clock edge, and the
       words in the FIFO are lost. ``DRAINED`` rises in the core at the third
       ``clk`` edge after, when the reset clears the FIFO.

Resets
------

``rst_n`` resets the core alone. While it is asserted ``s_ready`` and
``m_valid`` are low, every job, queued word and tracker state is lost, and every
stream's state-valid flag is cleared. APB registers keep their values,
``STATUS.CORE_READY`` and ``STATUS.STOPPED`` read 0 and ``STATUS.DRAINED``
reads 1. When both resets are released, the core takes the configuration once,
within 80 ns of the later release, and starts as after an enable. The ring
keeps its words through ``rst_n``, and the coefficient macros keep their words
through either reset.

``presetn`` resets the APB side alone. While it is asserted ``apb_pready`` is
low, and the core treats the configuration as at its reset values, so the
engine stops after its current job, trackers are reset and no new job is
queued. Words already in the FIFO still leave. After release every APB
register holds its reset value.

No crossing produces a false event when either side is reset: each receiver
ignores its crossing while either reset is seen and for two cycles after.

Output drain status
-------------------

``STATUS.DRAINED`` is 1 when the output FIFO holds no word. Its four places are
the port register, whose word ``m_valid`` shows, and the three places behind
it. In the core the flag falls at the ``clk`` edge at which a word from the back
end enters an empty FIFO. It rises at the ``clk`` edge at which the last word is
taken, with ``m_valid`` and ``m_ready`` high, when no word enters at that edge,
and at the third ``clk`` edge after ``rst_n`` falls, when the core reset clears
the FIFO. A word waits behind the port register only while that register holds
one, so outside a core reset the flag is the inverse of ``m_valid``. While
``rst_n`` is asserted they differ for up to three ``clk`` cycles, because
``m_valid`` falls as soon as ``rst_n`` falls, without a clock edge.

``DRAINED`` takes the path of ``STOPPED``. The core registers it once on
``clk``, in the register that holds ``STOPPED`` and ``LOCKED``, and the APB side
takes it through a two-flop ``pclk`` synchronizer. A read returns the
synchronizer outputs as they stand at the ``pclk`` edge that ends its setup
phase, with the values that they held just before that edge. A change of the
flag in the core reaches that output at the second ``pclk`` edge after the
``clk`` edge that registers it, or at the third when the first edge meets the
change. A read whose setup phase ends more than 31 ns after the change (one
``clk`` cycle and three ``pclk`` cycles) therefore sees it, and a read whose
setup phase ends less than 21 ns after it does not. A value that
the core holds for less than one ``pclk`` cycle, such as the 0 of a word that
passes through the FIFO in one cycle while ``m_ready`` is high, may be seen or
missed.

Each bit has its own synchronizer flops, so one read does not show the core at
a single moment. In silicon a ``pclk`` edge that meets a change can resolve
each bit either way, so when the core changes ``STOPPED`` and ``DRAINED`` at one
``clk`` edge, or within about one ``clk`` cycle, a read in the next ``pclk``
cycle can show one of them new and the other old. In the RTL, which has neither
metastability nor wire delay, bits that the core changes at one ``clk`` edge
reach ``STATUS`` at the same ``pclk`` edge, and bits that change in different
``clk`` cycles reach it in that order or together.

The back end's last word enters the FIFO at the ``clk`` edge at which
``STOPPED`` rises, so when the FIFO was empty ``DRAINED`` falls at that same
edge. One read can therefore return ``STOPPED`` = 1 with a ``DRAINED`` = 1 from
before that word, and both bits 1 in one read do not prove the FIFO empty.
Once the core is stopped with ``ENGINE_EN`` clear no word enters the FIFO, so
``DRAINED`` can only rise, and once 1 it stays 1 until ``ENGINE_EN`` is set
again. A read that returns ``DRAINED`` = 1 and starts after an earlier read has
returned ``STOPPED`` = 1 therefore proves the FIFO empty for as long as
``ENGINE_EN`` stays clear. ``DRAINED`` = 1 in one read and ``STOPPED`` = 1 in a
later read prove nothing about the FIFO, because a word can enter between them.

Before it asserts ``rst_n`` or stops ``clk``, a driver that must not lose output
words clears ``ENGINE_EN`` and waits until ``STOPPED`` and ``DRAINED`` both read
1, taking ``DRAINED`` only from a read that starts after a read that has
already returned ``STOPPED`` = 1. That ``STOPPED`` read must end its setup phase
more than 50 ns after the write that clears ``ENGINE_EN`` completes. An earlier
read can still return the ``STOPPED`` = 1 from before ``ENGINE_EN`` was last
set, or a one-cycle ``STOPPED`` = 1 that the scheduler's last offer leaves when
the FIR takes that job at the edge after ``ENGINE_EN`` falls in the core. The
write reaches the core within 8 ns and a change reaches a read within 31 ns,
so 50 ns leaves a ``pclk`` cycle of margin. ``DRAINED`` alone is not enough, because words
still arrive from the back end while the engine runs. ``STOPPED`` alone is not
enough, because up to four words still wait in the FIFO while ``m_ready`` is
low. While ``m_ready`` stays low with ``ENGINE_EN`` clear, ``STOPPED`` reads 1
and ``DRAINED`` reads 0 until the sink has taken the last word, and a core reset
in that state loses the words that are waiting. While ``clk`` is stopped,
``STATUS`` shows the values that the core registered last.

Release 1.4's base layout reads ``STATUS.DRAINED`` as 0 at all times, and
``ID`` is the same on both layouts. A driver tells an ECO 1 part by
``STATUS.DRAINED`` while ``rst_n`` is asserted with ``clk`` running, which
reads 1 on ECO 1 and 0 on the base.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - ``STATUS.DRAINED``
   * - ``rst_n`` asserted, ``clk`` running
     - the value from before the reset until at most 34 ns after ``rst_n``
       falls (four ``clk`` cycles and three ``pclk`` cycles), then 1. By then
       ``CORE_READY``, ``STOPPED``, ``COMMIT_BUSY`` and ``LOCKED`` read 0, so
       ``STATUS`` reads 0x00000008 until the release.
   * - ``rst_n`` asserted after ``clk`` was stopped
     - the value that the core registered last. ``CORE_READY`` falls with
       ``rst_n``, so a driver that followed the rule above reads 0x0000000A.
   * - first ``pclk`` cycles after ``rst_n`` is released
     - 1, held by the synchronizer from the reset, and 1 until the first word
       of a new job enters the FIFO. A read whose setup phase ends at the first
       or second ``pclk`` edge after the release returns 0x00000008, and one
       that ends at the third edge returns 0x00000008 or 0x0000000A.
   * - ``presetn`` asserted
     - not readable. No transfer completes, since ``apb_pready`` is low from
       the moment ``presetn`` falls, without a clock edge, and ``apb_prdata``
       reads 0 from the third ``pclk`` edge after the fall. The core is not
       reset, so the flag keeps following the FIFO, and the synchronizer
       flops, which have no reset, keep sampling it at every ``pclk`` edge.
   * - first ``pclk`` cycles after ``presetn`` is released
     - not readable for 2 + D ``pclk`` cycles. A read held over the release or
       started in that time is decoded at the first ``pclk`` edge after the
       APB reset tree releases and returns the flag as the synchronizer holds
       it then, with the lag given above. With ``rst_n`` asserted as well, that
       read returns 0x00000008.
   * - power-up
     - undefined, in the core and in the synchronizer, until ``rst_n`` has
       been asserted for 34 ns with both clocks running. ``STOPPED`` and
       ``LOCKED`` are undefined until then too, since the register and the
       synchronizer that carry them have no reset.
