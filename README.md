# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![routed layout](runs/asrc_route.png)

The picture shows the final layout of run route-11: the SRAM macros (blue) with
the ring column on the west edge, the coefficient pairs along the north edge
and the state macros on the east edge, the standard cells (green), the clock
tree (orange) and the trunk from the southwest clock pin (red).

## Release 1.2 (in progress)

Release 1.2 changes the flow only (the RTL and the testbench are frozen): the
tree stage stitches the scan chains again along each clock tree, each tie net
is split into parts of at most 12 pins with their own tie cells, both SDCs set
the design's 320 ps maximum transition, port buffers stand at their pins,
synthesis names each flop after its register, the tree stage judges clock
slew at TT, the ECO repairs scan-in pins to 10 ps of hold and the rest to
15 ps, and `make signoff` fails on a FAIL or ERROR verdict. Run route-12, one
`make signoff` from an empty build at 96dbaed, gave SIGNOFF FAIL on
parasitics, power and IR: its output registers carried their ports' names,
which hid 101 port nets' parasitics from sign-off (runs/route.rst, route-12).
Commit e1e45e8 fixes that and the scan-in hold margin. Run route-13, one
`make signoff` from an empty build at e1e45e8, gave `SIGNOFF PASS asrc: 28
passed` (setup +6.8 ps at SS, hold +8.2 ps beyond 8 ps at FF, 86.6 mW, cell
area 10,099 um², 323 ECO hold buffers of which 49 on scan-in pins). Its own
scripts and the release run had not ended when this page was written, so the
figures below are still release 1.1's (route-11), and runs/signoff.csv holds
route-13's record.

## Release 1.1

Release 1.1 is built from commit 3bbe6d6, and the commits after it change only
documents, records and the figure in `signoff/pending`. Its figures come from
run route-11, one `make signoff` from an empty build folder at that commit.
`signoff run` gave SIGNOFF PASS (28 checks passed, 6 not applicable), and
every own script passed except the RC correlation. `signoff run --release` on
the same build gave SIGNOFF FAIL: 29 checks passed, and the faults check caught
6 of its 7 planted faults, while the RC correlation's fault could not be judged
because that script already fails on the clean design. The block is therefore
**not signed off**: the RC correlation misses its target and stays open in
`signoff/pending`. The records are in runs/route.rst, the worst paths in
runs/route-11_paths.txt, and the report excerpts in runs/route-11_reports.txt.

| target | required | measured (route-11) | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | met, +14.1 ps in `func`, +210 ps in `shift` | sign-off |
| APB clock | 100 MHz, asynchronous | met | sign-off |
| scan shift | 100 MHz | met; all 16 chains shift in simulation, longest 639 flops (3.8% over the mean) | sign-off, scan script |
| hold | 8 ps at FF | met, +8.4 ps beyond it | sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 17.3 ps of the mean clock arrival (50 ps) | sign-off |
| clock insertion | 350 ps at SS | 305.7 ps (330.0 ps at the tree stage) | clock script |
| clock skew | 80 ps at SS | 67.2 ps (69.8 ps at the tree stage) | clock script |
| clock slew | 60 ps at TT | 59.5 ps | sign-off |
| SLVT share | at most 32% of instances | 16.09% | SLVT script |
| outline | rectangle 1:1 to 1.3:1, 52% at the first floorplan, die at most 57,125 um² | 251.86 × 226.80 um die (57,121 um²), core 1.11:1 at 51.8%; 55.2% routed | floorplan script, sign-off |
| layers | M1 to M7 signal, M8 and M9 power | held; no router marker | sign-off routing |
| static IR drop | 2.5% per rail | 1.96% on VDD, 1.85% on VSS | sign-off |
| DRC, LVS | no class of error beyond a stock block's | met | sign-off |
| power | none stated | 86.6 mW at TT on the workload, 64.7 mW of it in the macros (estimate) | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | bench workload |
| size | 100,000 cells planned ceiling | 70,580 cells after synthesis, 73,932 placed | sign-off |
| mutants | 26 of 30 over all, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines and of branches | sign-off |
| RC correlation | 90% of nets over 20 um within 10% of extraction | 46.2% of 7,274 nets, **missed** | RC script |
| post-CTS slack against sign-off | within 25 ps | 3.0 ps | RC script |
| stage margins | checked against the final run | pass | margins script |

