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

The picture shows the final layout of release 1.5's fast grade (run route-20):
the SRAM macros (blue) with the ring column on the west edge, the coefficient
pairs along the north edge and the state macros on the east edge, the standard
cells (green), the clock tree (orange), the trunk from the southwest clock pin
(red) and the 66 spare-cell clusters (small blue squares). runs/asrc_route.png
shows the base grade of the same run, which has the same outline, pins, macros
and grid, and runs/asrc_eco1.png the base grade with ECO 1 (route-20).

## Release 1.5: two grades, each with ECO 1

Release 1.5 is the block in two grades built from the same RTL, scripts,
floorplan and power grid: the base grade with the core clock at 1.0 GHz and
the fast grade at 1.1 GHz (909 ps), with the same outline, pins and pin order,
so that either drops into the same place on the chip. Make's `GRADE` sets the
core period (`ASRC_CLK_PERIOD`), which both SDCs read for the clock and for
every bound that follows it; each sign-off configuration sets the same
variable in its modes. Over release 1.4 the flow builds its fanout trees by
timing (the least-slack loads of each wide net lifted onto the net's driver)
and repairs setup from the clock tree on. ECO 1 (`STATUS.DRAINED`) is applied
to each grade's final database by the same `flow/eco1.tcl` and patches.

Its record is run route-20: one `make signoff` in a fresh clone with an empty
build folder at commit 0827f07, which built both grades side by side in
1 hour 49 minutes to their views, ECO 1 on each in 24 minutes from its script
to its views, and signed off each grade in 50 minutes and each ECO 1 after
it. `make signoff` exited non-zero, for two reasons: the RC script fails on
both grades (the listed RC row), and the fast grade's ECO 1 sign-off stopped
`power` and `ir` with an error, because its configuration named the workload
run as the base's bench names it and not as the eco's copy does. Commit
e140b41 names the run; the sign-off of the same ECO 1 build ran again at that
commit. The commits after 0827f07 change only that configuration, `make ci`
and records; `.ci/run` passed on a clean clone at 4fb624e in 11.4 minutes.

| grade | configuration | verdict (route-20) |
|---|---|---|
| base, 1.0 GHz | `signoff/asrc.toml` | SIGNOFF PASS asrc: 28 passed |
| base with ECO 1 | `signoff/asrc_eco1.toml` | SIGNOFF PASS asrc_eco1: 29 passed (frozen: 9 of 9) |
| fast, 1.1 GHz | `signoff/asrc_fast.toml` | SIGNOFF PASS asrc_fast: 29 passed (frozen: ports, pins, pin order and outline equal to the base's) |
| fast with ECO 1 | `signoff/asrc_fast_eco1.toml` | SIGNOFF PASS asrc_fast_eco1: 29 passed (frozen: 9 of 9), at e140b41 on the same build; at 0827f07 ERROR on power and ir (the workload name) |

| target | required | base (route-20) | fast (route-20) | source |
|---|---|---|---|---|
| core clock | 1.0 GHz (base), 1.1 GHz (fast) at SS, 0.63 V, 100 C, 5% OCV | met | met | sign-off |
| setup at SS in `func` | base at least +25 ps, fast at least +10 ps | +66.3 ps | +35.3 ps | sign-off |
| hold at FF beyond 8 ps | base not under +6.6 ps, fast at least 0 | +8.3 ps | +5.9 ps | sign-off |
| post-CTS slack against sign-off | within 25 ps | **47.5 ps, missed** (18.8 against 66.3) | 18.0 ps (17.3 against 35.3) | RC script |
| APB clock, scan shift | 100 MHz | met; all 16 chains shift | met; all 16 chains shift | sign-off, scan script |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 29.9 ps of the mean clock arrival | met, 32.0 ps | sign-off |
| clock insertion, skew | 350 ps, 80 ps at SS | 301.7 ps, 66.7 ps | 302.6 ps, 67.4 ps | clock script |
| clock slew | 60 ps at TT | 52.4 ps | 48.9 ps | sign-off |
| SLVT share | base at most 17.9%, fast at most 32% | 15.61% | 15.92% | SLVT script |
| static IR drop per rail | base at most 2.25%, fast at most 2.5% | 1.92% VDD, 1.86% VSS | 2.08% VDD, 1.99% VSS | sign-off |
| cell area | base within 2% of route-18's 10,261 um²; fast reported | 10,272 um² (+0.10%) | 10,272 um² | sign-off |
| power at TT | reported | 87.38 mW | 92.15 mW | sign-off |
| spare flops | every register within 30 um | 21.9 um | 21.9 um | spare script |
| buffer runs | no run over 6 cells unless the wire needs it | 3 cells at most, pass | 4 cells at most, pass | buffer-run script |
| stage margins | each stage within its margin | pass | pass | margins script |
| RC correlation | 90% of nets over 20 um within 10% | 48.2%, **missed** | 48.8%, **missed** | RC script |
| ECO 1: metal only | no cell added or removed | 0 added, 0 removed, 39 nets routed again | 0 added, 0 removed, 32 nets routed again | sign-off frozen |
| ECO 1: slacks | within 3 ps of the grade's base | registers and macros within 0.4 ps; output setup of `m_valid` **18.7 ps lower** (154.6 ps left) | registers and macros within 1.1 ps; output setup of `m_valid` **15.9 ps lower** (96.2 ps left) | sign-off |
| ECO 1: time | from the final database to GDS and views | 19.5 min to GDS, 24.2 to views, after the patched copy's synthesis (3 min) | 19.2 min to GDS, 23.8 to views | logs |
| DRC, LVS | no class of error beyond a stock block's | met | met | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | 64.000 | bench workload |
| mutants, coverage | 26 of 30, 14 of 20 in control; 90% | passed | passed | sign-off |

The records are in runs/route.rst (route-20, with the table against route-18),
runs/route-20_paths.txt (the worst paths of both grades),
runs/route-20_reports.txt and runs/route-20-fast_reports.txt (report
excerpts), runs/route-20_integration.txt (the integration figures of both
grades) and runs/eco1.rst; the placement study of the fanout trees is in
doc/flow.rst.

Release history: release 1.1, commit 3bbe6d6, run route-11; release 1.2,
commit 46b69d1, run route-15; release 1.3, commit bd8c410, run route-16
(SIGNOFF PASS, setup +36.3 ps, hold +6.6 ps); release 1.4, commit f54d487, run
route-18, with ECO 1 at commit 00d4e92 (SIGNOFF PASS on both, setup +36.3 ps,
hold +8.8 ps, spare cells, post-CTS gap 25.9 ps and buffer runs open); route-19
was release 1.5's first run (stages at 014a83d: SIGNOFF PASS on both grades,
base setup +24.0 ps, 1.0 ps short).

## Status

Closed: the specification and interface with `STATUS.DRAINED` and both grades,
integration notes and flow document for both grades, the review table; the
bit-exact model; the full RTL at size, unchanged for the fast grade; the
testbench with twelve runs and ECO 1's test patch; both SDCs with the core
period from one variable; every flow stage from synthesis to the hand-off
views for both grades; fanout trees by timing (the buffer-run row is gone);
the setup repair at the tree stage; ECO 1's script on both grades; the four
sign-off configurations, each with its locked limits, checked for the lock in
CI. On route-20 every check of `signoff run` passed on `asrc` and
`asrc_fast`; the own scripts for clock insertion and skew, floorplan and scan
targets, SLVT share, scan shift, both four-state reset runs, stage margins,
tie and macro input slews, buffer runs and spare cells passed on both grades.

Open, in `signoff/pending` with its figure:

- RC correlation: 48.2% (base) and 48.8% (fast) of the nets over 20 um within
  10% of extraction against 90%. The global route's lengths and layers alone
  put 93.7% within 10% (route-16); the spread lies in the extracted
  capacitance per um, which follows each wire's coupling and which no
  per-layer value carries (runs/rc_correlation.rst). Three different attempts
  missed it. Its post-CTS part is met on the fast grade (18.0 ps) and missed
  on the base (47.5 ps).

Open, not in `signoff/pending` (no sign-off check under them):

- The base grade's post-CTS slack lies 47.5 ps from sign-off's (route-20),
  against 25 ps. Two attempts: route-19, with the ECO repairing to 25 ps, met
  it (5.2 ps) and left setup 1.0 ps short of +25 ps; route-20, with the ECO at
  30 ps, met setup (+66.3 ps) and the ECO's repair lifted the worst group,
  the scheduler's order update, by 40 ps past what the tree predicted
  (18.8 ps). The third attempt is the tree stage's target: its margin raised
  by what its own hold repair costs (7 ps on route-20), so that the ECO finds
  that group repaired. It has not been built.
- `make signoff` fails on route-20 for the RC row and, at 0827f07, for the
  fast ECO 1 configuration's workload name (fixed at e140b41, not rebuilt in
  one `make signoff` since).
