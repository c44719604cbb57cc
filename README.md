# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![routed layout](runs/asrc_route.png)

The picture shows the routed block of runs route-5 and route-6 (one layout) on
M5 (red, upright), M6 (blue) and M7 (green) over the macro outlines: the ring
column on the west edge, the coefficient pairs along the north edge with their
slices routed through the channels, the state macros on the east edge, and the
logic below.

## Targets and results

Run route-6 is the latest whole `make signoff`, on the build of commit f5a32fb.
Its build folder began empty at commit e7b7cb9 (run route-5); the ECO of commit
d7e1b0a and the threshold-swap step of commit 4dc557b ran on it, and no input
of the stages before them changed. `signoff run` gave SIGNOFF PASS (28 checks
passed, 6 not applicable), and every own script passes but the RC
correlation. The block is therefore **not signed off**: the RC correlation
target is missed and stays open. The records are in runs/route.rst, and the
worst setup and hold paths in runs/route-6_paths.txt.

| target | required | measured (route-6) | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | met, +19.8 ps in `func`, +255 ps in `shift` | sign-off |
| APB clock | 100 MHz, asynchronous | met | sign-off |
| scan shift | 100 MHz | met; all 16 chains shift in simulation | sign-off, scan script |
| hold | 8 ps at FF | met, +1.6 ps beyond it | sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | met; port registers within 26.3 ps of the mean clock arrival (50 ps) | sign-off |
| clock skew, insertion | 80 ps, 350 ps at SS | 67.8 ps and 347.7 ps, met | clock script |
| clock slew | 60 ps at TT | 54.2 ps | sign-off |
| SLVT share | at most 32% of instances | 15.47% | SLVT script |
| outline | rectangle 1:1 to 1.3:1, 52% at the first floorplan | 247.54 × 222.48 um core, 1.11, 51.8%; 55.4% routed | floorplan script |
| layers | M1 to M7 signal, M8 and M9 power | held; no router marker | sign-off routing |
| static IR drop | 2.5% per rail | 2.31% | sign-off |
| DRC, LVS | no class of error beyond a stock block's | met | sign-off |
| power | none stated | 85.6 mW at TT on the workload, 64.7 mW of it in the macros (estimate) | sign-off |
| throughput | at most 64 FIR cycles per sample | 64.000 | bench workload |
| size | 100,000 cells planned ceiling | 70,580 cells after synthesis, 75,088 placed | sign-off |
| mutants | 26 of 30 over all, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off |
| RC correlation | 90% of nets over 20 um within 10% of extraction | 47.7%, missed | RC script |
| post-CTS slack against sign-off | within 25 ps | 9.2 ps | RC script |
| stage margins | checked against the final run | pass | margins script |

## Status

Closed: the specification, interface and review table; the bit-exact model;
the full RTL at size; the testbench with eleven runs; mutants and coverage in
CI; both SDCs; the technology setup, synthesis, floorplan, power grid, scan,
placement, clock tree, routing, ECO and final stages with the hand-off views.
On route-6 every check of `signoff run` passed in both modes at every corner,
among them setup, hold, port skew, clock slew, gate-level runs, equivalence,
the RTL match, crossings, placement, macros, grid, IR drop, power, DRC, LVS and
the constraint checks; the own scripts for clock insertion and skew, scan
shift, the four-state reset runs, the SLVT share, the floorplan and the stage
margins pass. The ECO balances the clock branches on the routed extraction
(doc/spec.rst, Clocking).

Open, in `signoff/pending` with its figure:

- RC correlation, 47.7% against 90%. Fitted to each net's routed length per
  layer, the same per-layer RC reaches only 50.8% (route-3), so the spread
  comes from coupling that a per-layer RC cannot carry.

Known weaknesses:

- Hold at FF is met by 1.6 ps beyond the 8 ps of uncertainty, on scan paths
  into the input gate's registers, whose clock the ECO moved; the ECO's hold
  repair reads the moved clock pins without their new wire.
- Clock insertion is 2.3 ps inside its limit, set by the free registers.
  The trunk's two buffers are SLVT, not LVT as planned, because the
  threshold-swap step's setup loop also swaps cells on a path's launch clock;
  insertion was not measured with them in LVT.
- The trunk's M7 is three times the minimum width, not double as planned,
  because the deck bars an even multiple of the width on horizontal M7.
- The tree stage alone misses insertion and skew (runs/clock_tree.rst); the
  limits are met only after the ECO's balance.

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
own scripts, which stand in for what the command does not measure. It took
about two and a half hours on 8 threads for run route-5. Only SIGNOFF PASS
from that command, with every own script passing, signs the block off.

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
