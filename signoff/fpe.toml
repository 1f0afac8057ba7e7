include = ["signoff/fpe.limits.toml", "signoff/fpe_bumps.toml"]
design = "design.json"

[files]
synth = "build/fpe/synth.v"
def = "build/fpe/final.def"
gds = "build/fpe/final.gds"

# Release 1.6 gates the SRAM clocks; a gate left open adds about 3 mW.
[[goal]]
figure = "power_mw"
max = 80.0

# The block's share of the IR-drop limit, leaving at least 0.6% to the modem top's grid.
[[goal]]
figure = "ir_drop_pct"
max = 2.4

[[mode]]
name = "func"
sdc = ["constraints/fpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
