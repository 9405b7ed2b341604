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

The RTL on main mends five faults of release 1.1, in both designs. The faults were receives of the old epoch lost at a
time-base jump, stale entries that outlived the two-bit epoch tag, histogram update queues that overran above the marker
rate, a held skew reference forced in by a full queue in `lsa`, and a memory BIST started by a TAP reset. Each has a
bench case that fails on release 1.1 and passes now (Five RTL faults of release 1.1 record under `runs/`). It also mends a
fault of the mended RTL of 65017b9: a transmit into a full bucket just after a time-base jump retired the younger of two
old entries, so that a receive of that entry still in the merge was lost. The match bank now orders a full bucket's entries
by epoch and then by stamp, and the part `full_bucket_jump` of the run `wraps` fails on 65017b9 and passes now (A full
bucket after a time-base jump record under `runs/`). A later fault of that order is mended too: two entries of one older
epoch whose time base wrapped by itself between their transmits were ordered by their stamps as plain numbers, so the
younger went. The bank now orders them by the gap between their stamps mod 2**27, and the testbench run `bucket_wrap`,
which reaches the natural wrap, fails on c00c297 and passes now (A full bucket across the natural wrap of the time base
record under `runs/`). Both layouts were built anew from this RTL in their fixed outlines. No ECO or metal patch applies,
and none from an earlier layout remains in the tree.

`lsa` is signed off and `lsa16` is not. `make signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"` ran from a clean checkout of
f445b6c, cloned beside the locked limits, with an empty build folder and an empty home folder, in 188 minutes. It ended
`SIGNOFF PASS lsa: 28 passed` and `SIGNOFF FAIL lsa16 (not signed off): 27 passed; failed: slack`. Frozen, antenna, rebuilt,
levels, faults and record were not applicable (`--record` wrote the figures instead of comparing them). In `lsa16` four
paths from scan inputs to the first flop of their chains miss setup at SS in `func` and `mbist`, by 9.3 ps at worst: the
hold repair left nine to twelve buffers on each, with about 100 ps of hold slack to spare, and the repair stage of the routed
layout read them as met, because its session took an SRAM clock pin that arrives about 50 ps early as the reference of the `clk` port budgets, where the sign-off command took a register. `signoff/pending` lists them. Every own script passed on both designs,
both sets of views were built and read back, and `lsa`'s hand-off check passed; `lsa16`'s did not run after the failed
sign-off. `runs/signoff.csv` holds the figures of that run. CI (`.ci/run` on a clean clone of 128769e, whose tree differs
from this one only in documents and records, with an empty home folder) ended 17 passed, 0 failed in 18 minutes. The
figures below are from that run unless a row says otherwise. No release run (`--release`) has been made on this design, so
no release is named for it yet.

Release 1.1 is commit e4325fc, and its layouts are those of the whole run of a05f815 (Whole sign-off run of both designs
record under `runs/`). It added `lsa16` and left `lsa` as released in 1.0.1. Its release runs passed on both designs
(`SIGNOFF PASS lsa16: 29 passed` and `SIGNOFF PASS lsa: 29 passed`, record 20 of 20). Release 1.0.1 is commit 96abae8,
signed off from a clean checkout of 633d2c5 with the RTL frozen at b43248e. It changed the layout of release 1.0
(f70898a) in two places, each for a check of its hand-off views that failed on it (Scan enable timing and pin widths
record under `runs/`). The scan modes time the change of `scan_en` with the tester's budget, and every signal pin is two
tracks wider, so that a routing track runs through it in every orientation of a copy.

Closed: the specification, interface and design review; the reference model and the self-checking testbench (12 runs in
the bench list, and `tbase_wrap` and `bucket_wrap` on their own, all passing on the mended RTL at both lane counts); constraints by mode,
with `scan_en` timed in the scan modes and the lockup latch exceptions written from the latch cells; the flow from
synthesis through scan stitching, clock trees, routing, the routed-layout repair stage and the GDS, with every register
paired by name with the RTL; the power grid, its supply feed points and the static drop; the kit's DRC deck on the
sampled windows; the project's own checks on the final netlist; the hand-off views (`make views`) for copies in N, FN,
FS and S placed by the placement rule, with timing models of every mode and corner, and their read-back; the integration
notes; the whole sign-off run of the mended design for `lsa`.

Open:

- `lsa16` fails sign-off on the layout of f445b6c, by four scan-input paths that miss setup by up to 9.3 ps (Status, and
  Open for `lsa16` below).
