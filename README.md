# paduasoy-LSA

paduasoy-LSA is the loopback latency and skew analyzer of one pin-electronics group in a SerDes production-test chip. Each of
its 12 lanes reports a marker event when it transmits a marker and again when it receives it. The block timestamps both events
in fractions of a UI, pairs them in eight hashed match tables, gives the latency of every pair on a result stream at the east
edge, and bins latency and lane-to-lane skew into histograms that you read over AHB-Lite. A JTAG TAP starts a March C- memory
BIST of its 14 SRAMs, and every functional flop is a scan flop. The block is built in ASAP7 for 1.0625 GHz.

![Routed layout](runs/final_route.png)

The picture is the routed layout, signal layers M2 to M7: lane logic in the west strip, match banks and latency histograms in
facing SRAM pairs on the north and south edges with the middle channel between the rows, and the skew histograms, skew unit,
registers, TAP and BIST in the east strip. `runs/place_detail.png` shows the placement by unit.

## Status

The RTL on main mends five faults of release 1.1, in both designs, and is not yet signed off. The faults were receives
of the old epoch lost at a time-base jump, stale entries that outlived the two-bit epoch tag, histogram update queues that
overran above the marker rate, a held skew reference forced in by a full queue in `lsa`, and a memory BIST started by a
TAP reset. Each has a bench case that fails on release 1.1 and passes now (Five RTL faults of release 1.1 record under
`runs/`). Both layouts were built anew from the mended RTL in their fixed outlines. No ECO or metal patch applies, and none
from an earlier layout remains in the tree. `make signoff` from a clean checkout of 1a63344 ended `SIGNOFF FAIL lsa: 27
passed; failed: sdc`, on one item: `rst_n` had an arc into the BIST request toggles through the scan bypass of its
synchronizer, and with that arc cut or bounded it had no port budget in the functional modes. The toggles are now cleared
from the synchronizer's output alone, so `rst_n` reaches only its synchronizer again. That changes both layouts, and a whole
sign-off run of both designs on the current commit is the next step. The scan chain descriptions under `doc/` are of the
layouts before that change, so `make scan-chains-doc` must rewrite them from the new layouts first. Until it passes, the signed-off design is release 1.1,
and the figures below are of its layouts. The record gives the figures of the mended RTL that the failed run measured.

Release 1.1 is commit e4325fc. It adds `lsa16` (below) and leaves `lsa` as released in 1.0.1. `make signoff` now signs
off both designs in one go, and it ran from a clean checkout of a05f815 beside the locked limits, with an empty build
folder and an empty home folder, in 169 minutes. Both designs ended `SIGNOFF PASS` (28 checks passed each; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge), every own script passed on both, both views were built
and read back, and both hand-off checks passed. The figures written with `--record` equal those of `runs/signoff.csv`,
which is therefore unchanged. From a05f815 to e4325fc only documents changed, with the pin table script and its make
target (e4325fc adds the pin tables of `lsa16` to the integration notes). The release runs of the sign-off command then judged the files of e4325fc on the layouts of
that whole run, one after the other: `SIGNOFF PASS lsa16: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` in 101 minutes and `SIGNOFF PASS lsa: 29 passed` with the same five not applicable in 58 minutes, each with every
main figure within 2% of `runs/signoff.csv` (record, 20 of 20; in fact equal) and the hand-off check passing on its
report. An earlier release run of `lsa` on the files of 51033ce had passed the same way. The Whole sign-off run of both
designs record under `runs/` gives the report's lines.

