include = "signoff/ribwort_mpcp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ribwort_mpcp.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "dual_clock_ram_128x64"
lef = "macros/dual_clock_ram_128x64.lef"
lib = { typical = "macros/dual_clock_ram_128x64.lib" }
model = ["macros/dual_clock_ram_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[rebuilt]]
committed = "macros/dual_clock_ram_128x64.*"
built = "build/synth/macros/dual_clock_ram_128x64.*"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after the first global placement"
