# STATIC IR DROP
# The feed points of the bump model are written by flow/bumps.py from the routed DEF (make bumps).
[power]
# VDD: 15 bumps, 225 feed points
sources.VDD = [
    ["M9", 38.880, 20.895], ["M9", 38.880, 24.895], ["M9", 38.880, 28.895], ["M9", 38.880, 32.895],
    ["M9", 38.880, 36.895], ["M9", 33.480, 20.895], ["M9", 33.480, 24.895], ["M9", 33.480, 28.895],
    ["M9", 33.480, 32.895], ["M9", 33.480, 36.895], ["M9", 28.080, 20.895], ["M9", 28.080, 24.895],
    ["M9", 28.080, 28.895], ["M9", 28.080, 32.895], ["M9", 28.080, 36.895], ["M9", 87.480, 20.895],
    ["M9", 87.480, 24.895], ["M9", 87.480, 28.895], ["M9", 87.480, 32.895], ["M9", 87.480, 36.895],
    ["M9", 82.080, 20.895], ["M9", 82.080, 24.895], ["M9", 82.080, 28.895], ["M9", 82.080, 32.895],
    ["M9", 82.080, 36.895], ["M9", 76.680, 20.895], ["M9", 76.680, 24.895], ["M9", 76.680, 28.895],
    ["M9", 76.680, 32.895], ["M9", 76.680, 36.895], ["M9", 141.480, 20.895], ["M9", 141.480, 24.895],
    ["M9", 141.480, 28.895], ["M9", 141.480, 32.895], ["M9", 141.480, 36.895], ["M9", 136.080, 20.895],
    ["M9", 136.080, 24.895], ["M9", 136.080, 28.895], ["M9", 136.080, 32.895], ["M9", 136.080, 36.895],
    ["M9", 130.680, 20.895], ["M9", 130.680, 24.895], ["M9", 130.680, 28.895], ["M9", 130.680, 32.895],
    ["M9", 130.680, 36.895], ["M9", 190.080, 20.895], ["M9", 190.080, 24.895], ["M9", 190.080, 28.895],
    ["M9", 190.080, 32.895], ["M9", 190.080, 36.895], ["M9", 184.680, 20.895], ["M9", 184.680, 24.895],
    ["M9", 184.680, 28.895], ["M9", 184.680, 32.895], ["M9", 184.680, 36.895], ["M9", 179.280, 20.895],
    ["M9", 179.280, 24.895], ["M9", 179.280, 28.895], ["M9", 179.280, 32.895], ["M9", 179.280, 36.895],
    ["M9", 238.680, 20.895], ["M9", 238.680, 24.895], ["M9", 238.680, 28.895], ["M9", 238.680, 32.895],
    ["M9", 238.680, 36.895], ["M9", 233.280, 20.895], ["M9", 233.280, 24.895], ["M9", 233.280, 28.895],
    ["M9", 233.280, 32.895], ["M9", 233.280, 36.895], ["M9", 227.880, 20.895], ["M9", 227.880, 24.895],
    ["M9", 227.880, 28.895], ["M9", 227.880, 32.895], ["M9", 227.880, 36.895], ["M9", 38.880, 70.895],
    ["M9", 38.880, 74.895], ["M9", 38.880, 78.895], ["M9", 38.880, 82.895], ["M9", 38.880, 86.895],
    ["M9", 33.480, 70.895], ["M9", 33.480, 74.895], ["M9", 33.480, 78.895], ["M9", 33.480, 82.895],
    ["M9", 33.480, 86.895], ["M9", 28.080, 70.895], ["M9", 28.080, 74.895], ["M9", 28.080, 78.895],
    ["M9", 28.080, 82.895], ["M9", 28.080, 86.895], ["M9", 87.480, 70.895], ["M9", 87.480, 74.895],
    ["M9", 87.480, 78.895], ["M9", 87.480, 82.895], ["M9", 87.480, 86.895], ["M9", 82.080, 70.895],
    ["M9", 82.080, 74.895], ["M9", 82.080, 78.895], ["M9", 82.080, 82.895], ["M9", 82.080, 86.895],
    ["M9", 76.680, 70.895], ["M9", 76.680, 74.895], ["M9", 76.680, 78.895], ["M9", 76.680, 82.895],
    ["M9", 76.680, 86.895], ["M9", 141.480, 70.895], ["M9", 141.480, 74.895], ["M9", 141.480, 78.895],
    ["M9", 141.480, 82.895], ["M9", 141.480, 86.895], ["M9", 136.080, 70.895], ["M9", 136.080, 74.895],
    ["M9", 136.080, 78.895], ["M9", 136.080, 82.895], ["M9", 136.080, 86.895], ["M9", 130.680, 70.895],
    ["M9", 130.680, 74.895], ["M9", 130.680, 78.895], ["M9", 130.680, 82.895], ["M9", 130.680, 86.895],
    ["M9", 190.080, 70.895], ["M9", 190.080, 74.895], ["M9", 190.080, 78.895], ["M9", 190.080, 82.895],
    ["M9", 190.080, 86.895], ["M9", 184.680, 70.895], ["M9", 184.680, 74.895], ["M9", 184.680, 78.895],
    ["M9", 184.680, 82.895], ["M9", 184.680, 86.895], ["M9", 179.280, 70.895], ["M9", 179.280, 74.895],
    ["M9", 179.280, 78.895], ["M9", 179.280, 82.895], ["M9", 179.280, 86.895], ["M9", 238.680, 70.895],
    ["M9", 238.680, 74.895], ["M9", 238.680, 78.895], ["M9", 238.680, 82.895], ["M9", 238.680, 86.895],
    ["M9", 233.280, 70.895], ["M9", 233.280, 74.895], ["M9", 233.280, 78.895], ["M9", 233.280, 82.895],
    ["M9", 233.280, 86.895], ["M9", 227.880, 70.895], ["M9", 227.880, 74.895], ["M9", 227.880, 78.895],
    ["M9", 227.880, 82.895], ["M9", 227.880, 86.895], ["M9", 38.880, 120.895], ["M9", 38.880, 124.895],
    ["M9", 38.880, 128.895], ["M9", 38.880, 132.895], ["M9", 38.880, 136.895], ["M9", 33.480, 120.895],
    ["M9", 33.480, 124.895], ["M9", 33.480, 128.895], ["M9", 33.480, 132.895], ["M9", 33.480, 136.895],
    ["M9", 28.080, 120.895], ["M9", 28.080, 124.895], ["M9", 28.080, 128.895], ["M9", 28.080, 132.895],
    ["M9", 28.080, 136.895], ["M9", 87.480, 120.895], ["M9", 87.480, 124.895], ["M9", 87.480, 128.895],
    ["M9", 87.480, 132.895], ["M9", 87.480, 136.895], ["M9", 82.080, 120.895], ["M9", 82.080, 124.895],
    ["M9", 82.080, 128.895], ["M9", 82.080, 132.895], ["M9", 82.080, 136.895], ["M9", 76.680, 120.895],
    ["M9", 76.680, 124.895], ["M9", 76.680, 128.895], ["M9", 76.680, 132.895], ["M9", 76.680, 136.895],
    ["M9", 141.480, 120.895], ["M9", 141.480, 124.895], ["M9", 141.480, 128.895], ["M9", 141.480, 132.895],
    ["M9", 141.480, 136.895], ["M9", 136.080, 120.895], ["M9", 136.080, 124.895], ["M9", 136.080, 128.895],
    ["M9", 136.080, 132.895], ["M9", 136.080, 136.895], ["M9", 130.680, 120.895], ["M9", 130.680, 124.895],
    ["M9", 130.680, 128.895], ["M9", 130.680, 132.895], ["M9", 130.680, 136.895], ["M9", 190.080, 120.895],
    ["M9", 190.080, 124.895], ["M9", 190.080, 128.895], ["M9", 190.080, 132.895], ["M9", 190.080, 136.895],
    ["M9", 184.680, 120.895], ["M9", 184.680, 124.895], ["M9", 184.680, 128.895], ["M9", 184.680, 132.895],
    ["M9", 184.680, 136.895], ["M9", 179.280, 120.895], ["M9", 179.280, 124.895], ["M9", 179.280, 128.895],
    ["M9", 179.280, 132.895], ["M9", 179.280, 136.895], ["M9", 238.680, 120.895], ["M9", 238.680, 124.895],
    ["M9", 238.680, 128.895], ["M9", 238.680, 132.895], ["M9", 238.680, 136.895], ["M9", 233.280, 120.895],
    ["M9", 233.280, 124.895], ["M9", 233.280, 128.895], ["M9", 233.280, 132.895], ["M9", 233.280, 136.895],
    ["M9", 227.880, 120.895], ["M9", 227.880, 124.895], ["M9", 227.880, 128.895], ["M9", 227.880, 132.895],
    ["M9", 227.880, 136.895],
]
# VSS: 15 bumps, 225 feed points
sources.VSS = [
    ["M9", 63.180, 45.895], ["M9", 63.180, 49.895], ["M9", 63.180, 53.895], ["M9", 63.180, 57.895],
    ["M9", 63.180, 61.895], ["M9", 57.780, 45.895], ["M9", 57.780, 49.895], ["M9", 57.780, 53.895],
    ["M9", 57.780, 57.895], ["M9", 57.780, 61.895], ["M9", 52.380, 45.895], ["M9", 52.380, 49.895],
    ["M9", 52.380, 53.895], ["M9", 52.380, 57.895], ["M9", 52.380, 61.895], ["M9", 111.780, 45.895],
    ["M9", 111.780, 49.895], ["M9", 111.780, 53.895], ["M9", 111.780, 57.895], ["M9", 111.780, 61.895],
    ["M9", 106.380, 45.895], ["M9", 106.380, 49.895], ["M9", 106.380, 53.895], ["M9", 106.380, 57.895],
    ["M9", 106.380, 61.895], ["M9", 100.980, 45.895], ["M9", 100.980, 49.895], ["M9", 100.980, 53.895],
    ["M9", 100.980, 57.895], ["M9", 100.980, 61.895], ["M9", 165.780, 45.895], ["M9", 165.780, 49.895],
    ["M9", 165.780, 53.895], ["M9", 165.780, 57.895], ["M9", 165.780, 61.895], ["M9", 160.380, 45.895],
    ["M9", 160.380, 49.895], ["M9", 160.380, 53.895], ["M9", 160.380, 57.895], ["M9", 160.380, 61.895],
    ["M9", 154.980, 45.895], ["M9", 154.980, 49.895], ["M9", 154.980, 53.895], ["M9", 154.980, 57.895],
    ["M9", 154.980, 61.895], ["M9", 214.380, 45.895], ["M9", 214.380, 49.895], ["M9", 214.380, 53.895],
    ["M9", 214.380, 57.895], ["M9", 214.380, 61.895], ["M9", 208.980, 45.895], ["M9", 208.980, 49.895],
    ["M9", 208.980, 53.895], ["M9", 208.980, 57.895], ["M9", 208.980, 61.895], ["M9", 203.580, 45.895],
    ["M9", 203.580, 49.895], ["M9", 203.580, 53.895], ["M9", 203.580, 57.895], ["M9", 203.580, 61.895],
    ["M9", 262.980, 45.895], ["M9", 262.980, 49.895], ["M9", 262.980, 53.895], ["M9", 262.980, 57.895],
    ["M9", 262.980, 61.895], ["M9", 257.580, 45.895], ["M9", 257.580, 49.895], ["M9", 257.580, 53.895],
    ["M9", 257.580, 57.895], ["M9", 257.580, 61.895], ["M9", 252.180, 45.895], ["M9", 252.180, 49.895],
    ["M9", 252.180, 53.895], ["M9", 252.180, 57.895], ["M9", 252.180, 61.895], ["M9", 63.180, 95.895],
    ["M9", 63.180, 99.895], ["M9", 63.180, 103.895], ["M9", 63.180, 107.895], ["M9", 63.180, 111.895],
    ["M9", 57.780, 95.895], ["M9", 57.780, 99.895], ["M9", 57.780, 103.895], ["M9", 57.780, 107.895],
    ["M9", 57.780, 111.895], ["M9", 52.380, 95.895], ["M9", 52.380, 99.895], ["M9", 52.380, 103.895],
    ["M9", 52.380, 107.895], ["M9", 52.380, 111.895], ["M9", 111.780, 95.895], ["M9", 111.780, 99.895],
    ["M9", 111.780, 103.895], ["M9", 111.780, 107.895], ["M9", 111.780, 111.895], ["M9", 106.380, 95.895],
    ["M9", 106.380, 99.895], ["M9", 106.380, 103.895], ["M9", 106.380, 107.895], ["M9", 106.380, 111.895],
    ["M9", 100.980, 95.895], ["M9", 100.980, 99.895], ["M9", 100.980, 103.895], ["M9", 100.980, 107.895],
    ["M9", 100.980, 111.895], ["M9", 165.780, 95.895], ["M9", 165.780, 99.895], ["M9", 165.780, 103.895],
    ["M9", 165.780, 107.895], ["M9", 165.780, 111.895], ["M9", 160.380, 95.895], ["M9", 160.380, 99.895],
    ["M9", 160.380, 103.895], ["M9", 160.380, 107.895], ["M9", 160.380, 111.895], ["M9", 154.980, 95.895],
    ["M9", 154.980, 99.895], ["M9", 154.980, 103.895], ["M9", 154.980, 107.895], ["M9", 154.980, 111.895],
    ["M9", 214.380, 95.895], ["M9", 214.380, 99.895], ["M9", 214.380, 103.895], ["M9", 214.380, 107.895],
    ["M9", 214.380, 111.895], ["M9", 208.980, 95.895], ["M9", 208.980, 99.895], ["M9", 208.980, 103.895],
    ["M9", 208.980, 107.895], ["M9", 208.980, 111.895], ["M9", 203.580, 95.895], ["M9", 203.580, 99.895],
    ["M9", 203.580, 103.895], ["M9", 203.580, 107.895], ["M9", 203.580, 111.895], ["M9", 262.980, 95.895],
    ["M9", 262.980, 99.895], ["M9", 262.980, 103.895], ["M9", 262.980, 107.895], ["M9", 262.980, 111.895],
    ["M9", 257.580, 95.895], ["M9", 257.580, 99.895], ["M9", 257.580, 103.895], ["M9", 257.580, 107.895],
    ["M9", 257.580, 111.895], ["M9", 252.180, 95.895], ["M9", 252.180, 99.895], ["M9", 252.180, 103.895],
    ["M9", 252.180, 107.895], ["M9", 252.180, 111.895], ["M9", 63.180, 145.895], ["M9", 63.180, 149.895],
    ["M9", 63.180, 153.895], ["M9", 63.180, 157.895], ["M9", 63.180, 161.895], ["M9", 57.780, 145.895],
    ["M9", 57.780, 149.895], ["M9", 57.780, 153.895], ["M9", 57.780, 157.895], ["M9", 57.780, 161.895],
    ["M9", 52.380, 145.895], ["M9", 52.380, 149.895], ["M9", 52.380, 153.895], ["M9", 52.380, 157.895],
    ["M9", 52.380, 161.895], ["M9", 111.780, 145.895], ["M9", 111.780, 149.895], ["M9", 111.780, 153.895],
    ["M9", 111.780, 157.895], ["M9", 111.780, 161.895], ["M9", 106.380, 145.895], ["M9", 106.380, 149.895],
    ["M9", 106.380, 153.895], ["M9", 106.380, 157.895], ["M9", 106.380, 161.895], ["M9", 100.980, 145.895],
    ["M9", 100.980, 149.895], ["M9", 100.980, 153.895], ["M9", 100.980, 157.895], ["M9", 100.980, 161.895],
    ["M9", 165.780, 145.895], ["M9", 165.780, 149.895], ["M9", 165.780, 153.895], ["M9", 165.780, 157.895],
    ["M9", 165.780, 161.895], ["M9", 160.380, 145.895], ["M9", 160.380, 149.895], ["M9", 160.380, 153.895],
    ["M9", 160.380, 157.895], ["M9", 160.380, 161.895], ["M9", 154.980, 145.895], ["M9", 154.980, 149.895],
    ["M9", 154.980, 153.895], ["M9", 154.980, 157.895], ["M9", 154.980, 161.895], ["M9", 214.380, 145.895],
    ["M9", 214.380, 149.895], ["M9", 214.380, 153.895], ["M9", 214.380, 157.895], ["M9", 214.380, 161.895],
    ["M9", 208.980, 145.895], ["M9", 208.980, 149.895], ["M9", 208.980, 153.895], ["M9", 208.980, 157.895],
    ["M9", 208.980, 161.895], ["M9", 203.580, 145.895], ["M9", 203.580, 149.895], ["M9", 203.580, 153.895],
    ["M9", 203.580, 157.895], ["M9", 203.580, 161.895], ["M9", 262.980, 145.895], ["M9", 262.980, 149.895],
    ["M9", 262.980, 153.895], ["M9", 262.980, 157.895], ["M9", 262.980, 161.895], ["M9", 257.580, 145.895],
    ["M9", 257.580, 149.895], ["M9", 257.580, 153.895], ["M9", 257.580, 157.895], ["M9", 257.580, 161.895],
    ["M9", 252.180, 145.895], ["M9", 252.180, 149.895], ["M9", 252.180, 153.895], ["M9", 252.180, 157.895],
    ["M9", 252.180, 161.895],
]
