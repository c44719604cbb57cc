# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![routed layout](runs/asrc_route.png)

The picture shows the final layout of run route-15: the SRAM macros (blue) with
the ring column on the west edge, the coefficient pairs along the north edge
and the state macros on the east edge, the standard cells (green), the clock
tree (orange) and the trunk from the southwest clock pin (red).

## Release 1.2

Release 1.2 is built from commit 46b69d1, and the commits after it change only
documents, records, `runs/signoff.csv`, the picture, the figure in
`signoff/pending` and two record scripts (`flow/scripts/run_excerpts.py`,
`flow/scripts/power_split.py`) that no stage reads. Its figures come from run
route-15, one `make signoff` from an empty build folder at that commit, which
took 3 hours 10 minutes: synthesis 2.7 min, floorplan to scan 2.3 min, placement 13.5 min, clock tree 8.6 min, route 43.1 min, clock trim 25.5 min, ECO 27.6 min, final stage and views 7.4 min, `signoff run` 42.5 min, own scripts 16.8 min (`flow/scripts/stage_times.py` on the run's
time-stamped make output; a trial run and a demonstration shared the machine
with it). `signoff run` gave `SIGNOFF PASS asrc: 28 passed`, with the `rtl`
check passing inside it (`PASS rtl 7 of 7 items passed, 912 s`) and once more alone on the same build
(`PASS rtl 7 of 7 items passed, 222 s`). Every own script passed except the RC correlation, so the
block is **not signed off**. `signoff run --release` on the same build gave
SIGNOFF FAIL in 47 minutes: 29 checks passed, the record matched, and the
faults check caught 6 of its 7 planted faults, while the RC correlation's
fault could not be judged because that script already fails on the clean
design, as on route-13. The records are in runs/route.rst, the worst paths in
runs/route-15_paths.txt, the report excerpts in runs/route-15_reports.txt and
the integration figures in runs/route-15_integration.txt.

Release history: release 1.1, commit 3bbe6d6, run route-11 (SIGNOFF PASS, RC
correlation open, 2,316 ECO hold buffers); release 1.2 was first built from
commit e1e45e8 as run route-13 (SIGNOFF PASS, RC correlation open, 323 ECO
hold buffers, one macro input at 238.3 ps).

Release 1.2 changes the flow only; the RTL and the testbench are frozen. The
tree stage stitches the scan chains again along a depth-first walk of each
clock tree. The ECO repairs hold to 15 ps on paths from input ports and to
output ports and to 10 ps on all others, and moves a hold cell that drives a
macro input from afar beside the pin. Each tie net is split into parts of at
most 12 pins with their own tie cells, and both SDCs set the design's 320 ps
maximum transition. Port buffers stand at their pins. Synthesis names each
flop after its register, and a register named like a port takes `_reg`. The
tree stage judges clock slew at TT on the typical views. `make signoff` fails
on a FAIL or ERROR verdict. The trim stage and the ECO share one session file.

| target | required | measured (route-15) | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | met, +7.0 ps in `func`, +217 ps in `shift` | sign-off |
| APB clock | 100 MHz, asynchronous | met | sign-off |
| scan shift | 100 MHz | met; all 16 chains shift in simulation, longest 639 flops (3.8% over the mean) | sign-off, scan script |
| hold | 8 ps at FF | met, +7.7 ps beyond it | sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 22.9 ps of the mean clock arrival (50 ps) | sign-off |
| clock insertion | 350 ps at SS | 305.7 ps | clock script |
| clock skew | 80 ps at SS | 68.4 ps | clock script |
| clock slew | 60 ps at TT | 48.1 ps | sign-off |
| SLVT share | at most 32% of instances | 16.79% | SLVT script |
| outline | rectangle 1:1 to 1.3:1, 52% at the first floorplan, die at most 57,125 um² | 251.86 × 226.80 um die (57,121 um²), core 1.11:1 at 51.8% | floorplan script, sign-off |
| layers | M1 to M7 signal, M8 and M9 power | held; no router marker | sign-off routing |
| static IR drop | 2.5% per rail | 2.37% on VDD, 1.87% on VSS | sign-off |
| DRC, LVS | no class of error beyond a stock block's | met | sign-off |
| power | none stated | 86.6 mW at TT on the workload, 64.7 mW of it in the macros (estimate) | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | bench workload |
| size | 100,000 cells planned ceiling | 70,580 cells after synthesis, 70,656 placed | sign-off, SLVT script |
| mutants | 26 of 30 over all, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines and of branches | sign-off |
| RC correlation | 90% of nets over 20 um within 10% of extraction | 48.0% of 7,104 nets, **missed** | RC script |
| post-CTS slack against sign-off | within 25 ps | 4.0 ps | RC script |
| stage margins | checked against the final run | pass | margins script |
| tie nets and macro inputs (own) | tie nets of at most 12 pins under 320 ps; macro inputs within 227 ps | largest tie net 12 pins, 8.0 ps; worst macro input 204.7 ps | slew script |

