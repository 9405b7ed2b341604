# paduasoy-LSA

paduasoy-LSA is the loopback latency and skew analyzer of one pin-electronics group in a SerDes production-test chip. Each of
its 12 lanes reports a marker event when it transmits a marker and again when it receives it. The block timestamps both events
in fractions of a UI, pairs them in eight hashed match tables, gives the latency of every pair on a result stream at the east
edge, and bins latency and lane-to-lane skew into histograms that you read over AHB-Lite. A JTAG TAP starts a March C- memory
BIST of its 14 SRAMs, and every functional flop is a scan flop. The block is built in ASAP7 for 1.0625 GHz.

![Placed layout](runs/first_placement.png)

The picture is the placed trial layout: lane logic in the west strip, match banks and latency histograms in facing SRAM pairs
on the north and south edges, the skew histograms, registers, TAP and BIST in the east strip.

## Status

The design is not signed off. RTL, testbench, constraints and the flow through detailed placement are in place. Clock tree,
scan stitching, routing, GDS and the whole sign-off run are open. The RTL is not frozen. `signoff/pending` lists every open
sign-off item with its figure and reason.

## Targets

Figures come from the runs named in `runs/`, at the commit given there. Figures marked as estimates rest on ideal clocks or on
the SRAMs' typical-only timing views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk at the slow corner, 5% OCV, 28 ps uncertainty | 0.941 ns, slack >= 0 | +26 ps after detailed placement, ideal clocks (estimate) | runs/first_placement.rst |
| placed timing of the trial layout | WNS >= -47 ps | +26 ps | runs/first_placement.rst |
| markers every 32 cycles on every lane, both directions | 32 cycles, 0 lost | 32 cycles, 0 lost | bench `+test=workload` |
| receive marker to east result port | 10 cycles | 9 cycles | bench `+test=latency` |
| SLVT share of cells | at most 32% | 4.5% | `make check-vt` |
| starting utilization | 53% | 53.0% | `make check-floorplan` |
| cells | about 50,000 planned | 70,300 at 12 lanes | runs/first_placement.rst |
| hold at the fast corner, IR drop, DRC, LVS, scan, BIST on the netlist | see signoff/pending | not run yet | |

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs the model's own tests, the testbench's bad inputs, the
sign-off command's lock, design, bench and mutants checks, the flow through global placement with its floorplan and threshold
checks, the equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout. It ends with a line
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make place-detail` | the flow, stage by stage, in `build/lsa` |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |
| `python3 tb/run_bench.py` | every testbench run, locally |
| `python3 model/gen_vectors.py` | rewrites the testbench vectors from the reference model |

Make `build/` a link to a folder with room (the flow needs a few GB). Runs pin their thread count with `NPROC` (default 8).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also needs
Verilator, Yosys, OpenROAD and KLayout, and the team's synthesis, place-and-route and equivalence tools. `tools/README.rst`
gives their versions and which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `lsa` |
| `views/` | the simulation model of the `fakeram7_64x256` SRAM, which the kit lacks |
| `model/` | the Python reference model and the vector generator |
| `tb/` | the self-checking testbench and its vectors |
| `constraints/` | SDC by mode: `func`, `mbist`, `scan_shift`, `scan_capture` |
| `flow/` | layout scripts by stage |
| `tools/` | tool commands |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, physical design and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | bad inputs that the project's checks must fail on, and their tests |
