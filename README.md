# Soursop-ASRC

Soursop-ASRC is a 32-stream asynchronous sample-rate converter for one-bit
sigma-delta audio. Each stream arrives at 64·fs_in on the clock of its link, is
filtered by a 2,048-bit polyphase FIR to samples at 8·fs_out, raised to
64·fs_out by a half-band stage and a third-order comb, and leaves through a
fifth-order one-bit remodulator. Eight ratio trackers cover ratios of 0.9 to
1.1. The block runs at 1.0 GHz in ASAP7 with ten SRAM macros, as one flat level
named `asrc`, with its registers behind APB on an asynchronous 100 MHz clock.

![placed layout](runs/asrc_place.png)

The picture shows the placed block (run place-2): the ring column on the west
edge, the coefficient pairs along the north edge with their slices in the
channels, the state macros on the east edge, and the logic below. The block is
not yet routed.

## Targets and results

The block is **not signed off**. It is placed but not yet routed, so no whole
`signoff run` has been made. The figures below come from commit 71cfac7: the
function results from `make ci` on a clean checkout of that commit, and the
synthesis and placement results from `make place` on the same checkout, which
repeated runs synth-1 and place-2 of runs/ to the picosecond.

| target | required | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | +51 ps worst slack after placement, ideal clocks | place-2 |
| APB clock | 100 MHz, asynchronous | +4.2 ns worst slack after placement | place-2 |
| scan shift | 100 MHz | constrained in `shift`; not yet timed with a tree | early sign-off |
| uncertainty, hold margin | 30 ps and 300 ps setup, 8 ps hold | in both SDCs; sdc check passes | early sign-off |
| port budgets | 450 ps streams in, 500 ps strobes, 400 ps out, 4.5 ns APB | in the SDC from the mean clock arrival; sdc check passes | early sign-off |
| clock skew, insertion | 80 ps, 350 ps at SS | 183 ps, 529 ps (best run, wire estimate), missed | cts-B |
| SLVT share | at most 32% of instances | 18.0% after synthesis | synth-1 |
| outline | rectangle 1:1 to 1.3:1, 52% at the first floorplan | 247.54 × 222.48 um core, 1.11, 51.9% | check_floorplan |
| layers | M1 to M7 signal, M8 and M9 power | held by the flow's settings and the placed database | check_floorplan |
| static IR drop | 2.5% per rail | not measured; 0.4% at the 99th percentile in an estimate on the placed database | open |
| throughput | at most 64 FIR cycles per sample | 64.000 | bench workload |
| size | 100,000 cells planned ceiling | 70,874 cells after synthesis | synth-1 |
| mutants | 26 of 30 over all, 14 of 20 in control | 28 of 30, 18 of 20 | make ci |
| coverage | 90% of lines and branches | 99.63% of lines, 99.19% of branches | coverage run |
| RC correlation | 90% of nets over 20 um within 10% of extraction | not measured, not routed | open |
| post-CTS slack against sign-off | within 25 ps | not measured | open |

## Status

Closed: the specification, interface and review table; the bit-exact model and
its checks; the full RTL at size (32 streams, 8 trackers, 10 macros); the
testbench with nine runs that pass on the RTL; mutants and coverage above their
bars; both SDCs, the technology setup and synthesis; the floorplan, power grid,
scan insertion (16 chains) and placement with timing met at the slow corner
before clock tree synthesis; CI.

Open, each listed in `signoff/pending`: the clock tree (three runs missed the
insertion and skew limits, see runs/clock_tree.rst), detailed routing, the final
database and GDS, and so every layout, timing and deck check of sign-off; the
hand-off views; the project's own scripts for scan shift simulation,
four-state simulation after reset, clock skew and insertion, and the RC and
stage-margin correlation. RTL freeze has not been declared.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, GNU make and Python 3 with NumPy. The
ASAP7 platform of OpenROAD-flow-scripts provides the cells and the SRAM views.
`build/` holds every generated result and is not committed.

The test command, which CI runs, is

    make ci

It runs the model's own checks, `signoff run --only lock,design,bench,mutants,goals`,
the flow through global placement with its floorplan, scan and constraint
checks, and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan and placement in `build/asrc/` |
| `make check-floorplan` | floorplan and scan targets held on the placed database |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/check_model.py` | checks the model against a direct convolution and its rules |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the state macro's model |
| `model/` | bit-exact reference model, prototype design and case generator |
| `tests/cases/` | generated stimulus and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings, technology setup and the OpenROAD stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