- No release run has been made on the mended design (above). It takes about 60 minutes for `lsa` and 100 for `lsa16`.
- The DRC deck runs on 120 of the die's 600 windows, so the rest of the die has not been checked by it.
- Views: the three SPEF files are one extraction, and the models hold no power. An output path reads up to 21.2 ps less
  slack through a model than in the block's flat timing, which counts clock reconvergence credit that a model cannot
  hold. Without that credit the models are within 0.31 ps below and 1.08 ps above flat timing (bound 15 and 2 ps). The
  drop of a mirrored copy was not analysed on its own, and a copy placed off the placement rule needs its supply pins
  and feed points derived again. The SRAMs have typical views only.
- The alignment of `clk`, `hclk` and `tck` at the pins in the scan modes is not timed beyond the clock uncertainty.
- Known weaknesses: `lsa`'s mutant 98 survives (the AHB read data loaded while no read answer is due, which the
  interface leaves free). `lsa16`'s control mutant 92 survives too (19 of 20, bar 14): it sticks the epoch compare of
  one entry of a bucket in match bank 1, so that entry keeps any old epoch through the 64-cycle grace after a jump. The
  bank then drops the bucket's other entry instead, and the shared result port sets the pace either way, so neither the
  set of drops nor their counts in a grace window change. A test that tells it would have to check the order of each
  bank's drops against the cycle model, which the bench does not do. The natural wrap of the time base comes only after
  2**27 cycles, so the testbench runs `tbase_wrap` and `bucket_wrap` stand on their own (`make bench-wrap` and
  `make bench-bucket-wrap`). CI runs both on the RTL at both lane counts, and they pass on the RTL of 299c352 (69 s and 57 s
  in the simulator at 12 lanes, 73 s and 58 s at 16). The sign-off command does not run them, and they have not been run
  on the netlists.
- The bound on the drain of old entries after a jump (`2 * N + 1,088` cycles) and the lag of a skew that waited for its
  reference (`8 * NUM_LANES` cycles) are estimates from the rates, which the bench checks or measures but no proof
  covers. The bench's drain was not measured under continuous traffic at the rate next to a jump. In the whole runs the
  bench's longest drain was 3,997 cycles for 3,000 entries in `lsa` (bound 7,088) and 5,314 cycles for 4,000 in `lsa16`
  (bound 9,088).
- SKEW_LOST counts a restarted slot once however many lanes waited, and a discarded latency once. The lanes that waited
  for a discarded reference show only when their slot restarts. The latency histograms' room is registered a cycle ahead
  and holds their queues at six of eight entries.
- The single receive in the cycle after a sync, which fault 1 also named, passed on release 1.1 in the bench, so that
  part of the fault was not reproduced.
- A full bucket: the gap between two stamps of one older epoch is read correctly while they are less than 2**26 cycles
  apart, which holds for entries within TIMEOUT. An entry past TIMEOUT waits for the sweeper's next visit, so with TIMEOUT
  within that delay of 2**26 (about 1,024 cycles at the specified rate, more while old entries drain) the younger of two
  such entries could go. No run covers that case. A transmit of the old epoch that reaches its bank after the jump was not
  shown at the ports, since the entry it retires is one that the sweeper retires anyway. The full-bucket cases ran at 12
  and 16 lanes, not at 15, because the bench's vectors are written for those two counts.

`signoff/pending` lists every open sign-off item with its figure and reason: the two setup items of `lsa16` above.

## lsa16, the 16-lane derivative

`lsa16` is the block at 16 lanes, so that one copy serves every lane of its group: its top module holds one `lsa` with
`NUM_LANES` = 16 and nothing else, with the clocks, resets, modes, port names, pin sides and port budgets of `lsa` and lane
buses 16 wide. It is built with `make DESIGN=lsa16` into `build/lsa16` and signed off with `signoff/lsa16.toml`, whose
limits are `lsa`'s with a die area of its own. Its layout picture is `runs/lsa16_final_route.png`.

Stage: the RTL of f445b6c is not signed off at 16 lanes. Its whole run failed the slack check by four scan-input paths
(Status, above), and `signoff/pending` lists them. The RTL of 6e8b25c, before the last mend of the full-bucket order, was
signed off at 16 lanes by the whole run of that commit. Release 1.1 (e4325fc) holds its first release, with the RTL before the mends: there `make signoff` from a clean
checkout of a05f815 and the release run on the files of e4325fc ended `SIGNOFF PASS` (First full pass of lsa16 and Whole
sign-off run of both designs records). `lsa16` has hand-off views, read back like `lsa`'s, and a placement rule of its
own (integration notes).

