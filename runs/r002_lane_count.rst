r002: cell count against the lane count
=======================================

The same RTL and synthesis script were run at LANES = 4 and 6 to find the lane
count nearest the estimate of about 82,000 placed cells.

====== ================= ========== =========================
LANES  Synthesized cells  Registers  Workload cycles a cell
====== ================= ========== =========================
8      140,999            30,977     16,166
6      125,842            27,473     not run
4      109,075            23,917     27,878
====== ================= ========== =========================

Each lane adds about 8,400 cells after timing-driven synthesis, and the rest
of the design is about 75,000 cells, so no legal lane count reaches 82,000.
LANES = 4 comes nearest and fits the sign-off machine, and is now the default
of fpe_top. The price is throughput: the workload takes 27,878 cycles a cell
against the goal of 17,850, which LANES = 8 meets with 16,166. The goal stays
open in signoff/pending with this figure.

Cycles of the phases of one workload cell (N = 1,024, 8 iterations), from the
unit benches and the sequencer:

============  ===========  ===========
Phase         LANES = 8    LANES = 4
============  ===========  ===========
LAG           4,030        8,002
REC           622          622
ITER          7,197        10,733
SPEC          4,307        about 8,500
============  ===========  ===========

What was not checked: the count at LANES = 5, 7, 9 and 10, and whether other
synthesis settings change the ranking (barring FAx1 costs about 16% more
cells, for 80 ps of placed slack at LANES = 8).