Against route-11, release 1.2 has 238 ECO hold buffers (49 on scan-in pins,
169 functional, 20 on port paths, none on macro inputs) instead of 2,316, and
568 hold buffers from all stages; 70,656 placed cells instead of 73,932; and
10,090 um² of cell area instead of 10,321 um². Total power stayed at 86.6 mW
(+0.05 mW). Clock slew at TT fell from 59.5 to 48.1 ps. Setup fell from +14.1
to +7.0 ps and hold from +8.4 to +7.7 ps; the causes are in runs/route.rst
(route-13 and route-15). The full before-and-after table is there too.

## Status

Closed: the specification, interface, integration notes, flow document and
review table; the bit-exact model; the full RTL at size; the testbench with
twelve runs; mutants and coverage in CI; both SDCs; the technology setup,
synthesis, floorplan, power grid, scan, placement, clock tree with its TT
slew step, routing, clock trim, ECO and final stages; the hand-off views with
one stand-alone SDC for each mode and corner. On route-15, built from an
empty folder, every check of `signoff run` passed in both modes at every
corner. The own scripts for clock insertion and skew, scan shift, the
four-state reset runs, the SLVT share, the floorplan and scan targets, the
stage margins and the tie nets and macro input slews pass. The ECO's hold
buffers are at 238, within the target of 300 from route-11's 2,316.

Open, in `signoff/pending` with its figure:

- RC correlation, 48.0% of 7,104 nets against 90% (route-15). The global
  route's lengths and layers alone put 89.5% of the nets within 10%; the
  spread lies in the extracted capacitance per um, which follows each wire's
  coupling to its neighbours and which no per-layer value carries
  (runs/rc_correlation.rst). Three different attempts missed it.

Open, not in `signoff/pending` (no sign-off check under it):

- The detailed route loses 68 to 78 ps of setup against the global route on
  long data wires (route-15: −67.8 ps at the detailed route), which only the
  ECO wins back. A slew margin of 30% at global route, measured once to the
  detailed route on route-15's tree database, left −26.7 ps there for 333
  more buffers (runs/route.rst); it is not yet in the flow, and no full run
  has been made with it.

Known weaknesses:

- Setup is +7.0 ps and hold +7.7 ps beyond its margin, so both have little
  room left. Hold is 0.7 ps under route-11's +8.4 ps, because the ECO now
  repairs the paths between registers and macros to 10 ps, not 15 ps; the
  worst hold path ends at a coefficient macro's data input.
- The ECO's macro input step (a hold cell moved beside the macro input that
  it drives, or a slow driver upsized) has not acted on a real case: on
  route-15 it found nothing to move or upsize.
- The tree stage's TT estimate reads 62.5 ps at a state macro's clock pin,
  above the 57 ps it aims for, while sign-off reads 48.7 ps at worst; the
  estimate is pessimistic there and the check is sign-off's.
- The exact clip levels of the FIR and half-band are not observable at the
  ports, and a coefficient set with every tap of two summed phases at −32,768
  would overflow the 28-bit FIR accumulators; no run loads one
  (doc/verification.rst).
- The trunk's M7 is three times the minimum width, not double as planned,
  because the deck bars an even multiple of the width on horizontal M7.
- Capture mode has no constraints of its own, so its timing is not checked.
- `duplicates` still pairs the tree walk of `flow/scripts/scan_stitch.tcl`
  with the sink walk of `flow/scripts/clock_report.tcl` by shape; the two walk
  the same tree for different ends.

RTL freeze is declared at commit 0d2e3a6. Its last two changes came from the
whole sign-off run: the ring macros are cleared after `rst_n`, because
gate-level runs of `fill_late` failed, and synthesis keeps state encodings,
because the netlist's registers could not be matched to the RTL. At that
commit synthesis gives 70,590 cells with 8,652 um² of cell area, the macros
cover 19,902 um², and 52% utilization gives a core of 247.54 by 222.48 um and a
die of 251.86 by 226.80 um (57,121 um²), which the locked limits hold as the
goal on `die_area_um2` (met on route-15). Later RTL changes need a reason from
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
3 hours 10 minutes for run route-15 (routing, trim and ECO on 8 threads, the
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
