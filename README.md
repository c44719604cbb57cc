# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz (base grade) or 1.1 GHz (fast grade) in ASAP7
with ten SRAM macros, as one flat level named `asrc`, with its registers behind
APB on an asynchronous 100 MHz clock.

![routed layout, fast grade](runs/asrc_fast_route.png)

The picture shows the final layout of release 1.6's fast grade (run route-22):
the SRAM macros (blue) with the ring column on the west edge, the coefficient
pairs along the north edge and the state macros on the east edge, the standard
cells (green), the clock tree (orange), the trunk from the southwest clock pin
(red) and the 66 spare-cell clusters (small blue squares). runs/asrc_route.png
shows the base grade of the same run, which has the same outline, pins, macros
and grid, and runs/asrc_eco1.png the base grade with ECO 1 (route-22).

## Release 1.6: two repairs, both grades, each with ECO 1

Release 1.6 is release 1.5 with two faults of the RTL mended. A source that
lags its strobes and then catches up could overwrite a queued job's window
after its check, and the job then gave a normal word built from other bits:
the FIR now checks a normal job's window again when it takes it (a spoiled job
is silent, sets `XRUN` and restarts its stream), and a word that would replace
bits of a sample still being read waits in the input holding register. Two
tracker error events of one group a few cycles apart flipped their event toggle
twice and cancelled in the crossing, so `TRK_ERR` never rose: every status
event bit now toggles only after the APB side's copy has come back, and holds
later events until then. The repairs are in commits 24e2677 and a07a6fd, with
their cases in the `backpressure` and `tracker_errors` runs (12d9d64), which
fail on release 1.5's RTL and pass on release 1.6's. They add about 1,400 cells
to the netlist, far more than the spare cells could give, so both grades were
laid out again and ECO 1 (`STATUS.DRAINED`) applied to each new final database
by `flow/eco1.tcl` and its patches, as before. No ECO script or patch of
release 1.5 became unneeded.

Its record is run route-22 (runs/route.rst). The base grade was built by
`make signoff` at a07a6fd from an empty build folder and the fast grade by
`make GRADE=fast views eco1-views` from an empty `build/fast`, after an
earlier make still at work there had collided with it. ECO 1 then needed three
changes of `flow/eco1.tcl` (e46101d to 3fc6946), and each configuration was
signed off by `make GRADE=... signoff-build` and `signoff-eco1`. The commits
from a07a6fd to 3fc6946 change only `flow/eco1.tcl` and records, and every
stage's stamp hashes the content of its inputs, so the databases are those
that 3fc6946 builds. The first layout, route-21, failed sign-off and is
recorded with its causes.

