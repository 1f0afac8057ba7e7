include = ["signoff/fpe.limits.toml", "signoff/fpe_bumps.toml"]
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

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

# FROZEN LAYOUT
# The ECO starts from release 1.4's routed design, which make rebuilds unchanged. Every cell,
# the fill and the clock tree stay, and only M1 to M4 with V1 to V3 may change.
[frozen]
start = "build/fpe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of release 1.4, routed on M2 to M4"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 43