- `signoff run --release` on route-20's build: `asrc` gave SIGNOFF FAIL
  (29 passed; failed: faults), because the RC script's planted fault cannot be
  judged while that script fails on the clean design, as on route-11 and
  route-13; every other check passed and the record matched runs/signoff.csv.
  `asrc_fast` gave SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt,
  levels, faults), since its configuration plants no fault, and so did
  `asrc_eco1` and `asrc_fast_eco1` (at e140b41): SIGNOFF PASS, 30 passed each.
- flow/eco1.tcl's slew loop read 700.0 ps at `spare_26_flop_1/D` in each of
  its six rounds on the base grade, while a fresh session on the ECO's
  database reads 24.8 ps there; the loop put six spare buffers in a chain on
  `eco1_status_level` where the fast grade took two, and it ends at its round
  limit without failing. Sign-off judged the result (see the ECO 1 row); the
  stale reading is not explained yet.
- ECO 1's slacks against the grade's base: every register and macro slack
  lies within 0.4 ps (base) and 1.1 ps (fast), but the output setup slack of
  `m_valid` fell 18.7 ps (base) and 15.9 ps (fast) at SS, since the drain
  flag's spare NAND2 loads `u_out.m_valid_q` about 12 um away. It keeps
  154.6 and 96.2 ps; the 3 ps target is missed on that item (first attempt).
