include = "signoff/iex.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iex/1_synth.v"
odb = "build/iex/6_final.odb"
gds = "build/iex/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"
