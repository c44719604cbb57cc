# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![routed layout](runs/asrc_eco1.png)

The picture shows the final layout of ECO 1 on run route-18: the SRAM macros
(blue) with the ring column on the west edge, the coefficient pairs along the
north edge and the state macros on the east edge, the standard cells (green),
the clock tree (orange), the trunk from the southwest clock pin (red), the 66
spare-cell clusters (small blue squares) and the 12 spares that ECO 1 uses
(magenta). runs/asrc_route.png shows release 1.4's base with every spare
unused.

## Release 1.4 and ECO 1

Release 1.4 is the base layout, built from commit f54d487 by run route-18.
It is release 1.3's design with spare cells: 66 clusters of 13 LVT cells
(858 cells and 264 tie cells, 110.7 um², 1.13% of the instances), placed
after the logic's density so that every register lies within 30 um of a spare
flop (21.9 um at worst). ECO 1 is the delivered block: `STATUS.DRAINED` as a
metal-only change on release 1.4's final database, made by
`flow/eco1.tcl` from the patches in `eco/` and signed off with
`signoff/asrc_eco1.toml`. The RTL and the testbench stay as released.

Route-18 is one `make signoff` at commit f54d487 whose synthesis,
floorplan, power grid and scan databases were copied from run route-17's
build folder, because their inputs are the same in content; every stage from
placement on ran in it: placement 5.2 min, clock tree 9.1 min, route
36.4 min, clock trim 24.9 min, ECO 24.3 min, final stage and views 8.5 min,
`signoff run` 47.4 min, own scripts 17.4 min (`flow/scripts/stage_times.py`,
with other runs sharing the machine). `signoff run` gave `SIGNOFF PASS asrc:
28 passed`. ECO 1 ran at commit 00d4e92 on a copy of route-18's build
folder, in which make found every base stage up to date: the copy and synthesis of the patched RTL took 3.1 min, and the ECO from release 1.4's final database to GDS and views 22.7 min (ECO stage 14.1 min on 8 threads, final stage and views 8.6 min on 4), with the base's release run sharing the machine. The
release was not built by one `make signoff` from an empty folder at one
commit: route-17, the first such run, failed on the spare flops' clock slew,
and there was no time for a second full run with the ECO.

ECO 1 gave `SIGNOFF PASS asrc_eco1: 29 passed` on its own configuration,
which includes the locked limits: the frozen check held ports, pins, pin
order, outline, placement, base layers, clock tree and logic to release 1.4's
final database, with four listed exceptions (the three spare flops that it
uses and `apb_prdata[3]_reg`, whose next state takes the new bit), and found
no cell added, removed, resized or moved and 32 nets rerouted. Equivalence
proved the ECO's netlist against the synthesized patched RTL. Every slack in
both modes at every corner is within 0.2 ps of the base's. ECO 1 used 13
spares. Its three new flops are spare flops with scan enable tied low, on no
chain, so they are not scan-tested. The records are in runs/route.rst (route-17
and route-18) and runs/eco1.rst, with report excerpts in runs/route-18_reports.txt
and runs/eco1_reports.txt.

Release history: release 1.1, commit 3bbe6d6, run route-11; release 1.2,
commit 46b69d1, run route-15; release 1.3, commit bd8c410, run route-16
(SIGNOFF PASS, setup +36.3 ps, hold +6.6 ps, RC correlation open).

