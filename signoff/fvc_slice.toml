include = ["signoff/fvc_slice.limits.toml", "signoff/fvc_slice.coverage.toml"]
design = "designs/fvc_slice.json"
patience = 3

[files]
synth = "build/fvc_slice/out/synth.v"
odb = "build/fvc_slice/out/final.odb"
gds = "build/fvc_slice/out/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/fvc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fvc_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# The bench runs the slice inside the top, so the top's own macros need their models here.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# PORT BUDGETS
# Every slice port is registered inside the slice, and the top registers its side too, so the
# outside share covers one flop and the wire across the arm.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
