# paduasoy-LSA sign-off configuration of the 16-lane derivative lsa16, the block at NUM_LANES = 16
include = ["signoff/lsa16.limits.toml", "signoff/lsa16.feeds.toml"]
design = "design_lsa16.json"
patience = 3

# the layout folder; a run on a saved copy of the layout gives -D layout=FOLDER
[vars]
layout = "build/lsa16"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# macros
[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/lsa16_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsa16_mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lsa16_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/lsa16_scan_capture.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# scan chain ports in the functional modes, where nothing outside drives or reads them; half a
# clk period outside keeps their path to the chains short
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.47]

# the tester's budget on every port in the scan modes
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave ignores burst and protection, and treats BUSY as IDLE, as the interface states"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lsa.u_ahb.ahb_req", "u_lsa.u_regs.state_q", "u_lsa.u_mbist.busy_q", "u_lsa.u_mbist.done_q", "u_lsa.u_mbist.aborted_q",
        "u_lsa.u_tap.start_toggle_q", "u_lsa.u_tap.stop_toggle_q"]
reason = "four-phase AHB request into clk and its Gray-coded handshake state back into hclk; BIST status into tck; TAP start and stop toggles into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_lsa.u_rst_sync.sync_meta"]
modes = ["func", "mbist"]
reason = "outside scan mode rst_n acts in clk only through its own two-flop synchronizer, on assertion as well as on release"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_lsa.u_mbist.u_trst_sync.sync_meta"]
modes = ["func", "mbist"]
reason = "trst_n reaches the clk domain only through a synchronizer that aborts a running BIST"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_lsa.u_mbist.u_trst_sync.sync_meta"]
modes = ["scan_shift", "scan_capture"]
reason = "the tester times trst_n against tck in the scan modes, and it still reaches clk only through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_lsa.u_rst_sync.sync_q"]
to = ["u_lsa.u_tap.start_toggle_q", "u_lsa.u_tap.stop_toggle_q"]
reason = "the clk reset clears the TAP's BIST request toggles asynchronously, and their change reaches the BIST controller through the toggles' synchronizer while it is in reset or clearing the memories, where it takes no request; the toggles move on tck only at an Update-DR of MBIST_CTRL"

[[crossing]]
scheme = "qualified"
from = ["u_lsa.u_ahb.ahb_addr", "u_lsa.u_ahb.ahb_write", "u_lsa.u_ahb.ahb_wdata"]
to = ["u_lsa.u_regs.addr_q", "u_lsa.u_regs.write_q", "u_lsa.u_regs.wdata_q"]
reason = "held stable by the hclk side while the request is high, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lsa.u_regs.ahb_rdata", "u_lsa.u_regs.ahb_error"]
to = ["u_lsa.u_ahb.hrdata", "u_lsa.u_ahb.hresp"]
reason = "held stable while the handshake state shows acknowledge, and taken in hclk only after that state is synchronized"

[[crossing]]
scheme = "other"
from = ["u_lsa.u_mbist.fail_q"]
to = ["u_lsa.u_tap.dr_shift_q"]
reason = "the fail bits are stable from before done is set until the next start, and done reaches tck through a two-stage synchronizer, so a Capture-DR that shows done also captures settled fail bits"
