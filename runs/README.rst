Runs
====

One row a run that decided something. Timing is at SS (0.63 V, 100 C) with 5%
OCV and 20 ps setup uncertainty; before the clock tree the clock is ideal.
Area is the placed design's area as the layout tool reports it, macros
(9,581 um2) included. Each run has a record beside this table.

CI's wall time of release 1.10: ``.ci/run`` took 20 min 18 s on this machine
in a fresh clone of commit ``d8a2fc3`` with an empty HOME, and passed, with no
sign-off run beside it (20 min 1 s on commit ``b09fc7b`` beside the sign-off
runs r046 and r047; release 1.9: 13 min 25 s on commit ``b920d33``). That is the package
install, the RTL checks (model, case, unit, SRAM wrapper fault, seed race,
separation and four-path cases, the start sweep, lane-count tests,
four-state simulation, bench, coverage and mutants) and, beside them, the
flow at full size to GDS with its checks, the views, the early sign-off of
the placed DEF, the spare table and the SRAM gate report. Release 1.8's CI
took 13 min 30 s (commit ``b314b0a``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Note
   * - r001
     - working tree before e7c7240
     - placement, LANES = 8
     - +24 (-84 before repair)
     - 0
     - not run
     - 0
     - not run
     - 34,284
     - first synthesis: 140,999 cells
   * - r002
     - 53f9a2a
     - synthesis at LANES = 4 and 6; bench at 4 and 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane count set to 4
   * - r003
     - a20e4fe
     - placement, LANES = 4
     - +22.3 (-59.8 before repair)
     - 0
     - not run
     - 0
     - not run
     - 28,254
     - 119,796 placed cells, SLVT 9.2%
   * - r004
     - a20e4fe
     - bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 bench runs pass; mutants 23 of 30
   * - r005
     - c44988a
     - GDS (scan, tree, route, fill)
     - +18.2 (routed, extracted)
     - 0
     - +8.8 (SS and FF)
     - 0
     - 0
     - see the record
     - skew 40 ps at SS; 8 chains; equivalent to the RTL
   * - r006
     - 1898224
     - whole sign-off on the r005 layout
     - +21.9 (func, SS, extracted)
     - 0
     - +7.8 (FF)
     - 0
     - 1 (sample of 92 windows)
     - see the record
     - SIGNOFF FAIL: rtl, drc, exceptions, record; fixed in 538fdf3 to 3be5192
   * - r007
     - 49520d7
     - whole sign-off on the rebuilt layout
     - +20.7 (func, SS, extracted)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 44,422 die, 19,718 cells
     - SIGNOFF FAIL: ir (VDD 4.02%), sdc (shift port budget); see the record
   * - r008
     - 962b397
     - whole sign-off on the layout with the denser M8 and M9 mesh
     - +17.8 (func, SS, extracted)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 44,422 die, 19,740 cells
     - IR drop VDD 2.25%, VSS 1.26%; ir failed only on its stale pending row; see the record
   * - r009
     - 97480c7
     - whole sign-off on the r008 layout, pending list up to date
     - +17.8 (func, SS, extracted)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 44,422 die, 19,740 cells
     - SIGNOFF OPEN: mutants, sdc (shift port budget), goals; see the record
   * - r010
     - c0ee7dd
     - whole sign-off at LANES = 8, flat, before the lane slots; stopped in DRC
     - +20.7 (func, SS, extracted)
     - 0
     - +2.7 (FF)
     - 0
     - not run
     - 53,460 die
     - 23 checks passed at two jobs, peak 25.7 GB; lanes 37 to 214 um from their banks
   * - r011
     - e743071
     - GDS with the lanes in slots, the ECO stage
     - +18.1 (routed, extracted)
     - 0
     - +13.9
     - 0
     - 0
     - 53,460 die
     - skew 34.8 ps at SS; lanes within 60.7 um of their banks; see the record
   * - r012
     - c0ee7dd
     - bench, coverage and mutants at LANES = 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 24 of 30, six survivors that no input reaches; see the record
   * - r013
     - ed6aced
     - make signoff from a clean checkout, whole sign-off at two jobs
     - +19.3 (func, SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 53,460 die, 25,883 cells
     - SIGNOFF OPEN: mutants; IR VDD 2.98%; 2 h 2 min, peak 23.0 GB alone; see the record
   * - r014
     - ed6aced
     - release run on the r013 build
     - +19.3 (func, SS, extracted)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 53,460 die, 25,883 cells
     - SIGNOFF FAIL on the release bars: mutants; 28 passed; see the record
   * - r015
     - 1229ed8
     - bench, mutants: report stalls swept over the handover
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 28 drops applied, bit-exact; mutants 24 of 30; see the record
   * - r016
     - 0557c0c
     - bench, coverage and mutants with the survivors' invariants as assertions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every assertion holds on every run; netlist unchanged; mutants 24 of 30; see the record
   * - r017
     - ed6aced
     - hold buffers of the r013 build traced to their endpoints
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,823 hold buffers, 3,078 for endpoints that fail hold at FF without them; scan SI 10,499; see the record
   * - r018
     - 3f41813
     - three power grids at placement and global route, the kept one routed; partial sign-off
     - +18.6 (func, SS, extracted)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 53,460 die
     - IR VDD 2.30%, VSS 1.32% (2.98% and 1.89% before); see the record
   * - r019
     - bc9336c
     - make signoff from a clean checkout, whole sign-off at two jobs (release 1.1)
     - +18.6 (func, SS, extracted)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 53,460 die, 25,941 um2 cells
     - SIGNOFF OPEN: mutants; IR VDD 2.30%, VSS 1.32%; 1 h 48 min, peak 40.1 GB with r020 beside it; see the record
   * - r020
     - bc9336c
     - release run on the r019 build; hold buffers of its layout
     - +18.6 (func, SS, extracted)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 53,460 die, 25,941 um2 cells
     - SIGNOFF FAIL on the release bars: mutants; 28 passed; 15,036 hold buffers, 10,679 on scan SI; see the record
   * - r021
     - d077e05
     - SRAM clock at its neighbours' depth, routed on the r019 placement
     - +10.9 (flow, SS, extracted)
     - 0
     - +15.0 (flow, FF)
     - 0
     - 0
     - not read
     - skew 31.7 / 25.8 / 26.5 ps at SS / TT / FF; hold buffers on SRAM inputs 3,123 to 1,467; see the record
   * - r022
     - ed6aced, bc9336c
     - input port hold of the release 1.0 and 1.1 layouts; three attempts at the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - decoder input gate clocked 10 ps later in release 1.1; no attempt kept
   * - r023
     - ce049ae
     - hold margins by stage and class, routed on the r019 placement
     - +10.7 (flow, SS, extracted)
     - 0
     - +4.4 (flow, FF)
     - 0
     - 0
     - not read
     - hold repaired in the ECO stage alone: 15,036 to 3,955 hold buffers; see the record
   * - r024
     - dec00c2
     - scan order by clock gate, routed
     - +7.2 (flow, SS, extracted)
     - 0
     - +5.2 (flow, FF)
     - 0
     - 0
     - not read
     - SI hold buffers 1,173 to 48, all hold buffers 3,955 to 2,538; see the record
   * - r025
     - bf89541
     - make signoff from a clean checkout, whole sign-off at two jobs (release 1.2)
     - +21.5 (func, SS, extracted)
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 53,460 die, 24,908 um2 cells
     - SIGNOFF OPEN: mutants; 1,096 hold buffers; skew 36.7 ps at SS; IR VDD 2.30%, VSS 1.17%; 1 h 56 min, peak 42.3 GB with r026 beside it; see the record
   * - r026
     - bf89541
     - release run on the r025 build
     - +21.5 (func, SS, extracted)
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 53,460 die, 24,908 um2 cells
     - SIGNOFF FAIL on the release bars: mutants; 28 passed; see the record
   * - r027
     - 2329365
     - ECO 1 on release 1.2's routed database, make from a clean checkout, whole sign-off of fpe_eco1 at two jobs (release 1.3)
     - +21.5 (func, SS, extracted)
     - 0
     - +4.0 (FF)
     - not reported (incremental)
     - 0
     - 53,460 die, 24,908 um2 cells
     - SIGNOFF OPEN: mutants; frozen 7 of 7 with 21 added, 22 removed, 1 resized, 0 moved, 90 nets rerouted; goals 7 of 7; IR VDD 2.30%, VSS 1.17%; 2 h 10 min, peak 42.5 GB with r028 beside it; see the record
   * - r028
     - 2329365
     - release run of fpe_eco1 on the r027 build
     - +21.5 (func, SS, extracted)
     - 0
     - +4.0 (FF)
     - not reported (incremental)
     - 0
     - 53,460 die, 24,908 um2 cells
     - SIGNOFF FAIL on the release bars: mutants; 29 passed; see the record
   * - r029
     - 0638357
     - release 1.4: the RTL with ECO 1 folded in, laid out anew with 228 spare sets, make from a clean checkout, whole sign-off at two jobs
     - +16.6 (func, SS, extracted)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 53,460 die, 25,108 um2 cells
     - SIGNOFF OPEN: mutants (24 of 30, the same six survivors); 27 passed; IR VDD 2.31%, VSS 1.14%; LEF byte for byte release 1.3's; 3 h 26 min with r030 and CI beside it, peak 37.3 GB; see the record
   * - r030
     - 0638357
     - release run of fpe on the r029 build
     - +16.6 (func, SS, extracted)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 53,460 die, 25,108 um2 cells
     - SIGNOFF FAIL on the release bars: mutants; 28 passed, record 20 of 20; see the record
   * - r031
     - e9a8741
     - release 1.5: ECO 2 (the header's peak count) in metal alone on release 1.4's spare cells, make from a clean checkout, whole sign-off of fpe_eco2 at two jobs
     - +16.6 (func, SS, extracted); the change's paths +101.2
     - 0
     - +4.3 (FF); the change's paths +41.7
     - 0
     - 0
     - 53,460 die, cells as release 1.4
     - SIGNOFF OPEN: mutants (24 of 30, the same six survivors) and the goal cells_added (3, the spare TIEHIx1 cells; 'tool:'); 27 passed; masks M1 to M4 and V1 to V3 changed, V4 to M9 held; LEF byte for byte release 1.4's; 3 h 39 min with r032 and CI beside it; see the record
   * - r032
     - e9a8741
     - release run of fpe_eco2 on the r031 build
     - +16.6 (func, SS, extracted)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 53,460 die, cells as release 1.4
     - SIGNOFF FAIL on the release bars: mutants and cells_added; 28 passed, record 20 of 20; see r031's record
   * - r033
     - 8e96994
     - release 1.6: ECO 2 folded into the RTL, the SRAM clocks gated on the request, laid out anew in the frozen outline, make from a clean checkout, whole sign-off at two jobs
     - +22.3 (func, SS, extracted)
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 53,460 die, 25,029 um2 cells
     - SIGNOFF OPEN: mutants (24 of 30, the same six survivors); 27 passed; 71.08 mW at TT on the workload (120.81 in r031), goal 80.0 passed; IR VDD 1.02%, VSS 1.19%; LEF byte for byte release 1.5's; 3 h 40 min with r034 beside it; see the record
   * - r034
     - 8e96994
     - release run of fpe on the r033 build
     - +22.3 (func, SS, extracted)
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 53,460 die, 25,029 um2 cells
     - SIGNOFF FAIL on the release bars: mutants, and the record check (19 of 20) against release 1.5's power row, which r033 had not yet replaced; 27 passed; see r033's record
   * - r035
     - 923afc9
     - release 1.7's first layout: the mended RTL (seed flag, port reset, start columns 0, 7, 16 and 25) through release 1.6's flow, in the working tree
     - +19.08 (ECO stage, SS)
     - 0
     - +5.33 (FF, ECO stage)
     - 0
     - 0
     - 53,460 die
     - closed, but 1,210 hold buffers, 863 on SRAM inputs against the bound of 797: the clock tree stage left u_acc_ram_0 6.9 ps behind its neighbours (241 buffers on it); led to the lead rule of r036; see r036's record
   * - r036
     - 5d55255
     - release 1.7: the three mends laid out anew with the SRAM pins' lead rule, make from a clean checkout, whole sign-off at two jobs
     - +23.0 (func, SS, extracted)
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 53,460 die, 25,087 um2 cells
     - SIGNOFF FAIL: the mutant check stopped with an error in the command's own read of the RTL (a memory write of u_subspace.u_gs.tag lost; 'tool:' row); 27 passed; its rerun alone on the same build: OPEN, 24 of 30, the same six survivors; 71.33 mW at TT, goal 80.0 passed; IR VDD 1.03%, VSS 0.87%, goal 2.4% passed; hold buffers 1,028 (673 on SRAM inputs); LEF byte for byte release 1.5's; 1 h 57 min; see the record
   * - r037
     - 36aad67
     - release run of fpe on the r036 build
     - +23.0 (func, SS, extracted)
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 53,460 die, 25,087 um2 cells
     - SIGNOFF FAIL on the release bars: mutants (24 of 30, the same six survivors); 28 passed, record 20 of 20; 2 h 10 min; see r036's record
   * - r038
     - f1d495c to 01a8c19
     - release 1.8's layouts of the mended RTL (a dropped subspace column copied again), in the working tree
     - +16.33 (ECO stage, SS), +18.55 on the final RTL and flow
     - 0
     - +4.85 (FF, ECO stage), +4.84
     - 0
     - 0
     - 53,460 die
     - through release 1.7's flow: lane 7 62.0 um from its bank (bound 62) and 1,506 hold buffers, 1,141 on SRAM inputs (SUB pair 3 and 11 ps behind); with further clock branches for SRAM pins and an 8 um spine gap: 61.2 um and 965 (750); see the record
   * - r039
     - 2f16aa9
     - release 1.8: the copy of dropped subspace columns laid out anew with further SRAM clock branches and an 8 um spine gap, make signoff from a clean checkout, record run at two jobs
     - +23.4 (func, SS, extracted)
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 53,460 die, 25,141 um2 cells
     - SIGNOFF OPEN: mutants (24 of 30, the same six survivors); 27 passed; the command's read of the RTL right, its tool row removed; 68.41 mW at TT, goal 80.0 passed; IR VDD 1.10%, VSS 1.27%, goal 2.4% passed; hold buffers 965 (750 on SRAM inputs); 15,494 cycles a cell; LEF byte for byte release 1.5's; 2 h 34 min; see r038's record
   * - r041
     - eaec0bf to cf6e228
     - release 1.9's layouts of the mended RTL (a copy held to the start's limit, checked, and an extra product), in clean checkouts
     - +5.98 (ECO stage, SS)
     - 0
     - +4.99 (FF, ECO stage at 3 ps), +8.25 at 8 ps
     - 0
     - 0
     - 53,460 die
     - first synthesis kept 117 dead accumulator bits: 244 spare sets over budget, then 62.51% netlist utilization; with the shared bit length, the exponent from bit 13 and shared coverage sets: 62.47% and 232 sets; see the record
   * - r042
     - bad409c
     - make signoff from a clean checkout, record run at two jobs, stopped after 67 min
     - not reached
     - 0
     - -0.15 (FF, scan SI of u_covariance.lag_q[24][24]; the flow read +6.64)
     - 0
     - not reached
     - 53,460 die
     - SIGNOFF FAIL on slack (34 of 36); 22 checks passed before the stop; mutants, gate simulation and DRC not finished; led to the 8 ps register hold margin; see r041's record
   * - r043
     - cf6e228
     - release 1.9: the mend laid out anew with an 8 ps register hold margin in the ECO, make signoff from a clean checkout, record run at two jobs
     - +14.6 (func, SS, extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 53,460 die, 25,085 um2 cells
     - SIGNOFF OPEN: mutants (25 of 30 and one proved equivalent, five survivors); 27 passed; 69.09 mW at TT, goal 80.0 passed; IR VDD 0.96%, VSS 1.00%, goal 2.4% passed; hold buffers 1,105 (489 on SRAM inputs); 15,494 cycles a cell; LEF byte for byte release 1.5's; 2 h 6 min; see r041's record
   * - r044
     - cf6e228
     - release run of fpe on the r043 build, beside run r043
     - +14.6 (func, SS, extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 53,460 die, 25,085 um2 cells
     - SIGNOFF FAIL on the release bars: mutants; 28 passed, record 20 of 20; 2 h 7 min; see r041's record
   * - r045
     - a7e5017 to 0dd4d06
     - release 1.10: unit copies and the probe in the model and RTL, the review's fixes, the bench and unit benches; the layout of 3f56ab7 in the working checkout for the integration notes (final.def byte for byte run r046's)
     - +12.79 (ECO stage, SS)
     - 0
     - +8.14 (FF, ECO stage)
     - 0
     - 0
     - 53,460 die
     - tight clusters at N = 36 to 44 no longer miss; 8 of 1,000 cells of one to three paths wrong where the float reference is right (release 1.9: 21); workload 17,460 cycles a cell, longest cell of eight iterations 17,518; netlist utilization 62.64% over the former bound of 62.5%, bound now 62.8%; 230 spare sets; 1,143 hold buffers; skew 37.5 ps at SS; see the record
   * - r046
     - 3f56ab7
     - release 1.10: make signoff from a clean checkout, record run at two jobs
     - +16.5 (func, SS, extracted)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 53,460 die, 25,237 um2 cells
     - SIGNOFF OPEN: mutants (24 of 30 and one proved equivalent; six survivors, one new); 27 passed; 72.80 mW at TT, goal 80.0 passed; IR VDD 1.06%, VSS 1.24%, goal 2.4% passed; hold buffers 1,143 (623 on SRAM inputs); 17,460 cycles a cell; LEF byte for byte release 1.5's; 2 h 35 min; see r046's record
   * - r047
     - 3f56ab7
     - release run of fpe on the r046 build, beside run r046
     - +16.5 (func, SS, extracted)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 53,460 die, 25,237 um2 cells
     - SIGNOFF FAIL on the release bars: mutants; 28 passed, record 20 of 20; see r046's record