Release 1.0.1 is commit 96abae8. The RTL is frozen at commit b43248e. `make signoff` ran once from a clean checkout of
633d2c5, cloned beside the locked limits, with an empty build folder and a new home folder, and ran every step in one go: it
rebuilt the layout to GDS, ran the project's own checks on the final netlist and layout, built the hand-off views and read
them back (spoilt views included), ran every sign-off check in all four modes (`func`, `mbist`, `scan_shift`,
`scan_capture`) at the slow, typical and fast corners, and then showed that the views' GDS is the file that sign-off's DRC
and LVS read. The verdict was `SIGNOFF PASS`: 28 checks passed, six had nothing to judge (frozen, antenna, rebuilt, levels,
faults, record), every own script passed, and the pending list is empty. The design is signed off at these figures. 96abae8
adds only the figures of that run (`runs/signoff.csv`), so its layout is that of 633d2c5. The release run of the sign-off command (`--release`) then
judged the files of 96abae8 on that layout: `SIGNOFF PASS lsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with every main figure within 2% of `runs/signoff.csv` (record, 20 of 20), and the hand-off check passed again on its
report. Later commits add the 16-lane derivative `lsa16` (below) and leave `lsa`'s build unchanged in effect: from a clean
checkout of 94cecb5, again of 849c1dc, and in the whole run of both designs at a05f815 (above), `lsa`'s synthesized netlist,
final netlist and final DEF are identical (MD5) to those of release 1.0.1.

Release 1.0.1 changes the layout of release 1.0 (f70898a) in two places, each for a check of its hand-off views that failed
on it (Scan enable timing and pin widths record under `runs/`). The scan modes now time the change of `scan_en` with the
tester's budget, which showed hold misses of up to 25.6 ps next to its pin; the repairs now fix them. Every signal pin is
two tracks wider, so that a routing track runs through it in every orientation of a copy, which no mirrored copy had.

Closed: the specification, interface and design review; the reference model and the self-checking testbench (12 runs in
the bench list and `tbase_wrap` on its own, all passing on the mended RTL at both lane counts); constraints by mode, with `scan_en` timed in the scan modes and the
lockup latch exceptions written from the latch cells; the flow from synthesis through scan stitching, clock trees, routing,
the routed-layout repair stage and the GDS, with every register paired by name with the RTL; the power grid, its supply feed
points and the static drop; the kit's DRC deck on the sampled windows; the project's own checks on the final netlist; the
hand-off views (`make views`) for copies in N, FN, FS and S placed by the placement rule, with timing models of every mode
and corner, and their read-back; the integration notes.

Open:

- The DRC deck runs on 120 of the die's 600 windows, so the rest of the die has not been checked by it.
- Views: the three SPEF files are one extraction, and the models hold no power. An output path reads up to 13.3 ps less
  slack through a model than in the block's flat timing, which counts clock reconvergence credit that a model cannot hold.
  Without that credit the models are within 0.1 ps below and 1.2 ps above flat timing (bound 15 and 2 ps). The drop of a mirrored copy was not analysed on its own, and a copy placed
  off the placement rule needs its supply pins and feed points derived again. The SRAMs have typical views only.
- The alignment of `clk`, `hclk` and `tck` at the pins in the scan modes is not timed beyond the clock uncertainty.
- The mended RTL has no whole sign-off run that passed (above).
- Known weaknesses: one mutant survives (the AHB read data loaded while no read answer is due, which the interface leaves
  free). The natural wrap of the time base comes only after 2**27 cycles, so the testbench run `tbase_wrap` stands on its own
  as `make bench-wrap`: it passes on the mended RTL (72 s in the simulator at 12 lanes), the sign-off command does not run it,
  and it has not been run on the netlists, where it would take about 10 hours each.
- The bound on the drain of old entries after a jump (`2 * N + 1,088` cycles) and the lag of a skew that waited for its
  reference (`8 * NUM_LANES` cycles) are estimates from the rates, which the bench checks or measures but no proof covers. The
  bench's drain was not measured under continuous traffic at the rate next to a jump.
- SKEW_LOST counts a restarted slot once however many lanes waited, and a discarded latency once. The lanes that waited for a
  discarded reference show only when their slot restarts. The latency histograms' room is registered a cycle ahead and holds
  their queues at six of eight entries.

`signoff/pending` lists every open sign-off item with its figure and reason; it is empty.

## lsa16, the 16-lane derivative

`lsa16` is the frozen RTL at 16 lanes, so that one copy serves every lane of its group: its top module holds one `lsa` with
`NUM_LANES` = 16 and nothing else, with the clocks, resets, modes, port names, pin sides and port budgets of `lsa` and lane
buses 16 wide. It is built with `make DESIGN=lsa16` into `build/lsa16` and signed off with `signoff/lsa16.toml`, whose
limits are `lsa`'s with a die area of its own. Its layout picture is `runs/lsa16_final_route.png`.

Stage: released in 1.1 (e4325fc). The first full pass (clean checkout of f0c031a, whose design files are those of
94cecb5) ended `SIGNOFF FAIL` on mutants and record, and a second run with `--record` at dfc9788 on the same layout ended
`SIGNOFF PASS` (First full pass of lsa16 record). Since then the locked limits give the die area (61,706 to 61,826 um2),
the bench sticks a read data bit of each macro in turn in the run `bist` and reaches the three match bank survivors in
`hazards` and `wraps` (Match bank survivors of lsa16's control draw record), and `lsa16` has hand-off views, read back
like `lsa`'s, and a placement rule of its own (integration notes). `make signoff` from a clean checkout of a05f815 rebuilt
the same layout (final DEF MD5 2def6cdc68647ead258a1766d225c81d) and ended `SIGNOFF PASS lsa16: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with every own script, the views' read-back and the
hand-off check passing. The release run on the files of e4325fc gave `SIGNOFF PASS lsa16: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, record 20 of 20, and the hand-off check passed on its report. The figures
below are from the whole run unless the row says otherwise.

Its outline is derived from its first synthesis with the deeper skew queue (ae87534), as `lsa`'s was, and is fixed from
here on (Physical design, section The 16-lane derivative): 12,185 um2 of cells and 19,966 um2 of macros at 53% and 1.5:1
give a core of 5586 sites by 745 rows, 301.64 x 201.15 um, and with the four-row margin a die of 303.80 x 203.31 um,
**61,766 um2**.

The design review of the derivative plan found one RTL fault at 16 lanes (case D1): a starved skew drain let a held
reference be forced in by a full four-entry queue, and a lane was binned against the wrong reference. The skew unit's queue
now holds `NUM_LANES + 2` entries above 12 lanes (ae87534), with its read defined at the pointer values it never reaches
(94cecb5). `lsa` at 12 lanes keeps its four entries: its synthesized netlist, final netlist and final DEF rebuilt from a
clean checkout of 94cecb5 are identical (MD5) to those of release 1.0.1.

| Target | Limit | `lsa16` | Run, commit |
|---|---|---|---|
| Clock, setup slack in all four modes at SS, TT and FF | 0.941 ns, at least 0 | 0.0 ps at the borrowing lockup latch after `tdo_q`, every mode and corner | whole run, a05f815 |
| Setup slack on flops, SS | at least 0 | `func` and `mbist` +41.9 ps (`u_lsa.g_bank[0].u_bank.s3[1]` to `s3_expired[0]`); `scan_shift` and `scan_capture` +4,551.2 ps (`scan_lockup_16_0` to `u_lsa.u_ahb.hrdata[12]`, `hclk`) | whole run, a05f815 |
| Hold slack, every mode | at least 0 | +19.4 ps SS, +13.5 ps TT, +7.6 ps FF | whole run, a05f815 |
| Port register clock spread (`clk`, SS) | 30 ps from the mean | 13.7 ps, none of 931 port registers over | first full pass, f0c031a (same layout) |
| Static drop per rail | 2.4% | VDD 2.13%, VSS 1.85%, at 133.1 mW (workload, TT) | whole run, a05f815 |
| Routing | 0 violations, opens, shorts | 0, 734,335 um of wire | whole run, a05f815 |
| DRC deck | 0 markers beyond a stock block's rules | 0, on 131 of the die's 651 windows | whole run, a05f815 |
| LVS | pass | pass (metal and vias traced to the cells' pins) | whole run, a05f815 |
| Die area | 61,706 to 61,826 um2 | 61,766 um2 | whole run, a05f815 |
| Scan | 24 chains within 10 flops, lockup latches | 24 chains of 908 flops, five lockup latches, all 24 shift on the final netlist | own checks, whole run, a05f815 |
| Stitching wire | under 5% of routed wire | 4.28% (31,400 um) | own checks, f0c031a (same layout) |
| SLVT share | at most 32% | 7.0% of 101,023 cells | own checks, whole run, a05f815 |
| Utilization, aspect | 53% starting, 1.5:1 | 53.0%, 1.500, 59.1% placed | own checks and first full pass, f0c031a |
| Line and branch coverage | 90% | 99.1%, 98.0% | whole run, a05f815 |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (25 and 17 at f0c031a, 29 and 17 at dfc9788) | whole run, a05f815 |
| Bench at 16 lanes | every run passes | 12 runs pass, among them `bist` with a stuck read data bit in each of the 14 macros; `tbase_wrap` passes on the RTL | whole run, a05f815; `make DESIGN=lsa16 bench-wrap` on the files of a05f815 |
| Netlist simulation | every run on both netlists, four starts | 24 of 24 | whole run, a05f815 |
| Hand-off views read back | within 1 ps | 102 of 102 slacks, largest difference 0.000 ps | views in the whole run, a05f815 |
| Timing models of four modes at three corners, in a small top | within 15 ps below, 2 ps above flat | 0.3 ps below, 1.4 ps above at most, against flat timing without clock reconvergence credit (the credit, up to 37.9 ps on the `clk` outputs, is one a model cannot hold) | views in the whole run, a05f815 |
| Four copies in N, FN, FS, S by the placement rule | every pad over its own rail, every pin on a track | 24 of 24 pads, 1,043 of 1,043 pins in each | views in the whole run, a05f815 |
| Hand-off GDS is the signed-off GDS | same SHA-256 | 5c208c6d0ea9d468 in both | `make handoff-check`, whole run, a05f815 |
| Cells | at most 150,000 | 79,475 after synthesis, 101,023 placed | whole run, a05f815 |
| Sign-off verdict | `SIGNOFF PASS` | 28 passed in the whole run; 29 passed with `--release`, record 20 of 20 | whole run, a05f815; release run, e4325fc |

Closed for `lsa16`: the specification's Sizing section and the interface at 16 lanes; review cases D1 (the skew queue grows to
`NUM_LANES + 2` entries above 12 lanes, decided by `skew_hold` at 16 lanes) and D2 (figures of record from the 16-lane
synthesis and layout, and the first routed drop, which leaves the grid as it is); the bench at 16 lanes, its bad inputs
(`tb/run_bench.py --cases --design design_lsa16.json`, 9 of 9 caught) and `tbase_wrap` on the RTL; the outline, now a
locked limit, and the floorplan; the flow to GDS with scan, clock trees, routing and the repair stage; the hand-off views
and their read-back, the placement rule and the integration notes; `make signoff` of both designs from a clean checkout,
with `SIGNOFF PASS` and every own check; CI for both designs.

Open for `lsa16`:

- The mended RTL (Status, above) is not yet signed off at 16 lanes. The whole run of 1a63344 was stopped before `lsa16`
  ended, once `lsa` had failed. By then lock, placement, size, structure, design, grid, equivalence, LVS, macros,
  crossings, coverage, RTL, power, bench, parasitics, electrical, corners, slack, IR drop, routing and the netlist
  simulations of `lsa16` had passed on that layout.

- Mutant 93's change applied to entry 1 of a bucket cannot be told at the ports: every write of a bucket writes both
  entries' keys, so an operation two cycles behind a transmit into entry 1 always reads the right key. The draw does not
  hold that variant.
- Above the specified marker rate a bank's queue can overflow, and a lost receive is counted nowhere until its entry
  times out (Interface specification, section Marker events).
- The DRC deck runs on 131 of the die's 651 windows. The SRAMs have typical timing views only, so the figures that touch
  them are estimates, and their power is only what their views state. The models hold no power, and the drop of a
  mirrored copy was not analysed on its own.
- `tbase_wrap` has not run on the netlists of `lsa16`.

## Outline

The frozen netlist of b43248e has 10,736 um2 of standard cells and 19,966 um2 of macros. At 53% starting utilization and
1.5:1 that gave a core of 5459 sites by 728 rows, 294.79 x 196.56 um (57,943 um2), and, with a 1.08 um margin, a die of
296.95 x 198.72 um, 59,009 um2. The outline is now fixed at these figures (`flow/config.tcl`), and the specification's
limits hold the die area to it. Synthesis with the RTL's register names gives 10,696 um2 of cells, 52.9% in that core.

## Targets

Each figure names the run that made it. The whole sign-off run is recorded in the Whole sign-off run record under `runs/`,
with its figures in `runs/signoff.csv`, and the layout change behind it in the Scan enable timing and pin widths record.
Figures that touch the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 28 ps uncertainty | slack >= 0 at 0.941 ns | 0.0 ps at a borrowing lockup latch; +46.1 ps on flops | whole sign-off run, 633d2c5 |
| hold in every mode | slack >= 0 | +17.0, +10.6, +5.4 ps at the slow, typical and fast corners | whole sign-off run, 633d2c5 |
| setup and hold in `mbist`, `scan_shift`, `scan_capture` | slack >= 0 | pass at every corner | whole sign-off run, 633d2c5 |
| change of `scan_en` against the 10 ns tester cycle and its 2 ns budget | slack >= 0 | setup +6,619 ps at the slow corner; hold +35.3 ps at the fast corner (views) | whole sign-off run, 633d2c5 |
| port registers against the mean clock arrival | within 30 ps | 13.2 ps (14.3 ps in the scan modes, over 18,588 registers) | whole sign-off run, 633d2c5 |
| static drop per rail at the workload's power | 2.4% | 2.14% VDD, 1.84% VSS at 129.7 mW | whole sign-off run, 633d2c5 |
| die area, outline fixed at RTL freeze | 58,950 to 59,070 um2 | 59,009 um2 | whole sign-off run, 633d2c5 |
| router DRC, opens, shorts | 0 | 0 | whole sign-off run, 633d2c5 |
| deck DRC, beyond a stock block's rules | 0 | 0 in 120 of 600 windows | whole sign-off run, 633d2c5 |
| LVS | clean | pass (SRAMs as black boxes) | whole sign-off run, 633d2c5 |
| markers every 32 cycles on every lane, both directions | 32 cycles, 0 lost | 32 cycles, 0 lost | bench `+test=workload`, whole sign-off run, 633d2c5 |
| receive marker to east result port | 10 cycles | 9 cycles | bench `+test=latency`, whole sign-off run, 633d2c5 |
| coverage of lines and branches | 90% | 98.9%, 98.5% | whole sign-off run, 633d2c5 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | whole sign-off run, 633d2c5 |
| registers proved against the RTL | all | 18,753 of 18,753, no `[[retimed]]` entry | whole sign-off run, 633d2c5 |
| placed trial layout (before the clock tree) | WNS >= -47 ps | 0.0 ps, TNS 0 | flow's detailed placement, 75615a5 |
| SLVT share of cells | at most 32% | 4.7% | own check on the final layout, whole sign-off run, 633d2c5 |
| starting utilization, aspect | 53%, 1.5:1 | 52.9% in the fixed core, 1.500 (58.0% after routing) | floorplan, 75615a5; whole sign-off run, 633d2c5 |
| scan chains | 24, lengths within 10 flops | 24 of 780 to 781 flops | own check on the final layout, whole sign-off run, 633d2c5 |
| stitching wire | under 5% of routed wire | 3.99% | own check on the final layout, whole sign-off run, 633d2c5 |
| scan shift, reset from unknown, BIST from the TAP on the final netlist | pass | pass, 14 of 14 macros | own checks, whole sign-off run, 633d2c5 |
| hand-off views read back | within 1 ps | 102 of 102 slacks, largest difference 0.000 ps | views in the whole sign-off run, 633d2c5 |
| timing models of four modes at three corners, in a small top | within 15 ps below, 2 ps above flat | 13.0 ps below, 1.2 ps above at most | views in the whole sign-off run, 633d2c5 |
| four copies in N, FN, FS, S by the placement rule | every pad over its own rail, every pin on a track | 24 of 24 pads, 835 of 835 pins in each | views in the whole sign-off run, 633d2c5 |
| hand-off GDS is the signed-off GDS | same SHA-256 | d20693055f3337d6 in both | `make handoff-check`, whole sign-off run, 633d2c5 |
| cells | about 50,000 planned | 71,071 after synthesis at 12 lanes, 86,276 placed | whole sign-off run, 633d2c5 |

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs the model's own tests, the testbench's bad inputs, the
sign-off command's lock, design, bench, mutants and coverage checks, the flow through global placement with its floorplan and
threshold checks, the chain and feed-point checks on their bad inputs, the netlist reset and BIST simulations with their bad
inputs, the equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout. Beside those it
runs, for `lsa16`, the sign-off command's lock, design, bench, mutants and coverage checks, the flow through global placement
with its checks, the equivalence of its placed netlist with the RTL and the early sign-off of its placed layout. The two
designs run side by side, each step into its own log under `build/ci/logs`. It ends with a line `N passed, N failed`.

For `lsa16`, CI leaves out the netlist simulations, the bad inputs of the floorplan, chain and feed-point checks (the
scripts are the same as `lsa`'s) and everything after global placement. The netlist simulations run in its whole sign-off
run (`make DESIGN=lsa16 signoff`), and the rest of the flow with its own checks in the same run.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make stitch`, `make place-detail` | the flow up to detailed placement, stage by stage, in `build/lsa` |
| `make cts`, `make route`, `make eco`, `make gds`, `make final` | clock trees, routing, repair of the routed layout, GDS, picture and feed points |
| `make signoff` | both designs in one go: each design's flow to GDS, the project's own checks on its final netlist, its views and their read-back, the sign-off command (`SIGNOFF_ARGS="-j 6 --record"` passes options to it) and the hand-off check of its GDS. The two layouts and their checks build side by side, and the two sign-off runs take turns. `make DESIGN=lsa signoff` or `make DESIGN=lsa16 signoff` does one design |
| `make final-checks` | the project's own checks alone: reset and BIST netlist simulations, scan shift through all 24 chains, SLVT share, chain and stitching-wire checks, the lockup latch paths, and the views with their read-back, each with its bad input |
| `make views` | the hand-off views from the final layout into `build/views` (`build/views_lsa16` for `lsa16`, with `lsa16` in every file name): GDS, LEF abstract, Liberty of every mode at the slow, typical and fast corners, netlist with and without supply pins, SPEF by corner, SDC by mode, and the delay of the `scan_en` tree |
| `make views-check`, `make views-check-bad` | reads the views back in small tops (the models, and four copies under a bump grid) and in timing sessions, and the same on spoilt views, which must fail |
| `make handoff-check`, `make handoff-check-bad` | after a sign-off run, compares the views' GDS with the one the run read, and a changed copy, which must fail |
| `make scan-chains-doc`, `make pin-table` | rewrite `doc/scan_chains.txt` from the final layout and the pin tables of the integration notes from the LEF abstract (`PIN_LAYOUT=build/views/lsa.lef`; with `DESIGN=lsa16`, `PIN_LAYOUT=build/views_lsa16/lsa16.lef`) |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |
| `make DESIGN=lsa16 ...` | the same targets for the 16-lane derivative `lsa16`, in `build/lsa16`, with `flow/config_lsa16.tcl`, `constraints/lsa16_*.sdc` and `signoff/lsa16.toml` |
| `python3 tb/run_bench.py` | every run of the bench list, locally (`--design design_lsa16.json` for `lsa16`) |
| `make bench-wrap` | the testbench run `tbase_wrap` on its own, outside `make ci`: the time base's natural wrap after 2**27 cycles, a sync in the cycle where it wraps, marker pairs and sweeper visits across it (about 3 minutes on the RTL; `WRAP_NETLIST=` runs it on a netlist instead) |
| `make bench-wrap-bad` | the same run on expected results that take the sync at the wrap for a jump, which must fail |
| `python3 model/gen_vectors.py` | rewrites the testbench vectors from the reference model |

Make `build/` a link to a folder with room (the flow needs about 2 GB, the sign-off run more). Runs pin their thread count
with `NPROC` (default 8). A whole sign-off run takes about two hours on 6 cores and up to 30 GB of memory.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also needs
Verilator, Yosys, OpenROAD and KLayout, and the team's synthesis, place-and-route, simulation and equivalence tools.
`tools/README.rst` gives their versions and which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `lsa`, and `lsa16`, which holds it at 16 lanes |
| `views/` | the simulation models of the two SRAMs: `fakeram7_64x256`, which the kit lacks, and `fakeram_256x128` with a plain write; with `LSA_MACRO_FAULTS` defined, the testbench can stick a bit of their read data |
| `model/` | the Python reference model and the vector generator |
| `tb/` | the self-checking testbench and its vectors |
| `constraints/` | SDC by mode: `func`, `mbist`, `scan_shift`, `scan_capture` |
| `flow/` | layout scripts by stage |
| `tools/` | tool commands |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, supply feed points and the pending list |
| `doc/` | specification, interface, physical design, integration notes, TAP guide, design review and scan chain description |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | bad inputs that the project's checks must fail on, and their tests |
