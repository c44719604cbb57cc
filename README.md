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

The picture shows the final layout of release 1.5's fast grade (run route-19):
the SRAM macros (blue) with the ring column on the west edge, the coefficient
pairs along the north edge and the state macros on the east edge, the standard
cells (green), the clock tree (orange), the trunk from the southwest clock pin
(red) and the 66 spare-cell clusters (small blue squares). runs/asrc_route.png
shows the base grade of the same run, which has the same outline, pins, macros
and grid. runs/asrc_eco1.png shows ECO 1 on release 1.4.

## Release 1.5: two grades, each with ECO 1

Release 1.5 is the block in two grades built from the same RTL, scripts,
floorplan and power grid: the base grade with the core clock at 1.0 GHz and
the fast grade at 1.1 GHz (909 ps), with the same outline, pins and pin order,
so that either drops into the same place on the chip. Make's `GRADE` sets the
core period (`ASRC_CLK_PERIOD`), which both SDCs read for the clock and for
every bound that follows it; each sign-off configuration sets the same
variable in its modes. Over release 1.4 the flow builds its fanout trees by
timing (the least-slack loads of each wide net lifted onto the net's driver)
and repairs setup from the clock tree on toward the slack that sign-off keeps,
so that the slack after the tree predicts sign-off's. ECO 1 (`STATUS.DRAINED`)
is applied to each grade's final database by the same `flow/eco1.tcl` and
patches.

Its record is run route-19: one `make signoff` in a fresh clone with an empty
build folder. Every stage was built at commit 014a83d; the sign-off targets
ran at commit 1ae42d4, which changed only the configurations (each grade's
power workload at its own period) and documents, so make found every stage up
to date. Both grades were built side by side in 1 hour 59 minutes from the
empty folder to their views; `signoff run` took 79 minutes on each, beside the
ECO 1 builds. The commit that holds this README regenerates the stage margins
from route-19 and changes `make signoff`'s order, so it is not the commit that
built route-19 (see Status).

| grade | configuration | verdict (route-19) |
|---|---|---|
| base, 1.0 GHz | `signoff/asrc.toml` | SIGNOFF PASS asrc: 28 passed |
| base with ECO 1 | `signoff/asrc_eco1.toml` | not finished when this commit was written |
| fast, 1.1 GHz | `signoff/asrc_fast.toml` | SIGNOFF PASS asrc_fast: 29 passed (frozen: ports, pins, pin order and outline equal to the base's) |
| fast with ECO 1 | `signoff/asrc_fast_eco1.toml` | not finished when this commit was written |

| target | required | base (route-19) | fast (route-19) | source |
|---|---|---|---|---|
| core clock | 1.0 GHz (base), 1.1 GHz (fast) at SS, 0.63 V, 100 C, 5% OCV | met | met | sign-off |
| setup at SS in `func` | base at least +25 ps, fast at least +10 ps | +24.0 ps, **missed by 1.0 ps** | +20.1 ps | sign-off |
| hold at FF beyond 8 ps | base not under +6.6 ps, fast at least 0 | +8.3 ps | +8.8 ps | sign-off |
| post-CTS slack against sign-off | within 25 ps | 5.2 ps (18.8 against 24.0) | 2.8 ps (17.3 against 20.1) | RC script |
| APB clock, scan shift | 100 MHz | met; all 16 chains shift | met; all 16 chains shift | sign-off, scan script |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 29.9 ps of the mean clock arrival | met, 30.3 ps | sign-off |
| clock insertion, skew | 350 ps, 80 ps at SS | 301.7 ps, 66.7 ps | 302.0 ps, 67.3 ps | clock script |
| clock slew | 60 ps at TT | 52.4 ps | 48.8 ps | sign-off |
| SLVT share | base at most 17.9%, fast at most 32% | 15.61% | 15.88% | SLVT script |
| static IR drop per rail | base at most 2.25%, fast at most 2.5% | 1.92% VDD, 1.86% VSS | 2.08% VDD, 1.99% VSS | sign-off |
| cell area | base within 2% of route-18's 10,261 um²; fast reported | 10,272 um² (+0.11%) | 10,273 um² | sign-off |
| power at TT | reported | 87.38 mW | 92.14 mW | sign-off |
| spare flops | every register within 30 um | 21.9 um | 21.9 um | spare script |
| buffer runs | no run over 6 cells unless the wire needs it | 3 cells at most, pass | 3 cells at most, pass | buffer-run script |
| stage margins | each stage within its margin | **FAIL**: routing lost 3.6 and 2.9 ps, ECO 1.0 ps | **FAIL**: routing lost 6.9 and 5.4 ps, ECO 3.6 ps | margins script |
| RC correlation | 90% of nets over 20 um within 10% | 48.2%, **missed** | 48.3%, **missed** | RC script |
| ECO 1: metal only | no cell added or removed | not finished | not finished | sign-off frozen |
| ECO 1: slacks | within 3 ps of the grade's base | not finished | not finished | sign-off |
| ECO 1: time | from the final database to GDS and views | not finished | not finished | logs |
| DRC, LVS | no class of error beyond a stock block's | met | met | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | 64.000 | bench workload |
| mutants, coverage | 26 of 30, 14 of 20 in control; 90% | passed | passed | sign-off |

The records are in runs/route.rst (route-19, with the table against route-18),
runs/route-19_paths.txt (the worst paths of both grades),
runs/route-19_reports.txt (report excerpts) and runs/eco1.rst; the placement
study of the fanout trees is in doc/flow.rst.

Release history: release 1.1, commit 3bbe6d6, run route-11; release 1.2,
commit 46b69d1, run route-15; release 1.3, commit bd8c410, run route-16
(SIGNOFF PASS, setup +36.3 ps, hold +6.6 ps); release 1.4, commit f54d487, run
route-18, with ECO 1 at commit 00d4e92 (SIGNOFF PASS on both, setup +36.3 ps,
hold +8.8 ps, spare cells, post-CTS gap 25.9 ps and buffer runs open).

## Status

Closed: the specification and interface with `STATUS.DRAINED` and both grades,
integration notes and flow document for both grades, the review table; the
bit-exact model; the full RTL at size, unchanged for the fast grade; the
testbench with twelve runs and ECO 1's test patch; both SDCs with the core
period from one variable; every flow stage from synthesis to the hand-off
views for both grades; fanout trees by timing; the setup repair at the tree
stage; ECO 1's script on both grades; the four sign-off configurations, each
with its locked limits, checked for the lock in CI. On route-19 every check of
`signoff run` passed on `asrc` and `asrc_fast`; the own scripts for clock
insertion and skew, floorplan and scan targets, SLVT share, scan shift, both
four-state reset runs, tie and macro input slews, buffer runs and spare cells
passed on both grades.

Open, in `signoff/pending` with its figure:

- RC correlation: 48.2% (base) and 48.3% (fast) of the nets over 20 um within
  10% of extraction against 90%. The global route's lengths and layers alone
  put 93.7% within 10% (route-16); the spread lies in the extracted
  capacitance per um, which follows each wire's coupling and which no
  per-layer value carries (runs/rc_correlation.rst). Three different attempts
  missed it. Its post-CTS part is now met (5.2 and 2.8 ps against 25).

Open, not in `signoff/pending` (no sign-off check under them):

- Base setup +24.0 ps against the +25 ps kept from release 1.4, and the stage
  margins script failing on both grades (route-19). The margins in use were
  generated from route-18, whose ECO gained 6.3 ps over its repair, so the
  ECO's margin fell to 25 ps; with the repair now at the tree, the routing
  stages lost 3 to 7 ps and the ECO 1.0 ps (base) and 3.6 ps (fast). The
  margins generated again from route-19 (commit bcd66e9: base 30/30/30 ps,
  fast 35/35/30 ps for global route, detailed route and ECO) have not been
  built. This is the first attempt at the new margin rule.
- Release 1.5 is not yet one `make signoff` at one commit: route-19's stages
  ran at 014a83d and its sign-offs at 1ae42d4 (configurations and documents
  only), and the present commit holds the new margins and a new order in
  `make signoff`.
- `signoff run --release` was not run on any of the four configurations in
  this release (time), so release 1.5 has no release verdict, and
  runs/signoff.csv holds route-19's `--record` figures of the two grades (the ECO configurations not yet).
- The planted faults of the own scripts are listed in the base grade's
  configuration only; the scripts are the same for both grades.
- The integration notes' figures (clock arrivals, abstract, power) are still
  route-16's; `make integration-figures` was not run on either grade of
  release 1.5.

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
- The fast grade's worst path at SS is the `m_ready` input through two hold
  buffers (HB4xp67, about 104 ps each) to `u_out.queued[1]`: its hold repair
  costs setup on a port path.
- `runs/signoff.csv` is renewed by both grades' `--record` in the same run,
  which read and write one file; a collision was not seen but is not ruled out.
- The exact clip levels of the FIR and half-band are not observable at the
  ports, and a coefficient set with every tap of two summed phases at −32,768
  would overflow the 28-bit FIR accumulators; no run loads one
  (doc/verification.rst).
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
It took 16.4 minutes on a clean clone with an empty HOME, beside the release
run's routers.

`make signoff` builds both grades side by side from the checkout to GDS, their
hand-off views and ECO 1 with its views, then, again side by side, runs
`signoff run` and the own scripts on each grade's build and then on its ECO 1.
Each grade's output goes to `build/signoff_base.log` and
`build/signoff_fast.log`, and the target fails when any configuration's
verdict is FAIL or ERROR or an own script fails. `make GRADE=fast TARGET`
makes any target below for the fast grade, in `build/fast/`. The stages run on
4 threads and routing, trim, ECO and ECO 1 on 7, so that two pipelines fit the
15 cores; on route-19 the two pipelines took 1 hour 59 minutes to their views.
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
