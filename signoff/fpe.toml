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
# VDD: 15 bumps, 225 feed points
sources.VDD = [
    ["M9", 28.080, 12.795], ["M9", 28.080, 16.795], ["M9", 28.080, 20.795], ["M9", 28.080, 24.795],
    ["M9", 28.080, 28.795], ["M9", 22.680, 12.795], ["M9", 22.680, 16.795], ["M9", 22.680, 20.795],
    ["M9", 22.680, 24.795], ["M9", 22.680, 28.795], ["M9", 17.280, 12.795], ["M9", 17.280, 16.795],
    ["M9", 17.280, 20.795], ["M9", 17.280, 24.795], ["M9", 17.280, 28.795], ["M9", 76.680, 12.795],
    ["M9", 76.680, 16.795], ["M9", 76.680, 20.795], ["M9", 76.680, 24.795], ["M9", 76.680, 28.795],
    ["M9", 71.280, 12.795], ["M9", 71.280, 16.795], ["M9", 71.280, 20.795], ["M9", 71.280, 24.795],
    ["M9", 71.280, 28.795], ["M9", 65.880, 12.795], ["M9", 65.880, 16.795], ["M9", 65.880, 20.795],
    ["M9", 65.880, 24.795], ["M9", 65.880, 28.795], ["M9", 125.280, 12.795], ["M9", 125.280, 16.795],
    ["M9", 125.280, 20.795], ["M9", 125.280, 24.795], ["M9", 125.280, 28.795], ["M9", 119.880, 12.795],
    ["M9", 119.880, 16.795], ["M9", 119.880, 20.795], ["M9", 119.880, 24.795], ["M9", 119.880, 28.795],
    ["M9", 114.480, 12.795], ["M9", 114.480, 16.795], ["M9", 114.480, 20.795], ["M9", 114.480, 24.795],
    ["M9", 114.480, 28.795], ["M9", 173.880, 12.795], ["M9", 173.880, 16.795], ["M9", 173.880, 20.795],
    ["M9", 173.880, 24.795], ["M9", 173.880, 28.795], ["M9", 168.480, 12.795], ["M9", 168.480, 16.795],
    ["M9", 168.480, 20.795], ["M9", 168.480, 24.795], ["M9", 168.480, 28.795], ["M9", 163.080, 12.795],
    ["M9", 163.080, 16.795], ["M9", 163.080, 20.795], ["M9", 163.080, 24.795], ["M9", 163.080, 28.795],
    ["M9", 227.880, 12.795], ["M9", 227.880, 16.795], ["M9", 227.880, 20.795], ["M9", 227.880, 24.795],
    ["M9", 227.880, 28.795], ["M9", 222.480, 12.795], ["M9", 222.480, 16.795], ["M9", 222.480, 20.795],
    ["M9", 222.480, 24.795], ["M9", 222.480, 28.795], ["M9", 217.080, 12.795], ["M9", 217.080, 16.795],
    ["M9", 217.080, 20.795], ["M9", 217.080, 24.795], ["M9", 217.080, 28.795], ["M9", 28.080, 62.795],
    ["M9", 28.080, 66.795], ["M9", 28.080, 70.795], ["M9", 28.080, 74.795], ["M9", 28.080, 78.795],
    ["M9", 22.680, 62.795], ["M9", 22.680, 66.795], ["M9", 22.680, 70.795], ["M9", 22.680, 74.795],
    ["M9", 22.680, 78.795], ["M9", 17.280, 62.795], ["M9", 17.280, 66.795], ["M9", 17.280, 70.795],
    ["M9", 17.280, 74.795], ["M9", 17.280, 78.795], ["M9", 76.680, 62.795], ["M9", 76.680, 66.795],
    ["M9", 76.680, 70.795], ["M9", 76.680, 74.795], ["M9", 76.680, 78.795], ["M9", 71.280, 62.795],
    ["M9", 71.280, 66.795], ["M9", 71.280, 70.795], ["M9", 71.280, 74.795], ["M9", 71.280, 78.795],
    ["M9", 65.880, 62.795], ["M9", 65.880, 66.795], ["M9", 65.880, 70.795], ["M9", 65.880, 74.795],
    ["M9", 65.880, 78.795], ["M9", 125.280, 62.795], ["M9", 125.280, 66.795], ["M9", 125.280, 70.795],
    ["M9", 125.280, 74.795], ["M9", 125.280, 78.795], ["M9", 119.880, 62.795], ["M9", 119.880, 66.795],
    ["M9", 119.880, 70.795], ["M9", 119.880, 74.795], ["M9", 119.880, 78.795], ["M9", 114.480, 62.795],
    ["M9", 114.480, 66.795], ["M9", 114.480, 70.795], ["M9", 114.480, 74.795], ["M9", 114.480, 78.795],
    ["M9", 173.880, 62.795], ["M9", 173.880, 66.795], ["M9", 173.880, 70.795], ["M9", 173.880, 74.795],
    ["M9", 173.880, 78.795], ["M9", 168.480, 62.795], ["M9", 168.480, 66.795], ["M9", 168.480, 70.795],
    ["M9", 168.480, 74.795], ["M9", 168.480, 78.795], ["M9", 163.080, 62.795], ["M9", 163.080, 66.795],
    ["M9", 163.080, 70.795], ["M9", 163.080, 74.795], ["M9", 163.080, 78.795], ["M9", 227.880, 62.795],
    ["M9", 227.880, 66.795], ["M9", 227.880, 70.795], ["M9", 227.880, 74.795], ["M9", 227.880, 78.795],
    ["M9", 222.480, 62.795], ["M9", 222.480, 66.795], ["M9", 222.480, 70.795], ["M9", 222.480, 74.795],
    ["M9", 222.480, 78.795], ["M9", 217.080, 62.795], ["M9", 217.080, 66.795], ["M9", 217.080, 70.795],
    ["M9", 217.080, 74.795], ["M9", 217.080, 78.795], ["M9", 28.080, 112.795], ["M9", 28.080, 116.795],
    ["M9", 28.080, 120.795], ["M9", 28.080, 124.795], ["M9", 28.080, 128.795], ["M9", 22.680, 112.795],
    ["M9", 22.680, 116.795], ["M9", 22.680, 120.795], ["M9", 22.680, 124.795], ["M9", 22.680, 128.795],
    ["M9", 17.280, 112.795], ["M9", 17.280, 116.795], ["M9", 17.280, 120.795], ["M9", 17.280, 124.795],
    ["M9", 17.280, 128.795], ["M9", 76.680, 112.795], ["M9", 76.680, 116.795], ["M9", 76.680, 120.795],
    ["M9", 76.680, 124.795], ["M9", 76.680, 128.795], ["M9", 71.280, 112.795], ["M9", 71.280, 116.795],
    ["M9", 71.280, 120.795], ["M9", 71.280, 124.795], ["M9", 71.280, 128.795], ["M9", 65.880, 112.795],
    ["M9", 65.880, 116.795], ["M9", 65.880, 120.795], ["M9", 65.880, 124.795], ["M9", 65.880, 128.795],
    ["M9", 125.280, 112.795], ["M9", 125.280, 116.795], ["M9", 125.280, 120.795], ["M9", 125.280, 124.795],
    ["M9", 125.280, 128.795], ["M9", 119.880, 112.795], ["M9", 119.880, 116.795], ["M9", 119.880, 120.795],
    ["M9", 119.880, 124.795], ["M9", 119.880, 128.795], ["M9", 114.480, 112.795], ["M9", 114.480, 116.795],
    ["M9", 114.480, 120.795], ["M9", 114.480, 124.795], ["M9", 114.480, 128.795], ["M9", 173.880, 112.795],
    ["M9", 173.880, 116.795], ["M9", 173.880, 120.795], ["M9", 173.880, 124.795], ["M9", 173.880, 128.795],
    ["M9", 168.480, 112.795], ["M9", 168.480, 116.795], ["M9", 168.480, 120.795], ["M9", 168.480, 124.795],
    ["M9", 168.480, 128.795], ["M9", 163.080, 112.795], ["M9", 163.080, 116.795], ["M9", 163.080, 120.795],
    ["M9", 163.080, 124.795], ["M9", 163.080, 128.795], ["M9", 227.880, 112.795], ["M9", 227.880, 116.795],
    ["M9", 227.880, 120.795], ["M9", 227.880, 124.795], ["M9", 227.880, 128.795], ["M9", 222.480, 112.795],
    ["M9", 222.480, 116.795], ["M9", 222.480, 120.795], ["M9", 222.480, 124.795], ["M9", 222.480, 128.795],
    ["M9", 217.080, 112.795], ["M9", 217.080, 116.795], ["M9", 217.080, 120.795], ["M9", 217.080, 124.795],
    ["M9", 217.080, 128.795],
]
# VSS: 15 bumps, 225 feed points
sources.VSS = [
    ["M9", 52.380, 37.795], ["M9", 52.380, 41.795], ["M9", 52.380, 45.795], ["M9", 52.380, 49.795],
    ["M9", 52.380, 53.795], ["M9", 46.980, 37.795], ["M9", 46.980, 41.795], ["M9", 46.980, 45.795],
    ["M9", 46.980, 49.795], ["M9", 46.980, 53.795], ["M9", 41.580, 37.795], ["M9", 41.580, 41.795],
    ["M9", 41.580, 45.795], ["M9", 41.580, 49.795], ["M9", 41.580, 53.795], ["M9", 100.980, 37.795],
    ["M9", 100.980, 41.795], ["M9", 100.980, 45.795], ["M9", 100.980, 49.795], ["M9", 100.980, 53.795],
    ["M9", 95.580, 37.795], ["M9", 95.580, 41.795], ["M9", 95.580, 45.795], ["M9", 95.580, 49.795],
    ["M9", 95.580, 53.795], ["M9", 90.180, 37.795], ["M9", 90.180, 41.795], ["M9", 90.180, 45.795],
    ["M9", 90.180, 49.795], ["M9", 90.180, 53.795], ["M9", 149.580, 37.795], ["M9", 149.580, 41.795],
    ["M9", 149.580, 45.795], ["M9", 149.580, 49.795], ["M9", 149.580, 53.795], ["M9", 144.180, 37.795],
    ["M9", 144.180, 41.795], ["M9", 144.180, 45.795], ["M9", 144.180, 49.795], ["M9", 144.180, 53.795],
    ["M9", 138.780, 37.795], ["M9", 138.780, 41.795], ["M9", 138.780, 45.795], ["M9", 138.780, 49.795],
    ["M9", 138.780, 53.795], ["M9", 203.580, 37.795], ["M9", 203.580, 41.795], ["M9", 203.580, 45.795],
    ["M9", 203.580, 49.795], ["M9", 203.580, 53.795], ["M9", 198.180, 37.795], ["M9", 198.180, 41.795],
    ["M9", 198.180, 45.795], ["M9", 198.180, 49.795], ["M9", 198.180, 53.795], ["M9", 192.780, 37.795],
    ["M9", 192.780, 41.795], ["M9", 192.780, 45.795], ["M9", 192.780, 49.795], ["M9", 192.780, 53.795],
    ["M9", 252.180, 37.795], ["M9", 252.180, 41.795], ["M9", 252.180, 45.795], ["M9", 252.180, 49.795],
    ["M9", 252.180, 53.795], ["M9", 246.780, 37.795], ["M9", 246.780, 41.795], ["M9", 246.780, 45.795],
    ["M9", 246.780, 49.795], ["M9", 246.780, 53.795], ["M9", 241.380, 37.795], ["M9", 241.380, 41.795],
    ["M9", 241.380, 45.795], ["M9", 241.380, 49.795], ["M9", 241.380, 53.795], ["M9", 52.380, 87.795],
    ["M9", 52.380, 91.795], ["M9", 52.380, 95.795], ["M9", 52.380, 99.795], ["M9", 52.380, 103.795],
    ["M9", 46.980, 87.795], ["M9", 46.980, 91.795], ["M9", 46.980, 95.795], ["M9", 46.980, 99.795],
    ["M9", 46.980, 103.795], ["M9", 41.580, 87.795], ["M9", 41.580, 91.795], ["M9", 41.580, 95.795],
    ["M9", 41.580, 99.795], ["M9", 41.580, 103.795], ["M9", 100.980, 87.795], ["M9", 100.980, 91.795],
    ["M9", 100.980, 95.795], ["M9", 100.980, 99.795], ["M9", 100.980, 103.795], ["M9", 95.580, 87.795],
    ["M9", 95.580, 91.795], ["M9", 95.580, 95.795], ["M9", 95.580, 99.795], ["M9", 95.580, 103.795],
    ["M9", 90.180, 87.795], ["M9", 90.180, 91.795], ["M9", 90.180, 95.795], ["M9", 90.180, 99.795],
    ["M9", 90.180, 103.795], ["M9", 149.580, 87.795], ["M9", 149.580, 91.795], ["M9", 149.580, 95.795],
    ["M9", 149.580, 99.795], ["M9", 149.580, 103.795], ["M9", 144.180, 87.795], ["M9", 144.180, 91.795],
    ["M9", 144.180, 95.795], ["M9", 144.180, 99.795], ["M9", 144.180, 103.795], ["M9", 138.780, 87.795],
    ["M9", 138.780, 91.795], ["M9", 138.780, 95.795], ["M9", 138.780, 99.795], ["M9", 138.780, 103.795],
    ["M9", 203.580, 87.795], ["M9", 203.580, 91.795], ["M9", 203.580, 95.795], ["M9", 203.580, 99.795],
    ["M9", 203.580, 103.795], ["M9", 198.180, 87.795], ["M9", 198.180, 91.795], ["M9", 198.180, 95.795],
    ["M9", 198.180, 99.795], ["M9", 198.180, 103.795], ["M9", 192.780, 87.795], ["M9", 192.780, 91.795],
    ["M9", 192.780, 95.795], ["M9", 192.780, 99.795], ["M9", 192.780, 103.795], ["M9", 252.180, 87.795],
    ["M9", 252.180, 91.795], ["M9", 252.180, 95.795], ["M9", 252.180, 99.795], ["M9", 252.180, 103.795],
    ["M9", 246.780, 87.795], ["M9", 246.780, 91.795], ["M9", 246.780, 95.795], ["M9", 246.780, 99.795],
    ["M9", 246.780, 103.795], ["M9", 241.380, 87.795], ["M9", 241.380, 91.795], ["M9", 241.380, 95.795],
    ["M9", 241.380, 99.795], ["M9", 241.380, 103.795], ["M9", 52.380, 137.795], ["M9", 52.380, 141.795],
    ["M9", 52.380, 145.795], ["M9", 52.380, 149.795], ["M9", 52.380, 153.795], ["M9", 46.980, 137.795],
    ["M9", 46.980, 141.795], ["M9", 46.980, 145.795], ["M9", 46.980, 149.795], ["M9", 46.980, 153.795],
    ["M9", 41.580, 137.795], ["M9", 41.580, 141.795], ["M9", 41.580, 145.795], ["M9", 41.580, 149.795],
    ["M9", 41.580, 153.795], ["M9", 100.980, 137.795], ["M9", 100.980, 141.795], ["M9", 100.980, 145.795],
    ["M9", 100.980, 149.795], ["M9", 100.980, 153.795], ["M9", 95.580, 137.795], ["M9", 95.580, 141.795],
    ["M9", 95.580, 145.795], ["M9", 95.580, 149.795], ["M9", 95.580, 153.795], ["M9", 90.180, 137.795],
    ["M9", 90.180, 141.795], ["M9", 90.180, 145.795], ["M9", 90.180, 149.795], ["M9", 90.180, 153.795],
    ["M9", 149.580, 137.795], ["M9", 149.580, 141.795], ["M9", 149.580, 145.795], ["M9", 149.580, 149.795],
    ["M9", 149.580, 153.795], ["M9", 144.180, 137.795], ["M9", 144.180, 141.795], ["M9", 144.180, 145.795],
    ["M9", 144.180, 149.795], ["M9", 144.180, 153.795], ["M9", 138.780, 137.795], ["M9", 138.780, 141.795],
    ["M9", 138.780, 145.795], ["M9", 138.780, 149.795], ["M9", 138.780, 153.795], ["M9", 203.580, 137.795],
    ["M9", 203.580, 141.795], ["M9", 203.580, 145.795], ["M9", 203.580, 149.795], ["M9", 203.580, 153.795],
    ["M9", 198.180, 137.795], ["M9", 198.180, 141.795], ["M9", 198.180, 145.795], ["M9", 198.180, 149.795],
    ["M9", 198.180, 153.795], ["M9", 192.780, 137.795], ["M9", 192.780, 141.795], ["M9", 192.780, 145.795],
    ["M9", 192.780, 149.795], ["M9", 192.780, 153.795], ["M9", 252.180, 137.795], ["M9", 252.180, 141.795],
    ["M9", 252.180, 145.795], ["M9", 252.180, 149.795], ["M9", 252.180, 153.795], ["M9", 246.780, 137.795],
    ["M9", 246.780, 141.795], ["M9", 246.780, 145.795], ["M9", 246.780, 149.795], ["M9", 246.780, 153.795],
    ["M9", 241.380, 137.795], ["M9", 241.380, 141.795], ["M9", 241.380, 145.795], ["M9", 241.380, 149.795],
    ["M9", 241.380, 153.795],
]
