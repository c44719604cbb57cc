# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![routed layout](runs/asrc_route.png)

The picture shows the final layout of run route-16: the SRAM macros (blue) with
the ring column on the west edge, the coefficient pairs along the north edge
and the state macros on the east edge, the standard cells (green), the clock
tree (orange) and the trunk from the southwest clock pin (red).

## Release 1.3

Release 1.3 is built from commit bd8c410. The commits after it change only
documents, records, `runs/signoff.csv`, the picture, `signoff/pending` and the
floorplan script (`flow/scripts/check_floorplan.tcl`), which no stage reads.
Its figures come from run route-16, one `make signoff` from an empty build
folder at that commit, which took 2 hours 36 minutes: synthesis 2.5 min,
floorplan to scan 1.9 min, placement 2.6 min, clock tree 6.8 min, route
37.3 min, clock trim 23.7 min, ECO 22.9 min, final stage and views 7.4 min,
`signoff run` 37.3 min, own scripts 14.2 min (`flow/scripts/stage_times.py`
on the run's time-stamped make output; a trial route shared the machine until
the detailed route). `signoff run` gave `SIGNOFF PASS asrc: 28 passed`. Three
own scripts failed in the run: the RC correlation, the buffer runs (one path
of 7 cells) and the floorplan script, whose strap rule did not yet allow the
new VDD column; with that rule (commit bf0ec45) it passes on route-16's final
database. The block is **not signed off**. `signoff run --release` on the
same build gave SIGNOFF FAIL in 41 minutes: 29 checks passed, the record
matched, and the faults check caught 5 of 7 planted faults, while the RC
correlation's fault and the floorplan fault could not be judged because their
scripts failed on the clean design. The records are in runs/route.rst, the
worst paths in runs/route-16_paths.txt, the report excerpts in
runs/route-16_reports.txt and the integration figures in
runs/route-16_integration.txt.

Release history: release 1.1, commit 3bbe6d6, run route-11 (SIGNOFF PASS, RC
correlation open, 2,316 ECO hold buffers); release 1.2, commit 46b69d1, run
route-15 (SIGNOFF PASS, RC correlation open, setup +7.0 ps, 238 ECO hold
buffers).

Release 1.3 changes the flow only; the RTL and the testbench are frozen.
Placement builds a buffer tree on every data net over 24 loads, so that
`repair_design` no longer leaves chains of up to 17 buffers. Global route
holds M2 to 0.3 of its tracks and repairs slew and capacitance 30% inside
their limits. The ECO repairs setup to 30 ps, the 25 ps that the block keeps
at sign-off and the ECO's own loss. The power grid has one more M7 VDD strap
west of the state macros, where route-15's worst drop sat.

| target | required | measured (route-16) | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | met, +36.3 ps in `func`, +97.3 ps in `shift` | sign-off |
| APB clock | 100 MHz, asynchronous | met | sign-off |
| scan shift | 100 MHz | met; all 16 chains shift in simulation, longest 639 flops (3.8% over the mean) | sign-off, scan script |
| hold | 8 ps at FF | met, +6.6 ps beyond it | sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 21.1 ps of the mean clock arrival (50 ps) | sign-off |
| clock insertion | 350 ps at SS | 303.5 ps | clock script |
| clock skew | 80 ps at SS | 65.6 ps | clock script |
| clock slew | 60 ps at TT | 47.6 ps | sign-off |
| SLVT share | at most 32% of instances | 15.88% | SLVT script |
| outline | rectangle 1:1 to 1.3:1, 52% at the first floorplan, die at most 57,125 um² | 251.86 × 226.80 um die (57,121 um²), core 1.11:1 at 51.8% | floorplan script, sign-off |
| layers | M1 to M7 signal, M8 and M9 power | held; no router marker | sign-off routing |
| static IR drop | 2.5% per rail | 1.89% on VDD, 1.86% on VSS | sign-off |
| DRC, LVS | no class of error beyond a stock block's | met | sign-off |
| power | none stated | 86.7 mW at TT on the workload, 64.7 mW of it in the macros (estimate) | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | bench workload |
| size | 100,000 cells planned ceiling | 70,580 cells after synthesis, 74,692 placed | sign-off |
| mutants | 26 of 30 over all, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines and of branches | sign-off |
| RC correlation | 90% of nets over 20 um within 10% of extraction | 48.9% of 7,053 nets, **missed** | RC script |
| post-CTS slack against sign-off | within 25 ps | 24.0 ps | RC script |
| stage margins | checked against the final run | pass | margins script |
| tie nets and macro inputs (own) | tie nets of at most 12 pins under 320 ps; macro inputs within 227 ps | pass; worst macro input 204.7 ps in the ECO's view | slew script |
| buffer runs (own) | no run over 6 buffers and inverters on the 1,000 worst setup paths unless the wire needs it | one path of 7 cells over 182.9 um, **missed** | buffer-run script |

Against route-15, release 1.3 has setup +36.3 ps instead of +7.0 ps, and the
detailed route now gains 4.0 ps on the global route (+24.4 to +28.4 ps)
instead of losing 78 ps. The ECO put in 178 hold buffers (53 on scan-in pins,
101 functional, 24 on port paths, none on macro inputs) instead of 238, and
538 from all stages. Placed cells rose from 70,656 to 74,692 (the trees'
buffers), cell area from 10,090 to 10,136 um², and power from 86.61 to
86.69 mW. The static drop on VDD fell from 2.37% to 1.89%. Hold fell from
+7.7 to +6.6 ps, at a state macro's data input. The full before-and-after
table is in runs/route.rst (route-16).