| grade | configuration | verdict (route-22) |
|---|---|---|
| base, 1.0 GHz | `signoff/asrc.toml` | SIGNOFF PASS asrc: 28 passed |
| base with ECO 1 | `signoff/asrc_eco1.toml` | SIGNOFF PASS asrc_eco1: 29 passed (frozen: 9 of 9) |
| fast, 1.1 GHz | `signoff/asrc_fast.toml` | SIGNOFF PASS asrc_fast: 29 passed (frozen: ports, pins, pin order and outline equal to the base's) |
| fast with ECO 1 | `signoff/asrc_fast_eco1.toml` | SIGNOFF PASS asrc_fast_eco1: 29 passed (frozen: 9 of 9) |

| target | required | base (route-22) | fast (route-22) | source |
|---|---|---|---|---|
| core clock | 1.0 GHz (base), 1.1 GHz (fast) at SS, 0.63 V, 100 C, 5% OCV | met | met | sign-off |
| setup at SS in `func` | base at least +25 ps, fast at least +10 ps | **+24.0 ps, 1.0 ps short** | +23.2 ps | sign-off |
| hold at FF beyond 8 ps | base not under +6.6 ps, fast at least 0 | **+3.0 ps** (an input port path) | +7.6 ps | sign-off |
| post-CTS slack against sign-off | within 25 ps | 10.2 ps (13.8 against 24.0) | 7.6 ps (24.5 against 32.1) | margins script |
| APB clock, scan shift | 100 MHz | met; all 16 chains shift | met; all 16 chains shift | sign-off, scan script |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 17.7 ps of the mean clock arrival | met, 17.1 ps | sign-off |
| clock insertion, skew | 350 ps, 80 ps at SS | 297.7 ps, 70.6 ps | 295.7 ps, 56.7 ps | clock script |
| clock slew | 60 ps at TT | 50.3 ps | 51.0 ps | sign-off |
| SLVT share | base at most 17.9%, fast at most 32% | 10.81% | 11.02% | SLVT script |
| static IR drop per rail | base at most 2.25%, fast at most 2.5% | 1.97% VDD, 2.06% VSS | 2.11% VDD, 2.25% VSS | sign-off |
| die area | at most 57,125 um² (locked) | 57,121 um², the frozen outline at 52.2% | 57,121 um² | sign-off |
| cell area | base within 2% of route-18's 10,261 um²; fast reported | **10,499 um² (+2.3%)**, with the repairs' cells | 10,509 um² | sign-off |
| power at TT | reported | 87.96 mW | 92.78 mW | sign-off |
| spare flops | every register within 30 um | 21.7 um | 21.7 um | spare script |
| buffer runs | no run over 6 cells unless the wire needs it | 6 cells at most, pass | 6 cells at most, pass | buffer-run script |
| stage margins | each stage within its margin | **fail**: global route lost 12.1 ps against 5 ps allowed, and the ECO left 24.0 ps | pass | margins script |
| RC correlation | 90% of nets over 20 um within 10% | 47.7%, **missed** | 47.8%, **missed** | RC script |
| ECO 1: metal only | no cell added or removed | 0 added, 0 removed, 57 nets routed again | 0 added, 0 removed, 57 nets routed again | sign-off frozen |
| ECO 1: slacks | within 3 ps of the grade's base | registers and macros within 0.4 ps (hold at FF 2.6 against 3.0 ps); output setup of `m_valid` **14.2 ps lower** (196.1 ps left) | registers and macros within 0.3 ps; output setup of `m_valid` **15.1 ps lower** (141.6 ps left) | sign-off |
| ECO 1: time | from the final database to views | 11 min from its script's start to views, after the patched copy's synthesis | about 11 min, the same way | logs |
| DRC, LVS | no class of error beyond a stock block's | met | met | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | 64.000 | bench workload |
| mutants, coverage | 26 of 30, 14 of 20 in control; 90% | 30 of 30, 18 of 20; 100% of lines and branches | (base RTL) | sign-off |

The records are in runs/route.rst (route-21 and route-22, with the table
against route-20), the report excerpts runs/route-22_reports.txt,
runs/route-22-fast_reports.txt and runs/route-22-eco1_reports.txt, and
runs/eco1.rst. Release 1.6's integration figures are in
doc/integration.rst.

Release history: release 1.1, commit 3bbe6d6, run route-11; release 1.2,
commit 46b69d1, run route-15; release 1.3, commit bd8c410, run route-16
(SIGNOFF PASS, setup +36.3 ps, hold +6.6 ps); release 1.4, commit f54d487, run
route-18, with ECO 1 at commit 00d4e92; release 1.5, commit 0827f07 with
e140b41, run route-20 (SIGNOFF PASS on all four configurations, setup +66.3 and
+35.3 ps, base post-CTS gap 47.5 ps missed).

## Status

Closed: the specification and interface with `STATUS.DRAINED`, the window
recheck, the ring guard and the acknowledged event crossing; integration notes
and flow document for both grades; the review table; the bit-exact model; the
full RTL at size, the same for both grades; the testbench with twelve runs and
ECO 1's test patch; both SDCs with the core period from one variable; every
flow stage from synthesis to the hand-off views for both grades; ECO 1's script
on both grades; the four sign-off configurations, each with its locked limits,
checked for the lock in CI. On route-22 every check of `signoff run` passed on
all four configurations; the own scripts for clock
insertion and skew, floorplan and scan targets, SLVT share, scan shift, both
four-state reset runs, tie and macro input slews, buffer runs and spare cells
passed on both grades, and the stage-margin script on the fast grade.

Open, in `signoff/pending` with its figure:

- RC correlation: 47.7% (base) and 47.8% (fast) of the nets over 20 um within
  10% of extraction against 90%. The global route's lengths and layers alone
  put 93.7% within 10% (route-16); the spread lies in the extracted
  capacitance per um, which follows each wire's coupling and which no
  per-layer value carries (runs/rc_correlation.rst). Three different attempts
  missed it. Its post-CTS part is met on both grades (10.2 and 7.6 ps).
- Stage margins on the base grade: global route lost 12.1 ps against the
  5 ps that its 30 ps margin allows, and the ECO stage, repairing to 30 ps,
  lost 6.0 ps and left 24.0 ps against the 25 ps target. The margins are
  route-19's; they were not generated again from route-22 and no layout has
  been built with new ones (first miss on this netlist).

Open, not in `signoff/pending` (no sign-off check under them):

- Base grade setup +24.0 ps against the +25 ps target and hold +3.0 ps against
  +6.6 ps, both from release 1.5's targets; sign-off holds both at 0 and
  passes. The worst setup path is the write counter update in `u_in`
  (`u_in.word_select[29]` to `u_in.write_count[373]`), whose counters now also
  feed the guard's lookups, and the worst hold path is the input port
  `s_data[8]` to `u_in.word_data[8]`.
- ECO 1's output setup slack of `m_valid` falls 14.2 ps (base) and 15.1 ps (fast) against the
  3 ps that its target allows, since the drain flag's spare NAND2 loads
  `u_out.m_valid_q`; it keeps 196.1 and 141.6 ps (missed on route-20 as well).
- Cell area 10,499 um², 2.3% over route-18's, against 2%: the repairs add
  about 1,400 cells (71,955 synthesized against 70,580).
- Route-22 was not one `make signoff` at one commit (see above), and no
  `signoff run --release` was made on it.
- The integration notes give release 1.6's figures of both grades in one
  table (route-22); their other sections still quote route-16's.
- The planted faults of the own scripts are listed in the base grade's
  configuration only; the scripts are the same for both grades.

Known weaknesses:

- The `drained` run is an extra bench of the ECO configurations, because the
  command's bench takes twelve runs at most, so the command runs it in its
  coverage and mutant checks but not in its bench check, not on the gate
  netlists and not at a release.
- The three flops of ECO 1 are spare flops with scan enable tied low. They are
  on no scan chain and are not scan-tested.
- The ECO configurations name the spare flops that ECO 1 may change by the
  pattern `spare_*_flop_*`, since the ECO takes the nearest unused spares by
  query on whatever database it is given; the frozen check therefore allows
  any spare flop to change, and the ECO's log names the three it took.
- A driver must take `STOPPED` more than 50 ns after clearing `ENGINE_EN`
  (review E2). That rule rests on reading the RTL; no run provokes the
  one-cycle `STOPPED` that the scheduler's last offer can leave.
- The spare flops' clock pins cost 0.15 mW at TT, because every spare flop
  hangs on a clock tree so that none is an unclocked register.
- Both grades keep the 25 ps sign-off target in their stage margins, so the
  fast grade's repair aims past its +10 ps bar.
- flow/eco1.tcl's slew loop ends at its round limit without failing; on
  route-20 it read a stale 700 ps in each round and chained six spare buffers.
  On route-22 it ended inside its aim after three buffers on both grades.
- The ring guard is checked by one case in `backpressure`, whose word errors
  are a few LSB of the guarded job's samples and show only in the stream's
  later words (doc/verification.rst).
- `runs/signoff.csv` is renewed by both grades' `--record` in the same run,
  which read and write one file; a collision was not seen but is not ruled out.
- Two sign-off runs beside two ECO 1 routers, or three sign-off runs with
  their own scripts, do not fit the machine's 47 GB: route-19 lost the fast
  ECO 1 router, route-20 the fast grade's release run, and route-22 a trim
  router and the fast ECO 1 sign-off to the kernel's memory killer.
- The exact clip levels of the FIR and half-band are not observable at the
  ports (doc/verification.rst).
- The trunk's M7 is three times the minimum width, not double as planned,
  because the deck bars an even multiple of the width on horizontal M7.
- Capture mode has no constraints of its own, so its timing is not checked.
- `duplicates` pairs the buffer-tree step of `flow/fanout_trees.tcl` with the
  tie split of `flow/place.tcl`, its tree walk with the sink walk of
  `flow/scripts/clock_report.tcl` by shape, the tree walk of
  `flow/scripts/scan_stitch.tcl` with that sink walk, and the centre loops of
  `flow/eco1.tcl` and `flow/spares.tcl`.

RTL freeze is declared at commit 0d2e3a6. Its last two changes came from the
whole sign-off run: the ring macros are cleared after `rst_n`, because
gate-level runs of `fill_late` failed, and synthesis keeps state encodings,
because the netlist's registers could not be matched to the RTL. At that
commit synthesis gives 70,590 cells with 8,652 um² of cell area, the macros
cover 19,902 um², and 52% utilization gives a core of 247.54 by 222.48 um and a
die of 251.86 by 226.80 um (57,121 um²), which the locked limits hold as the
goal on `die_area_um2`. A change that spare cells can carry comes as an ECO, a
patch in `eco/` on a copy, so that the released RTL and testbench stay as they
are (ECO 1). The repairs of release 1.6 were too large for that and changed the
RTL itself; the floorplan keeps the frozen outline as long as the first
utilization stays within 0.5% of 52% (52.2% on release 1.6's 8,857 um² of
synthesized cells).

The block is flat, so there is no hierarchy to time flat.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, GNU make and Python 3 with NumPy. The
ASAP7 platform of OpenROAD-flow-scripts provides the cells and the SRAM views.
`build/` holds every generated result and is not committed.

The test command, which CI runs, is

    make ci

It runs the model's own checks, `signoff run --only
lock,design,bench,mutants,coverage`, the same command with `--only
lock,design,bench,coverage` on ECO 1's patched copy (`signoff/asrc_eco1.toml`),
`--only lock,design` on the fast grade's two configurations (design as well
as lock, because a run that judges nothing fails where no lock is found), the
base grade's flow through global placement with its floorplan, scan and
constraint checks, and `signoff run --early` on the placed database. The goals
wait for the whole run, because the outline goal is measured on the layout.
It passed in about 8 minutes on a clean clone with an empty HOME at commit
f73edb1 (6.9 minutes at b060712).

`make signoff` builds both grades side by side from the checkout to GDS, their
hand-off views and ECO 1 with its views, then, again side by side, runs
`signoff run` and the own scripts on each grade's build and then on its ECO 1.
Each grade's output goes to `build/signoff_base.log` and
`build/signoff_fast.log`, and the target fails when any configuration's
verdict is FAIL or ERROR or an own script fails. `make GRADE=fast TARGET`
makes any target below for the fast grade, in `build/fast/`. The stages run on
4 threads and routing, trim, ECO and ECO 1 on 7, so that two pipelines fit the
15 cores; on route-22 the base grade took 55 minutes to its views beside the fast grade.
Only SIGNOFF PASS from the command, with every own script passing, signs the
block off.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/asrc/` |
| `make cts`, `make route`, `make trim`, `make eco`, `make final` | clock tree, routing, delay buffers ahead of early SRAM clock taps, ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | all of the above for both grades, the sign-off command and the own scripts on each grade and on its ECO 1 |
| `make eco1-copy`, `make eco1-synth` | ECO 1's patched copy of the RTL, testbenches and cases in `build/eco1/`, and its synthesis |
| `make eco1`, `make eco1-final`, `make eco1-views` | ECO 1 on the base's final database, its fill, extraction and GDS, and its hand-off views in `build/eco1/handoff/` |
| `make eco1-checks` | the own scripts on ECO 1's database, with the patched testbenches |
| `make checks` | the own scripts: clock insertion and skew, floorplan and scan targets, SLVT share, scan shift and four-state reset simulations, RC correlation, stage margins, tie nets and macro input slews, buffer runs on the worst setup paths, spare cells |
| `make hold-buffers` | hold buffers of each stage by the pins that they serve |
| `make integration-figures` | the layout figures of the integration notes |
| `make rc-analysis` | splits the RC correlation's error into route length and capacitance per um |
| `make check-floorplan` | floorplan and scan targets held on the placed database |
| `make margins` | the grade's stage margins, generated from its build's stage slacks |
| `make image` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/check_model.py` | checks the model against a direct convolution and its rules |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, flow, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, gate-level scan shift and reset benches, and the state macro's model |
| `model/` | bit-exact reference model, prototype design and case generator |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings, technology setup and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `eco/` | ECO 1's RTL patch and test patch |
| `runs/` | run table, run records and the layout pictures |
