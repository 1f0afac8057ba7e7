r003: placement at LANES = 4
============================

The full flow through placement (synthesis, floorplan, macros, grid, pins,
scan swap, timing-driven placement with setup repair) on commit 443bce1, with
4 threads. Commit 5ecd035, whose RTL differs only in the SRAM wrappers'
hierarchy, gave the same cell count and +19.04 ps, identically in the working
tree with 4 threads and in a clean clone with 8.

Figures
-------

==========================  ===================================================
Synthesized cells           109,041 (23,917 registers), 25,533 um2 with macros
Die                         266.8 x 166.6 um, aspect 1.601, 62.0% utilization
Placed cells                120,235 (LVT 32,837, SLVT 11,062, RVT 76,336)
SLVT share                  9.2% (limit 28%)
Setup at SS, ideal clock    WNS -88.6 ps, TNS -2,281 ps before repair;
                            WNS +23.8 ps, TNS 0 after repair
Global route                0 overflow on M2 to M7; tightest area 119% at
                            (36.5, 95.8) um in the first ACC channel, 1.3% of the
                            die above 100%
Floorplan check             pass; its fault test fails a rotated COV bank 7 and
                            swapped s_axis_tdata[0] and [1]
Early sign-off (5ecd035)    lock, placement (taps), exceptions, sdc and
                            constrained pass in both modes (SIGNOFF PARTIAL)
==========================  ===================================================

Worst endpoints after repair (build/fpe/place_endpoints.txt):

::

  u_subspace.u_gs.g_mac[1].u_mac.sum[0][35]            slack 23.75 ps
  u_subspace.u_gs.g_mac[1].u_mac.sum[0][36]            slack 25.08 ps
  u_subspace.u_gs.g_energy[1].u_energy.op_value[1][14]  slack 30.36 ps
  u_spectrum.u_energy.part_low[1][17]                  slack 31.83 ps

The lane pipeline and the spine (flow/lane_paths.tcl, build/fpe/lane_paths.txt):

::

  spine_digits     256 registers  worst slack  41.56 ps  u_sub_ram_0 rdata -> lane 2 digits
  local_operand    128 registers  worst slack  53.00 ps  u_cov_ram_6 rdata -> lane 1
  tree_front      1072 registers  worst slack  33.73 ps
  tree_back        528 registers  worst slack 125.40 ps
  carry_skip       264 registers  worst slack  43.34 ps
  accumulator     1280 registers  worst slack  67.89 ps
  rotator         1920 registers  worst slack  38.94 ps

Reading
-------

The split tree holds: its first stage has 34 ps and its second 125 ps, so
the low bits of the final addition could move into the second stage if the
carry-skip stage tightens once the tree is built. The spine from the SUB bank
output register through the phase multiplexer and the Booth root to the lanes'
operand registers has 42 ps. The worst paths of the block are in the
Gram-Schmidt MACs and the energy squarers, not in the lanes.

Before repair the worst slack moved from -50 ps (5ecd035) to -89 ps with
nothing but instance names changed, which shows how much of it is the
placer's draw; after repair both land at +19 to +24 ps. The clock is ideal
here. The tree, hold repair and extraction come next, and about 20 ps of
margin is thin for them.

Not checked: hold (no tree), routing beyond the global route, IR drop.
