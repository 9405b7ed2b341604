# paduasoy-LSA sign-off configuration
include = "signoff/lsa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lsa/synth.v"
def = "build/lsa/final.def"
gds = "build/lsa/final.gds"

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/lsa_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsa_mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lsa_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/lsa_scan_capture.sdc"]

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

# the tester's budget on every port in the scan modes
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