| target | required | release 1.4 base (route-18) | ECO 1 | source |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | met, +36.3 ps in `func`, +101.7 ps in `shift` | met, +36.3 ps in `func`, +101.7 ps in `shift` | sign-off |
| APB clock | 100 MHz, asynchronous | met | met | sign-off |
| scan shift | 100 MHz | met; all 16 chains shift in simulation | met; all 16 chains shift, the 3 new flops on none | sign-off, scan script |
| hold | 8 ps at FF, not under route-16's +6.6 ps beyond it | met, +8.8 ps beyond it | met, +8.7 ps beyond it | sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 34.1 ps of the mean clock arrival (50 ps) | met, 34.2 ps | sign-off |
| clock insertion, skew | 350 ps, 80 ps at SS | 320.1 ps, 68.0 ps | 320.3 ps, 68.2 ps | clock script |
| clock slew | 60 ps at TT | 51.6 ps | 51.6 ps | sign-off |
| SLVT share | at most 17.9% (32% locked) | 15.63% | 15.63% | SLVT script |
| static IR drop | at most 2.25% (2.5% locked) | 1.98% on VDD, 1.86% on VSS | 1.98% on VDD, 1.86% on VSS | sign-off |
| cell area | within 2% of 10,136 um² plus the spares' 110.7 um² | 10,261 um² (+0.14%) | 10,261 um² (no cell added) | sign-off |
| spare cells (own) | about 1%, every register within 30 um of a spare flop | 858 (1.13%), 21.9 um | 13 of 858 used (3 flops, 2 NAND2, 3 NOR2, an AO21, 2 inverters, 2 buffers) | spare script |
| metal-only ECO | no cell added or removed, base layers kept | | met: 0 added, 0 removed, 0 resized, 0 moved, 32 nets rerouted | sign-off frozen |
| ECO time | under 60 min from the final database to GDS and views, 8 threads | | 22.7 min (route-18, commit 00d4e92) | run log |
| DRC, LVS | no class of error beyond a stock block's | met | met | sign-off |
| power | none stated | 87.4 mW at TT (spares 0.15 mW) | 87.4 mW at TT | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | 64.000 | bench workload |
| mutants, coverage | 26 of 30, 14 of 20 in control; 90% | 30 of 30, 18 of 20; 100% | 30 of 30, 18 of 20; 100% | sign-off |
| RC correlation | 90% of nets over 20 um within 10% of extraction | 49.0% of 7,080 nets, **missed** | not rerun | RC script |
| post-CTS slack against sign-off | within 25 ps | 25.9 ps, **missed** | not rerun | RC script |
| buffer runs (own) | no run over 6 cells unless the wire needs it | 7 paths of 7 cells (one tree join), **missed** | not rerun | buffer-run script |

## Status