## Status

Closed: the specification, interface, integration notes, flow document and
review table; the bit-exact model; the full RTL at size; the testbench with
twelve runs; mutants and coverage in CI; both SDCs; the technology setup,
synthesis, floorplan, power grid, scan, placement with its buffer trees, clock
tree with its TT slew step, routing, clock trim, ECO and final stages; the
hand-off views with one stand-alone SDC for each mode and corner. On
route-16, built from an empty folder, every check of `signoff run` passed in
both modes at every corner, with setup +36.3 ps at SS. The own scripts for
clock insertion and skew, scan shift, the four-state reset runs, the SLVT
share, the stage margins and the tie nets and macro input slews pass, and the
floorplan script passes with its present rule. The detailed route no longer
loses setup against the global route.

Open, in `signoff/pending` with its figure:

- RC correlation, 48.9% of 7,053 nets against 90% (route-16). The global
  route's lengths and layers alone put 93.7% of the nets within 10%; the
  spread lies in the extracted capacitance per um, which follows each wire's
  coupling to its neighbours and which no per-layer value carries
  (runs/rc_correlation.rst). Three different attempts missed it.

Open, not in `signoff/pending` (no sign-off check under it):

- Buffer runs: one of the 1,000 worst setup paths (128.3 ps of slack) holds 7
  buffers and inverters in series over 182.9 um, two buffer trees joined by a
  logic inverter, against at most 6 (route-16).
- Hold at FF is +6.6 ps beyond 8 ps, 1.1 ps under release 1.2's +7.7 ps, at a
  state macro's data input that the ECO's view read at its 10 ps margin.
  Route-16's figures are from the run; no ECO with a wider margin on macro
  inputs has been made.
- The release run could not judge the floorplan fault, because the floorplan
  script failed on route-16's clean design before its rule allowed the new
  VDD column.

Known weaknesses:

- The buffer trees are not driven by timing: each level costs about 50 ps,
  and a critical load waits as long as any other. Route-16's worst path runs
  through two levels of four trees.
- The post-CTS gap is 24.0 ps of its 25 ps, because the tree stage repairs to
  10 ps and the ECO to 30 ps.
- Stage margins derived again from route-16 give 25 ps for the ECO, where
  the file in use, derived from route-15, gives 30 ps.
- The ECO's macro input step (a hold cell moved beside the macro input that
  it drives, or a slow driver upsized) has not acted on a real case.
- The tree stage's TT estimate reads 62.5 ps at a state macro's clock pin,
  above the 57 ps it aims for, while sign-off reads 47.6 ps at worst; the
  estimate is pessimistic there and the check is sign-off's.
- The exact clip levels of the FIR and half-band are not observable at the
  ports, and a coefficient set with every tap of two summed phases at −32,768
  would overflow the 28-bit FIR accumulators; no run loads one
  (doc/verification.rst).
- The trunk's M7 is three times the minimum width, not double as planned,
  because the deck bars an even multiple of the width on horizontal M7.
- Capture mode has no constraints of its own, so its timing is not checked.
- `duplicates` pairs the buffer-tree step of `flow/place.tcl` with its tie
  split (both cut pins into groups and hang them on a new cell), and still
  pairs the tree walk of `flow/scripts/scan_stitch.tcl` with the sink walk of
  `flow/scripts/clock_report.tcl` by shape.

RTL freeze is declared at commit 0d2e3a6. Its last two changes came from the
whole sign-off run: the ring macros are cleared after `rst_n`, because
gate-level runs of `fill_late` failed, and synthesis keeps state encodings,
because the netlist's registers could not be matched to the RTL. At that
commit synthesis gives 70,590 cells with 8,652 um² of cell area, the macros
cover 19,902 um², and 52% utilization gives a core of 247.54 by 222.48 um and a
die of 251.86 by 226.80 um (57,121 um²), which the locked limits hold as the
goal on `die_area_um2` (met on route-16). Later RTL changes need a reason from
a report, a review or a failing test.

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
lock,design,bench,mutants,coverage`, the flow through global placement with
its floorplan, scan and constraint checks, and `signoff run --early` on the
placed database. The goals wait for the whole run, because the outline goal is
measured on the layout.

`make signoff` rebuilds the block from the checkout to GDS, writes the hand-off
views, runs `signoff run` in both modes at every corner and then the project's
own scripts, which stand in for what the command does not measure, and fails
when the command's verdict is FAIL or ERROR or an own script fails. It took
2 hours 36 minutes for run route-16 (routing, trim and ECO on 8 threads, the
rest on 4). Only SIGNOFF PASS
from that command, with every own script passing, signs the block off.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/asrc/` |
| `make cts`, `make route`, `make trim`, `make eco`, `make final` | clock tree, routing, delay buffers ahead of early SRAM clock taps, ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | all of the above, the sign-off command and the own scripts |
| `make checks` | the own scripts: clock insertion and skew, floorplan and scan targets, SLVT share, scan shift and four-state reset simulations, RC correlation, stage margins, tie nets and macro input slews, buffer runs on the worst setup paths |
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
| `runs/` | run table, run records and the layout picture |
