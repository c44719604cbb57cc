# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![routed layout](runs/asrc_route.png)

The picture shows the routed block of run route-2 on M5 (red, upright), M6
(blue) and M7 (green) over the macro outlines: the ring column on the west
edge, the coefficient pairs along the north edge with their slices routed
through the channels, the state macros on the east edge, and the logic below.

## Targets and results

The block is **not signed off**. Run route-4 is the latest whole `make signoff`
(build of commit 318af0c, with the stages through detailed routing of run
route-3, whose build folder began empty at commit d323bf7 and whose inputs to
those stages are unchanged since). `signoff run` gave SIGNOFF FAIL with two
real misses, two M7.W.3 deck markers on the clock trunk and the port skew of
three registers, and the own scripts miss clock insertion and skew and the RC
correlation. Run route-5, with the trunk's M7 widened three times for the deck
markers, had not finished when these figures were written. The records are in
runs/route.rst. The picture above is of run route-2.

| target | required | measured (route-4 unless noted) | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | met, +25.4 ps in `func`, +263 ps in `shift` | sign-off |
| APB clock | 100 MHz, asynchronous | met | sign-off |
| scan shift | 100 MHz | met; all 16 chains shift in simulation | sign-off, scan script |
| hold | 8 ps at FF | met, +9.2 ps beyond it | sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; three state write registers 53.2 ps from the mean clock arrival against 50 ps | sign-off |
| clock skew, insertion | 80 ps, 350 ps at SS | 104.7 ps and 368.7 ps, missed | clock script |
| clock slew | 60 ps at TT | 54.2 ps | sign-off |
| SLVT share | at most 32% of instances | 15.29% | SLVT script |
| outline | rectangle 1:1 to 1.3:1, 52% at the first floorplan | 247.54 × 222.48 um core, 1.11, 51.8%; 55.4% routed | floorplan script |
| layers | M1 to M7 signal, M8 and M9 power | held; no router marker | sign-off routing |
| static IR drop | 2.5% per rail | 1.75% VDD, 2.13% VSS (route-3; same grid and placement) | sign-off |
| DRC, LVS | no class of error beyond a stock block's | LVS met; 2 M7.W.3 markers on the trunk | sign-off |
| power | none stated | 85.2 mW at TT on the workload, 64.7 mW of it in the macros (estimate) | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | bench workload |
| size | 100,000 cells planned ceiling | 70,580 cells after synthesis, 75,120 placed | sign-off |
| mutants | 26 of 30 over all, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off |
| RC correlation | 90% of nets over 20 um within 10% of extraction | 47.5%, missed | RC script |
| post-CTS slack against sign-off | within 25 ps | 14.8 ps | RC script |
| stage margins | checked against the final run | pass | margins script |

## Status

Closed: the specification, interface and review table; the bit-exact model;
the full RTL at size; the testbench with eleven runs; mutants and coverage in
CI; both SDCs; the technology setup, synthesis, floorplan, power grid, scan,
placement, clock tree, routing, ECO and final stages with the hand-off views.
On route-4, sign-off passed setup and hold in both modes at every corner,
gate-level runs, equivalence, the RTL match, crossings, placement, macros,
grid, IR drop, power, LVS, corners, parasitics, slew and the constraint
checks; scan shift, the four-state reset run, the SLVT share, the floorplan
check and the stage margins pass.

Open, each in `signoff/pending` with its figure:

- Two M7.W.3 markers where the trunk's double-width M7 runs horizontally near
  the clock pin. The ECO now widens M7 three times; run route-5 has not
  finished.
- Port skew: three state write registers behind the back-end clock gate are
  53.2 ps ahead of the mean clock arrival against 50 ps.
- Clock insertion and skew. Five tree designs missed 350 ps and 80 ps
  (runs/clock_tree.rst); route-4 reads 368.7 ps and 104.7 ps. The FIR gate's
  deep tree and the early back-end and SRAM branches limit them.
- RC correlation, 47.5% against 90%. Fitted to each net's routed length per
  layer, the same per-layer RC reaches only 50.8% (route-3), so the spread
  comes from coupling that a per-layer RC cannot carry.

RTL freeze is declared at commit 0d2e3a6. Its last two changes came from the
whole sign-off run: the ring macros are cleared after `rst_n`, because
gate-level runs of `fill_late` failed, and synthesis keeps state encodings,
because the netlist's registers could not be matched to the RTL. At that
commit synthesis gives 70,590 cells with 8,652 um² of cell area, the macros
cover 19,902 um², and 52% utilization gives a core of 247.54 by 222.48 um and a
die of 251.86 by 226.80 um (57,121 um²), which can join the limits as the goal
on `die_area_um2`. Later RTL changes need a reason from a report, a review or a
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
lock,design,bench,mutants,goals,coverage`, the flow through global placement
with its floorplan, scan and constraint checks, and `signoff run --early` on
the placed database.

`make signoff` rebuilds the block from the checkout to GDS, writes the hand-off
views, runs `signoff run` in both modes at every corner and then the project's
own scripts, which stand in for what the command does not measure. It takes
about four hours on 8 threads. Only SIGNOFF PASS from that command, with every
own script passing, signs the block off.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/asrc/` |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | all of the above, the sign-off command and the own scripts |
| `make checks` | the own scripts: clock insertion and skew, floorplan and scan targets, SLVT share, scan shift and four-state reset simulations |
| `make check-floorplan` | floorplan and scan targets held on the placed database |
| `make image` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/check_model.py` | checks the model against a direct convolution and its rules |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, gate-level scan shift and reset benches, and the state macro's model |
| `model/` | bit-exact reference model, prototype design and case generator |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings, technology setup and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
