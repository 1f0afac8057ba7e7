r003: placement at LANES = 4
============================

The full flow through placement (synthesis, floorplan, macros, grid, pins,
scan swap, timing-driven placement with setup repair) on commit a20e4fe, with
4 threads. The flow repeats exactly: commit 5ecd035 gave identical reports in
the working tree with 4 threads and in a clean clone with 8.

Figures
-------

==========================  ===================================================
Synthesized cells           108,736 (23,901 registers), 25,518 um2 with macros
Die                         266.8 x 166.6 um, aspect 1.601, 62.0% utilization
Placed cells                119,796 (LVT 30,734, SLVT 11,011, RVT 78,051)
SLVT share                  9.2% (limit 28%)
Setup at SS, ideal clock    WNS -59.8 ps, TNS -5,838 ps before repair;
                            WNS +22.3 ps, TNS 0 after repair
Global route                0 overflow on M2 to M7; tightest area 117% at
                            (51.3, 96.9) um, by the second ACC channel; 1.1% of
                            the die above 100%
Floorplan check             pass; its fault test fails a rotated COV bank 7 and
                            swapped s_axis_tdata[0] and [1]
Early sign-off              lock, placement (taps), exceptions, sdc and
                            constrained pass in both modes (SIGNOFF PARTIAL)
==========================  ===================================================

Worst endpoints after repair (build/fpe/place_endpoints.txt):

::

  u_subspace.u_gs.g_mac[1].u_mac.op_b[0][10]            slack 22.34 ps
  u_subspace.u_gs.g_mac[0].u_mac.op_b[0][14]            slack 22.75 ps
  u_subspace.u_gs.g_energy[0].u_energy.op_value[0][14]  slack 22.88 ps
  u_subspace.u_gs.g_mac[0].u_mac.sum[1][36]             slack 23.84 ps

The lane pipeline and the spine (flow/lane_paths.tcl, build/fpe/lane_paths.txt):

::

  spine_digits     256 registers  worst slack  99.92 ps
  local_operand    128 registers  worst slack  45.39 ps  u_cov_ram_0 rdata -> lane 1
  tree_front      1072 registers  worst slack  30.44 ps
  tree_back        528 registers  worst slack 107.67 ps
  carry_skip       264 registers  worst slack  28.44 ps
  accumulator     1280 registers  worst slack  54.72 ps
  rotator         1920 registers  worst slack  36.88 ps

Reading
-------

The split tree holds: its first stage has 30 ps and its second 108 ps, so
the low bits of the final addition can move into the second stage if the
carry-skip stage (28 ps) tightens once the tree is built. The spine from the
Booth root to the lanes' operand registers has 100 ps. The worst paths of the
block are in the Gram-Schmidt MACs' operand and sum stages and the energy
squarers, not in the lanes.

The picture (doc/fpe_placed.png) shows where the placer put the units: the
lanes (green) in the west and middle, between the ACC buffer and the SUB pair,
the covariance builder (cyan) across the north between the COV columns, the
subspace unit (yellow) east and south of the SUB pair, the spectrum unit
(magenta) by the middle of the south edge, and the accumulator and decoder
(red) in the ACC channels and under the ACC buffer. The plan put the lanes
between the COV columns. At four lanes every lane reads all eight COV banks
through the bank multiplexer, and the covariance builder's stores (h and r,
about 4,500 flops) talk to both the ACC and the COV banks, so the placer's
arrangement is no worse in wire; fencing the lanes into the plan's rows cost
560 ps at eight lanes. The clock tree's trunk must follow this arrangement,
not the plan's spine, which later work has to settle.

Before repair the worst slack moved between -50 ps and -89 ps across netlists
that differed only in names or in a dead status flag, which shows how much of
it is the placer's draw; after repair every one landed at +19 to +24 ps. The
clock is ideal here; about 20 ps of margin is thin for the tree, hold repair
and extraction.

Not checked: hold (no tree), routing beyond the global route, IR drop.
