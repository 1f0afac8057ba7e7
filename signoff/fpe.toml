include = "signoff/fpe.limits.toml"
design = "design.json"

[files]
synth = "build/fpe/synth.v"
def = "build/fpe/final.def"
gds = "build/fpe/final.gds"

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

# STATIC IR DROP
# The feed points of the bump model are written by flow/bumps.py from the routed DEF (make bumps).
[power]
# VDD: 15 bumps, 105 feed points
sources.VDD = [
    ["M9", 28.580, 12.795], ["M9", 28.580, 16.795], ["M9", 28.580, 20.795], ["M9", 28.580, 24.795],
    ["M9", 28.580, 28.795], ["M9", 17.780, 12.795], ["M9", 17.780, 16.795], ["M9", 17.780, 20.795],
    ["M9", 17.780, 24.795], ["M9", 17.780, 28.795], ["M9", 71.780, 12.795], ["M9", 71.780, 16.795],
    ["M9", 71.780, 20.795], ["M9", 71.780, 24.795], ["M9", 71.780, 28.795], ["M9", 125.780, 12.795],
    ["M9", 125.780, 16.795], ["M9", 125.780, 20.795], ["M9", 125.780, 24.795], ["M9", 125.780, 28.795],
    ["M9", 114.980, 12.795], ["M9", 114.980, 16.795], ["M9", 114.980, 20.795], ["M9", 114.980, 24.795],
    ["M9", 114.980, 28.795], ["M9", 168.980, 12.795], ["M9", 168.980, 16.795], ["M9", 168.980, 20.795],
    ["M9", 168.980, 24.795], ["M9", 168.980, 28.795], ["M9", 222.980, 12.795], ["M9", 222.980, 16.795],
    ["M9", 222.980, 20.795], ["M9", 222.980, 24.795], ["M9", 222.980, 28.795], ["M9", 28.580, 62.795],
    ["M9", 28.580, 66.795], ["M9", 28.580, 70.795], ["M9", 28.580, 74.795], ["M9", 28.580, 78.795],
    ["M9", 17.780, 62.795], ["M9", 17.780, 66.795], ["M9", 17.780, 70.795], ["M9", 17.780, 74.795],
    ["M9", 17.780, 78.795], ["M9", 71.780, 62.795], ["M9", 71.780, 66.795], ["M9", 71.780, 70.795],
    ["M9", 71.780, 74.795], ["M9", 71.780, 78.795], ["M9", 125.780, 62.795], ["M9", 125.780, 66.795],
    ["M9", 125.780, 70.795], ["M9", 125.780, 74.795], ["M9", 125.780, 78.795], ["M9", 114.980, 62.795],
    ["M9", 114.980, 66.795], ["M9", 114.980, 70.795], ["M9", 114.980, 74.795], ["M9", 114.980, 78.795],
    ["M9", 168.980, 62.795], ["M9", 168.980, 66.795], ["M9", 168.980, 70.795], ["M9", 168.980, 74.795],
    ["M9", 168.980, 78.795], ["M9", 222.980, 62.795], ["M9", 222.980, 66.795], ["M9", 222.980, 70.795],
    ["M9", 222.980, 74.795], ["M9", 222.980, 78.795], ["M9", 28.580, 112.795], ["M9", 28.580, 116.795],
    ["M9", 28.580, 120.795], ["M9", 28.580, 124.795], ["M9", 28.580, 128.795], ["M9", 17.780, 112.795],
    ["M9", 17.780, 116.795], ["M9", 17.780, 120.795], ["M9", 17.780, 124.795], ["M9", 17.780, 128.795],
    ["M9", 71.780, 112.795], ["M9", 71.780, 116.795], ["M9", 71.780, 120.795], ["M9", 71.780, 124.795],
    ["M9", 71.780, 128.795], ["M9", 125.780, 112.795], ["M9", 125.780, 116.795], ["M9", 125.780, 120.795],
    ["M9", 125.780, 124.795], ["M9", 125.780, 128.795], ["M9", 114.980, 112.795], ["M9", 114.980, 116.795],
    ["M9", 114.980, 120.795], ["M9", 114.980, 124.795], ["M9", 114.980, 128.795], ["M9", 168.980, 112.795],
    ["M9", 168.980, 116.795], ["M9", 168.980, 120.795], ["M9", 168.980, 124.795], ["M9", 168.980, 128.795],
    ["M9", 222.980, 112.795], ["M9", 222.980, 116.795], ["M9", 222.980, 120.795], ["M9", 222.980, 124.795],
    ["M9", 222.980, 128.795],
]
# VSS: 15 bumps, 105 feed points
sources.VSS = [
    ["M9", 46.980, 37.795], ["M9", 46.980, 41.795], ["M9", 46.980, 45.795], ["M9", 46.980, 49.795],
    ["M9", 46.980, 53.795], ["M9", 100.980, 37.795], ["M9", 100.980, 41.795], ["M9", 100.980, 45.795],
    ["M9", 100.980, 49.795], ["M9", 100.980, 53.795], ["M9", 90.180, 37.795], ["M9", 90.180, 41.795],
    ["M9", 90.180, 45.795], ["M9", 90.180, 49.795], ["M9", 90.180, 53.795], ["M9", 144.180, 37.795],
    ["M9", 144.180, 41.795], ["M9", 144.180, 45.795], ["M9", 144.180, 49.795], ["M9", 144.180, 53.795],
    ["M9", 198.180, 37.795], ["M9", 198.180, 41.795], ["M9", 198.180, 45.795], ["M9", 198.180, 49.795],
    ["M9", 198.180, 53.795], ["M9", 252.180, 37.795], ["M9", 252.180, 41.795], ["M9", 252.180, 45.795],
    ["M9", 252.180, 49.795], ["M9", 252.180, 53.795], ["M9", 241.380, 37.795], ["M9", 241.380, 41.795],
    ["M9", 241.380, 45.795], ["M9", 241.380, 49.795], ["M9", 241.380, 53.795], ["M9", 46.980, 87.795],
    ["M9", 46.980, 91.795], ["M9", 46.980, 95.795], ["M9", 46.980, 99.795], ["M9", 46.980, 103.795],
    ["M9", 100.980, 87.795], ["M9", 100.980, 91.795], ["M9", 100.980, 95.795], ["M9", 100.980, 99.795],
    ["M9", 100.980, 103.795], ["M9", 90.180, 87.795], ["M9", 90.180, 91.795], ["M9", 90.180, 95.795],
    ["M9", 90.180, 99.795], ["M9", 90.180, 103.795], ["M9", 144.180, 87.795], ["M9", 144.180, 91.795],
    ["M9", 144.180, 95.795], ["M9", 144.180, 99.795], ["M9", 144.180, 103.795], ["M9", 198.180, 87.795],
    ["M9", 198.180, 91.795], ["M9", 198.180, 95.795], ["M9", 198.180, 99.795], ["M9", 198.180, 103.795],
    ["M9", 252.180, 87.795], ["M9", 252.180, 91.795], ["M9", 252.180, 95.795], ["M9", 252.180, 99.795],
    ["M9", 252.180, 103.795], ["M9", 241.380, 87.795], ["M9", 241.380, 91.795], ["M9", 241.380, 95.795],
    ["M9", 241.380, 99.795], ["M9", 241.380, 103.795], ["M9", 46.980, 137.795], ["M9", 46.980, 141.795],
    ["M9", 46.980, 145.795], ["M9", 46.980, 149.795], ["M9", 46.980, 153.795], ["M9", 100.980, 137.795],
    ["M9", 100.980, 141.795], ["M9", 100.980, 145.795], ["M9", 100.980, 149.795], ["M9", 100.980, 153.795],
    ["M9", 90.180, 137.795], ["M9", 90.180, 141.795], ["M9", 90.180, 145.795], ["M9", 90.180, 149.795],
    ["M9", 90.180, 153.795], ["M9", 144.180, 137.795], ["M9", 144.180, 141.795], ["M9", 144.180, 145.795],
    ["M9", 144.180, 149.795], ["M9", 144.180, 153.795], ["M9", 198.180, 137.795], ["M9", 198.180, 141.795],
    ["M9", 198.180, 145.795], ["M9", 198.180, 149.795], ["M9", 198.180, 153.795], ["M9", 252.180, 137.795],
    ["M9", 252.180, 141.795], ["M9", 252.180, 145.795], ["M9", 252.180, 149.795], ["M9", 252.180, 153.795],
    ["M9", 241.380, 137.795], ["M9", 241.380, 141.795], ["M9", 241.380, 145.795], ["M9", 241.380, 149.795],
    ["M9", 241.380, 153.795],
]