## Status

Closed: the specification, interface, integration notes, flow document and
review table; the bit-exact model; the full RTL at size; the testbench with
twelve runs, among them `clip_reset` for the FIR and half-band clips and the
snapshot reads at each reset; mutants and coverage in CI; both SDCs; the
technology setup, synthesis, floorplan, power grid, scan, placement, clock
tree, routing, clock trim, ECO and final stages; the hand-off views with one
stand-alone SDC for each mode and corner. On route-11, built from an empty
folder, every check of `signoff run` passed in both modes at every corner,
among them setup, hold, port skew, clock slew, gate-level runs of all twelve
bench runs, equivalence, the RTL match, crossings, placement, macros, grid, IR
drop, power, DRC, LVS and the constraint checks. The own scripts for clock
insertion and skew, scan shift, the four-state reset runs, the SLVT share, the
floorplan and scan targets and the stage margins pass. Every tree cell is an
SLVT buffer or gate of the clock-tree list, with no dummy load. After routing
the trim stage put one delay buffer ahead of each of two SRAM clock taps, and
the ECO moves no clock pin and swaps no clock cell (doc/spec.rst, Clocking).

Open, in `signoff/pending` with its figure:

- RC correlation, 46.2% of 7,274 nets against 90%. The global route's lengths
  and layers alone put 89.5% of the nets within 10%; the spread lies in the
  extracted capacitance per um, which follows each wire's coupling to its
  neighbours and which no per-layer value carries (runs/rc_correlation.rst).
  Three different attempts missed it. Its planted fault in the release run
  cannot be judged until the clean design passes.

Known weaknesses:

- The ECO adds 2,316 hold buffers (route-6: 5), most of them on scan-in pins,
  because neighbouring flops of a chain sit on different tree branches. The
  chain order does not yet follow the tree.
- Clock slew at TT is 59.5 ps against 60 ps, and hold at FF 8.4 ps beyond its
  margin, so both have little room left.
- The exact clip levels of the FIR and half-band are not observable at the
  ports, and a coefficient set with every tap of two summed phases at −32,768
  would overflow the 28-bit FIR accumulators; no run loads one
  (doc/verification.rst).
- The trunk's M7 is three times the minimum width, not double as planned,
  because the deck bars an even multiple of the width on horizontal M7.
- Capture mode has no constraints of its own, so its timing is not checked.

RTL freeze is declared at commit 0d2e3a6. Its last two changes came from the
whole sign-off run: the ring macros are cleared after `rst_n`, because
gate-level runs of `fill_late` failed, and synthesis keeps state encodings,
because the netlist's registers could not be matched to the RTL. At that
commit synthesis gives 70,590 cells with 8,652 um² of cell area, the macros
cover 19,902 um², and 52% utilization gives a core of 247.54 by 222.48 um and a
die of 251.86 by 226.80 um (57,121 um²), which the locked limits hold as the
goal on `die_area_um2` (met on route-11). Later RTL changes need a reason from a report, a review or a
failing test.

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
own scripts, which stand in for what the command does not measure. It took
2 hours 37 minutes on 8 threads for run route-11, with other runs on the
machine. Only SIGNOFF PASS
from that command, with every own script passing, signs the block off.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/asrc/` |
| `make cts`, `make route`, `make trim`, `make eco`, `make final` | clock tree, routing, delay buffers ahead of early SRAM clock taps, ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | all of the above, the sign-off command and the own scripts |
| `make checks` | the own scripts: clock insertion and skew, floorplan and scan targets, SLVT share, scan shift and four-state reset simulations, RC correlation and stage margins |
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