- The integration notes give release 1.5's figures of both grades in one
  table (route-20); their other sections still quote route-16's.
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
- Both grades' worst paths, the scheduler's order update, capture on an early
  branch of the tree: `u_sched.order` is clocked 79 ps before
  `u_sched.decide_stream` at SS.
- `runs/signoff.csv` is renewed by both grades' `--record` in the same run,
  which read and write one file; a collision was not seen but is not ruled out.
- Two sign-off runs beside two ECO 1 routers, or four sign-off runs, do not fit
  the machine's 47 GB: route-19 lost the fast ECO 1 router, and route-20 the
  fast grade's release run, to the kernel's memory killer.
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
goal on `die_area_um2`. Later RTL changes come as ECOs, each a patch in `eco/`
on a copy, so that the released RTL and testbench stay as they are.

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
It took 11.4 minutes on a clean clone with an empty HOME at commit 4fb624e
(16.4 minutes at 59fe8a1, beside route-20's routers).

`make signoff` builds both grades side by side from the checkout to GDS, their
hand-off views and ECO 1 with its views, then, again side by side, runs
`signoff run` and the own scripts on each grade's build and then on its ECO 1.
Each grade's output goes to `build/signoff_base.log` and
`build/signoff_fast.log`, and the target fails when any configuration's
verdict is FAIL or ERROR or an own script fails. `make GRADE=fast TARGET`
makes any target below for the fast grade, in `build/fast/`. The stages run on
4 threads and routing, trim, ECO and ECO 1 on 7, so that two pipelines fit the
15 cores; on route-20 the two pipelines took 1 hour 49 minutes to their views.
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