Its outline is derived from its first synthesis with the deeper skew queue (ae87534), as `lsa`'s was, and is fixed from
here on (Physical design, section The 16-lane derivative): 12,185 um2 of cells and 19,966 um2 of macros at 53% and 1.5:1
give a core of 5586 sites by 745 rows, 301.64 x 201.15 um, and with the four-row margin a die of 303.80 x 203.31 um,
**61,766 um2**. The RTL of f445b6c synthesizes to 12,399 um2 of cells, 53.3% in that core.

The design review of the derivative plan found one RTL fault at 16 lanes (case D1): a starved skew drain let a held
reference be forced in by a full four-entry queue, and a lane was binned against the wrong reference. The skew unit's queue
holds `NUM_LANES + 2` entries above 12 lanes (ae87534), with its read defined at the pointer values it never reaches
(94cecb5), and `lsa` at 12 lanes keeps its four entries.

| Target | Limit | `lsa16` | Run, commit |
|---|---|---|---|
| Clock, setup slack in all four modes at SS, TT and FF | 0.941 ns, at least 0 | **missed**: -9.3 ps in `func` and `mbist` at SS, from `scan_in[1]` to the first flop of its chain (four chain heads miss, 19.6 ps in all); 0.0 ps at the borrowing lockup latch `scan_lockup_13_2` after `tdo_q` in the scan modes | whole run, f445b6c |
| Setup slack on flops, SS | at least 0 | `func` and `mbist` +32.7 ps from flop to flop (`u_lsa.u_regs.state_q[2]` to `addr_q[2]`), with the scan-input misses above; `scan_shift` and `scan_capture` +4,438.2 ps (`u_lsa.u_tap.state_q[1]` to `tdo_q`) | whole run, f445b6c |
| Hold slack, every mode | at least 0 | +18.5 ps SS, +13.0 ps TT, +7.1 ps FF | whole run, f445b6c |
| Change of `scan_en`, scan modes | at least 0 | setup +5,890 ps on the rising-edge flops and +2,190 ps at `tdo_q` at SS; hold +85.8 ps at FF | whole run, f445b6c |
| BIST request toggles cleared from the `rst_n` synchronizer | at least 0 | recovery +773.4 ps against its 941 ps bound in `func` and `mbist` at SS; in the scan modes recovery +9,534.1 ps at SS, removal +180.7 ps at FF | whole run, f445b6c |
| Port register clock spread (`clk`, SS) | 30 ps from the mean | 7.3 ps over 931 registers (9.2 ps in the scan modes, over 21,813) | whole run, f445b6c |
| Slew, capacitance, fanout | within the limits | pass in every mode and corner | whole run, f445b6c |
| Static drop per rail | 2.4% | VDD 2.25%, VSS 1.85%, at 133.5 mW (workload, TT) | whole run, f445b6c |
| Routing | 0 violations, opens, shorts | 0, 761,879 um of wire | whole run, f445b6c |
| DRC deck | 0 markers beyond a stock block's rules | 0, on 131 of the die's 651 windows | whole run, f445b6c |
| LVS | pass | pass (metal and vias traced to the cells' pins) | whole run, f445b6c |
| Die area | 61,706 to 61,826 um2 | 61,766 um2 | whole run, f445b6c |
| Scan | 24 chains within 10 flops, lockup latches | 24 chains of 915 to 916 flops, five lockup latches, all 24 shift on the final netlist | own checks, whole run, f445b6c |
| Stitching wire | under 5% of routed wire | 4.30% (32,771 um) | own checks, whole run, f445b6c |
| SLVT share | at most 32% | 6.1% of 104,980 cells | own checks, whole run, f445b6c |
| Utilization, aspect | 53% starting, 1.5:1 | 53.3%, 1.500, 59.8% placed | own checks and sign-off, whole run, f445b6c |
| Line and branch coverage | 90% | 99.3%, 98.2% | whole run, f445b6c |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 30 of 30 (2 more proved equivalent), 19 of 20; survivor 92 (Status, Open) | whole run, f445b6c |
| Registers proved against the RTL | all | 21,978 of 21,978 | whole run, f445b6c |
| Bench at 16 lanes | every run passes | 12 runs pass; `tbase_wrap` and `bucket_wrap` pass on the RTL | whole run, f445b6c; CI at 128769e |
| Netlist simulation | every run on both netlists, four starts | 24 of 24 | whole run, f445b6c |
| Hand-off views read back | within 1 ps | 102 of 102 slacks, largest difference 0.000 ps | views in the whole run, f445b6c |
| Timing models of four modes at three corners, in a small top | within 15 ps below, 2 ps above flat | 0.17 ps below, 0.85 ps above at most, against flat timing without clock reconvergence credit (up to 19.8 ps, which a model cannot hold) | views in the whole run, f445b6c |
| Four copies in N, FN, FS, S by the placement rule | every pad over its own rail, every pin on a track | 24 of 24 pads, 1,043 of 1,043 pins in each | views in the whole run, f445b6c |
| Hand-off GDS is the signed-off GDS | same SHA-256 | not checked: the check runs after a passing sign-off (GDS 608868a383cf2fcf) | whole run, f445b6c |
| Cells | at most 150,000 | 80,958 after synthesis, 104,980 placed | whole run, f445b6c |
| Sign-off verdict | `SIGNOFF PASS` | **`SIGNOFF FAIL`**, 27 passed, slack failed | whole run, f445b6c |

Closed for `lsa16`: the specification's Sizing section and the interface at 16 lanes; review cases D1 and D2; the bench at
16 lanes, its bad inputs (`tb/run_bench.py --cases --design design_lsa16.json`), `tbase_wrap` and `bucket_wrap` on the
RTL; the outline, now a locked limit, and the floorplan; the flow to GDS with scan, clock trees, routing and the repair
stage; the hand-off views and their read-back, the placement rule and the integration notes; every own check on the layout
of f445b6c; CI for both designs.

Open for `lsa16`:

- Sign-off of the RTL of f445b6c: the paths from `scan_in[0]`, `scan_in[1]`, `scan_in[3]` and `scan_in[6]` to the first
  flops of their chains miss setup at SS in `func` and `mbist` by up to 9.3 ps. Each carries nine to twelve hold buffers and
  keeps about 100 ps of hold slack at FF in every mode. The repair stage of the routed layout read them as met, because it
  took an SRAM clock pin as the reference of the `clk` port budgets (Status). The mend, not yet written, is a repair stage
  that times the budgets against the sign-off command's reference register and an ECO that takes out the spare hold
  buffers, followed by a new sign-off run of `lsa16`.
- No release run has been made on the mended design.
- Mutant 93's change applied to entry 1 of a bucket cannot be told at the ports: every write of a bucket writes both
  entries' keys, so an operation two cycles behind a transmit into entry 1 always reads the right key. The draw does not
  hold that variant.
- Above the specified marker rate a bank's queue can overflow, and a lost receive is counted nowhere until its entry
  times out (Interface specification, section Marker events).
- The DRC deck runs on 131 of the die's 651 windows. The SRAMs have typical timing views only, so the figures that touch
  them are estimates, and their power is only what their views state. The models hold no power, and the drop of a
  mirrored copy was not analysed on its own.
- `tbase_wrap` and `bucket_wrap` have not run on the netlists of `lsa16`.

## Outline

The frozen netlist of b43248e has 10,736 um2 of standard cells and 19,966 um2 of macros. At 53% starting utilization and
1.5:1 that gave a core of 5459 sites by 728 rows, 294.79 x 196.56 um (57,943 um2), and, with a 1.08 um margin, a die of
296.95 x 198.72 um, 59,009 um2. The outline is now fixed at these figures (`flow/config.tcl`), and the specification's
limits hold the die area to it. Synthesis of the RTL of f445b6c with the RTL's register names gives 10,905 um2 of cells, 53.3% in
that core.

## Targets

Each figure names the run that made it. The whole sign-off run of the mended design is recorded in the A full bucket across the
natural wrap of the time base record under `runs/`, with its figures in `runs/signoff.csv`. Figures that touch the SRAMs rest on their
typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 28 ps uncertainty | slack >= 0 at 0.941 ns | 0.0 ps at the borrowing lockup latch `scan_lockup_14_2`; +43.5 ps on flops (`g_lane[5].u_rx_stamp.capture_phase[1]` to `hold_ts[31]`) | whole run, f445b6c |
| hold in every mode | slack >= 0 | +19.9, +13.5, +7.1 ps at the slow, typical and fast corners | whole run, f445b6c |
| setup and hold in `mbist`, `scan_shift`, `scan_capture` | slack >= 0 | pass at every corner; in the scan modes +4,466.1 ps of setup on flops at SS (`u_tap.state_q[3]` to `tdo_q`) | whole run, f445b6c |
| change of `scan_en` against the 10 ns tester cycle and its 2 ns budget | slack >= 0 | setup +6,129 ps on the rising-edge flops and +2,280 ps at `tdo_q`, which captures on the falling edge of `tck`, at SS; hold +27.2 ps at FF | whole run, f445b6c |
| BIST request toggles cleared from the `rst_n` synchronizer | slack >= 0 | recovery +883.7 ps against its 941 ps bound in `func` and `mbist` at SS; in the scan modes recovery +9,713.9 ps at SS and removal +94.7 ps at FF | whole run, f445b6c |
| port registers against the mean clock arrival | within 30 ps | 9.9 ps over 722 registers (14.3 ps in the scan modes, over 18,764 registers) | whole run, f445b6c |
| static drop per rail at the workload's power | 2.4% | 2.08% VDD, 1.84% VSS at 130.2 mW | whole run, f445b6c |
| die area, outline fixed at RTL freeze | 58,950 to 59,070 um2 | 59,009 um2 | whole run, f445b6c |
| router DRC, opens, shorts | 0 | 0, 708,974 um of wire | whole run, f445b6c |
| deck DRC, beyond a stock block's rules | 0 | 0 in 120 of 600 windows | whole run, f445b6c |
| LVS | clean | pass (SRAMs as black boxes) | whole run, f445b6c |
| markers every 32 cycles on every lane, both directions | 32 cycles, 0 lost | 32 cycles, 0 lost | bench `+test=workload`, whole run, f445b6c |
| receive marker to east result port | 10 cycles | 9 cycles | bench `+test=latency`, whole run, f445b6c |
| coverage of lines and branches | 90% | 99.5%, 99.1% | whole run, f445b6c |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | whole run, f445b6c |
| registers proved against the RTL | all | 18,929 of 18,929, no `[[retimed]]` entry | whole run, f445b6c |
| placed trial layout (before the clock tree) | WNS >= -47 ps | 0.0 ps, TNS 0 | flow's detailed placement, whole run, f445b6c |
| SLVT share of cells | at most 32% | 4.3% of 88,703 cells | own check on the final layout, whole run, f445b6c |
| starting utilization, aspect | 53%, 1.5:1 | 53.3% in the fixed core, 1.500 (58.5% after routing) | own check and sign-off, whole run, f445b6c |
| scan chains | 24, lengths within 10 flops | 24 of 788 to 789 flops, five lockup latches | own check on the final layout, whole run, f445b6c |
| stitching wire | under 5% of routed wire | 3.95% (27,988 um) | own check on the final layout, whole run, f445b6c |
| scan shift, reset from unknown, BIST from the TAP on the final netlist | pass | pass, 24 of 24 chains, 14 of 14 macros | own checks, whole run, f445b6c |
| hand-off views read back | within 1 ps | 102 of 102 slacks, largest difference 0.000 ps | views in the whole run, f445b6c |
| timing models of four modes at three corners, in a small top | within 15 ps below, 2 ps above flat | 0.22 ps below, 0.74 ps above at most, against flat timing without clock reconvergence credit (up to 26.4 ps, which a model cannot hold) | views in the whole run, f445b6c |
| four copies in N, FN, FS, S by the placement rule | every pad over its own rail, every pin on a track | 24 of 24 pads, 835 of 835 pins in each | views in the whole run, f445b6c |
| hand-off GDS is the signed-off GDS | same SHA-256 | 11764c12b1866efc in both | `make handoff-check`, whole run, f445b6c |
| cells | about 50,000 planned | 72,493 after synthesis at 12 lanes, 88,703 placed | whole run, f445b6c |

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs the model's own tests, the testbench's bad inputs, the
sign-off command's lock, design, bench, mutants and coverage checks, the flow through global placement with its floorplan and
threshold checks, the chain and feed-point checks on their bad inputs, the netlist reset and BIST simulations with their bad
inputs, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and the bench runs
`tbase_wrap` and `bucket_wrap`, which reach the natural wrap of the time base. Beside those it
runs, for `lsa16`, the sign-off command's lock, design, bench, mutants and coverage checks, the flow through global placement
with its checks, the equivalence of its placed netlist with the RTL, the early sign-off of its placed layout and the two
natural-wrap runs. The two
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
| `make bench-wrap` | the testbench run `tbase_wrap` on its own: the time base's natural wrap after 2**27 cycles, a sync in the cycle where it wraps, marker pairs and sweeper visits across it (about 2 minutes on the RTL; `WRAP_NETLIST=` runs it on a netlist instead) |
| `make bench-bucket-wrap` | the testbench run `bucket_wrap` on its own: full buckets of two entries stamped on both sides of the natural wrap, met by a transmit of the next epoch after a jump |
| `make bench-wrap-bad` | the same run on expected results that take the sync at the wrap for a jump, which must fail |
| `python3 model/gen_vectors.py` | rewrites the testbench vectors from the reference model |

Make `build/` a link to a folder with room (the flow needs about 2 GB, the sign-off run more). Runs pin their thread count
with `NPROC` (default 8). `make signoff` of both designs took 187 minutes with `-j 6` and needs up to 30 GB of memory; one design alone took 123 minutes (`lsa16`).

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