Closed: the specification and interface with `STATUS.DRAINED`, integration
notes, flow document and review table (E1 to E8 from the review of ECO 1); the
bit-exact model with DRAINED as a switch; the full RTL at size; the testbench
with twelve runs, and ECO 1's test patch with the `drained` run; mutants and
coverage in CI, and the ECO's bench and coverage in CI on its patched copy;
both SDCs; every flow stage from synthesis to the hand-off views, with the
spare-cell stage in placement; the ECO script, its make targets and its own
sign-off configuration. On route-18 every check of `signoff run` passed in
both modes at every corner for the base. ECO 1, on the same base at commit 00d4e92, gave SIGNOFF PASS on its own
configuration, and every own script on its database passed: clock insertion
and skew, scan shift, both four-state reset runs (the patched RTL's netlist
and the ECO's final netlist, with the patched reset bench), the SLVT share,
the tie and macro input slews, the spare cells and the floorplan script. On
route-18's base the own scripts for clock insertion and skew, scan shift,
the reset runs, the SLVT share, the stage margins, the slews and the spare
cells pass, and the floorplan script passes at the present commit (its run's
commit counted the spare flops as unchained).

Open, in `signoff/pending` with its figure:

- RC correlation, 49.0% of 7,080 nets against 90%, and the post-CTS gap,
  25.9 ps against 25 ps (route-18). The global route's lengths and layers
  alone put 93.7% of the nets within 10% (route-16); the spread lies in the
  extracted capacitance per um, which follows each wire's coupling to its
  neighbours and which no per-layer value carries (runs/rc_correlation.rst).
  Three different attempts missed it.

Open, not in `signoff/pending` (no sign-off check under it):

- Buffer runs: 7 of the 1,000 worst setup paths (42.6 to 125.4 ps of slack)
  hold 7 buffers and inverters in series, two buffer trees joined by a logic
  inverter on the scheduler's read counts, against at most 6 (route-18).
- Release 1.4 and ECO 1 were not built by one `make signoff` from an empty
  folder at one commit. Route-18 reused route-17's synthesis to scan
  databases, and ECO 1 ran on a copy of route-18's build folder at a later
  commit, in which make found every base stage up to date.
- `signoff run --release` on route-18's base gave SIGNOFF FAIL: 29 passed,
the record matched, and the faults check caught 5 of 7 planted faults. The
margins fault's build stopped on a dont_touch spare. With the fault script
leaving dont_touch cells alone (commit c8320d6), a second release run on the
same build gave SIGNOFF FAIL with 29 passed and 6 of 7 faults caught; the RC
correlation's fault cannot be judged while the clean design misses it. No release run was made on ECO 1's configuration,
whose `[[extra_bench]]` the release would not count.

Known weaknesses:

- The `drained` run is an extra bench of the ECO's configuration, because the
  command's bench takes twelve runs at most, so the command runs it in its
  coverage and mutant checks but not in its bench check, not on the gate
  netlists and not at a release.
- The three flops of ECO 1 are spare flops with scan enable tied low. They are
  on no scan chain and are not scan-tested.
- A driver must take `STOPPED` more than 50 ns after clearing `ENGINE_EN`
  (review E2). That rule rests on reading the RTL; no run provokes the
  one-cycle `STOPPED` that the scheduler's last offer can leave.
- The spare flops' clock pins cost 0.15 mW at TT, because every spare flop
  hangs on a clock tree so that none is an unclocked register.
- The buffer trees are not driven by timing: each level costs about 50 ps.
- Stage margins derived again from route-16 give 25 ps for the ECO, where
  the file in use, derived from route-15, gives 30 ps.
- The exact clip levels of the FIR and half-band are not observable at the
  ports, and a coefficient set with every tap of two summed phases at −32,768
  would overflow the 28-bit FIR accumulators; no run loads one
  (doc/verification.rst).
- The trunk's M7 is three times the minimum width, not double as planned,
  because the deck bars an even multiple of the width on horizontal M7.
- Capture mode has no constraints of its own, so its timing is not checked.
- `duplicates` pairs the buffer-tree step of `flow/place.tcl` with its tie
  split, the tree walk of `flow/scripts/scan_stitch.tcl` with the sink walk
  of `flow/scripts/clock_report.tcl` by shape, and the centre loops of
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
the flow through global placement with its floorplan, scan and constraint
checks, and `signoff run --early` on the placed database. The goals wait for
the whole run, because the outline goal is measured on the layout.

`make signoff` rebuilds release 1.4 from the checkout to GDS and its hand-off
views, runs `signoff run` and the project's own scripts on it, then applies
ECO 1 to its final database and does the same with the ECO's configuration
(`make signoff-base` and `make signoff-eco1` do one each). It fails when either
command's verdict is FAIL or ERROR or an own script fails. The base took
2 hours 41 minutes from placement on route-18 (routing, trim and ECO on 8
threads, the rest on 4). Only SIGNOFF PASS from the command, with every own
script passing, signs the block off.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/asrc/` |
| `make cts`, `make route`, `make trim`, `make eco`, `make final` | clock tree, routing, delay buffers ahead of early SRAM clock taps, ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | all of the above, the sign-off command and the own scripts, for the base and for ECO 1 |
| `make eco1-copy`, `make eco1-synth` | ECO 1's patched copy of the RTL, testbenches and cases in `build/eco1/`, and its synthesis |
| `make eco1`, `make eco1-final`, `make eco1-views` | ECO 1 on the base's final database, its fill, extraction and GDS, and its hand-off views in `build/eco1/handoff/` |
| `make eco1-checks` | the own scripts on ECO 1's database, with the patched testbenches |
| `make checks` | the own scripts: clock insertion and skew, floorplan and scan targets, SLVT share, scan shift and four-state reset simulations, RC correlation, stage margins, tie nets and macro input slews, buffer runs on the worst setup paths, spare cells |
| `make hold-buffers` | hold buffers of each stage by the pins that they serve |
| `make integration-figures` | the layout figures of the integration notes |
| `make rc-analysis` | splits the RC correlation's error into route length and capacitance per um |
| `make check-floorplan` | floorplan and scan targets held on the placed database |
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
