r001: first synthesis and placement at LANES = 8
================================================

The whole RTL was synthesized at the SS corner with LVT, SLVT and RVT and
placed with the flow through setup repair, at the plan's lane count of 8.
This run sized the die and set the lane count.

Figures
-------

==========================  ==========================
Synthesized cells           140,999 (30,977 registers)
Cell area (synthesis)       21,260 um2, plus 2,258 um2 for the scan swap
Die (62% utilization)       292.2 x 182.8 um, aspect 1.599
Placed WNS / TNS at SS      -84 ps / -1.0 ns before repair; +24 ps / 0 after
Vt mix after repair         SLVT 6.3%, LVT 24.6%, RVT 69.1%
Global route                0 overflow, 149,544 nets
==========================  ==========================

The cell count is 1.7 times the plan's estimate of about 82,000, and the cell
area 1.6 times its 13,500 um2. Unit by unit (synthesized alone), the lanes
take about 7,000 cells each, the subspace unit about 27,000 and the
covariance builder about 22,000; the stream side and the wrappers about
13,000.

Worst paths before repair
-------------------------

- A COV bank output register to a lane's local operand register
  (u_cov_ram_7.rdata to g_lane[7].local_operand): about 390 ps of rounding
  and saturation logic and then the wire across the die. The lane author had
  already moved the rounding ahead of the bank multiplexer.
- The lanes' first tree stage (stage4_rows: partial products and the first
  two 4:2 levels).

After repair the tightest endpoints were the lane's first tree stage, the
Gram-Schmidt energy unit and the covariance recursion's valid register.

Decision
--------

The design is far above the estimate and above the roughly 110,000
synthesized cells that sign-off fits on this machine, so the lane count was
set from the counts of r002.
