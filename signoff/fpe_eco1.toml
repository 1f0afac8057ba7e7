include = ["signoff/fpe.limits.toml", "signoff/fpe_bumps.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
# The ECO starts from release 1.2's routed design, which make rebuilds unchanged.
[frozen]
start = "build/fpe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_216463_", "_216462_", "_196734_", "_196735_", "_196736_", "_196737_", "_196738_",
    "_196739_", "_196740_", "_196741_", "_196742_", "_196743_", "_196744_", "_196745_", "_196746_", "_196747_",
    "_196748_", "_196749_", "_196750_", "_196751_", "_196752_", "_196753_"]
reason = "the old comparator of the first path (22 cells) drives nothing after the change and is removed"

# ECO TARGETS
# Derived in the ECO's run record from the size of the changed cone: 21 new cells, 22 old ones
# and 43 nets of the start that the new cells read.
[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_resized"
max = 44

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 180
