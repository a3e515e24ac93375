include = ["signoff/fvc_top.limits.toml", "signoff/fvc_top.bumps.toml", "signoff/fvc_top.crossings.toml", "signoff/fvc_top.coverage.toml"]
design = "design.json"
patience = 6

# The slice views come from the routed slice; an early run points them at the placed slice with -D slice_views=build/top_abstract.
[vars]
slice_views = "build/fvc_slice/out"

[files]
synth = "build/fvc_top/out/synth.v"
odb = "build/fvc_top/out/final.odb"
gds = "build/fvc_top/out/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/fvc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fvc_top_shift.sdc"]

# MACROS
[[macro]]
name = "fvc_slice"
lef = "$slice_views/fvc_slice.lef"
gds = "build/fvc_slice/out/final.gds"
lib = { slow = "$slice_views/fvc_slice_slow.lib", typical = "$slice_views/fvc_slice_typical.lib", fast = "$slice_views/fvc_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# The shipped model of the two-port register file has other pins than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The platform ships only an empty stub for this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes no bursts and acts on htrans[1] alone; bit 0 only tells SEQ from NONSEQ and BUSY from IDLE"
