Releases
========

Each release is a commit of this repository. ``make signoff`` in a checkout of
that commit builds it from the committed files and runs its sign-off, and
the runs' records give its figures. Git tags name the same commits, but a
fresh checkout may lack them, so the commit is the reference.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Runs
     - What it is
   * - 1.0
     - ``ed6aced``
     - r013, r014
     - The eight-lane design in one level, not signed off: its sign-off
       run ended SIGNOFF OPEN on the mutant score (run r013).
   * - 1.1
     - ``bc9336c``
     - r019, r020
     - The stall handover run and the invariant assertions, the hold buffers
       traced to their endpoints and the denser IR grid.
   * - 1.2
     - ``bf89541``
     - r025, r026
     - SRAM clock lead, input port hold, hold margins and scan order.
   * - 1.3
     - ``2c2aaf0``
     - r027, r028
     - ECO 1 (a first path at or above the threshold) on release 1.2's routed
       design, with new cells placed and routed.
   * - 1.4
     - ``c38c047``
     - r029, r030
     - ECO 1 folded into the RTL, laid out anew with 228 spare sets.
   * - 1.5
     - ``e9a8741``
     - r031, r032
     - ECO 2 (the number of peaks in the report header) in metal alone on
       release 1.4's spare cells: M1 to M4 and V1 to V3 change.
   * - 1.6
     - ``cb6f766``
     - r033, r034
     - ECO 2 folded into the RTL, each SRAM's clock gated on its request, laid
       out anew in the same outline with the same LEF: 71.08 mW at TT on the
       workload against 120.81 mW.
   * - 1.7
     - ``637077a``
     - r035, r036, r037
     - Three function defects of release 1.6 mended (the seed flag, the port
       registers in the internal reset's first cycle, the start columns of
       the orthogonal iteration), laid out anew in the same outline with the
       same LEF, the SRAM pins given a lead before a lag.
   * - 1.8
     - ``27446ac``
     - r038, r039
     - A dropped subspace column copied again in the next product, so four
       paths on a nearly singular start keep the earliest path, laid out anew
       in the same outline with the same LEF, further clock branches for the
       SRAM pins and an 8 um spine gap.
   * - 1.9
     - ``0132676``
     - r041, r042, r043, r044
     - A copy of a dropped subspace column held to the start's limit and
       checked in the next product, with one more product for a copy kept
       late, so weak earliest paths on a singular start are kept; laid out
       anew in the same outline with the same LEF, the accumulator's
       exponent from bit 13 up, shared coverage spare sets and an 8 ps hold
       margin on register pins in the ECO.
   * - 1.10
     - ``15e574e``
     - r045, r046, r047
     - A dropped subspace column copied as a unit vector and a probe of what
       the subspace leaves out deciding which columns stay, so the fourth
       path of a tight cluster at N = 36 is kept; laid out anew in the same
       outline with the same LEF, the netlist bound of the floorplan check at
       62.8%.

A release's commit builds only its own configurations. Release 1.3's checkout
builds release 1.2's layout and ECO 1 on it; release 1.5's builds release
1.4's layout and ECO 2 on it. Release 1.4's commit is the one that landed it,
after its runs' build (``0638357``); release 1.5's is the build of its runs,
and the commits after it on main add records and documents.
Release 1.6's runs were built from ``8e96994``; the commits up to
``cb6f766`` add reports, checks, the picture and documents, change no stage
input, and give the same ``final.def`` byte for byte.
Release 1.7's runs were built from ``5d55255``; the commits up to ``637077a``
add a pending row, a fix of the power report, the case listing's wording, the
picture and documents, change no stage input, and give the same ``final.def``
byte for byte.
Release 1.9's runs r043 and r044 were built from ``cf6e228``; the commits up
to ``0132676`` add a model test's form, the pending rows' text, the picture,
records and documents, and change no input of a layout stage.
Release 1.10's runs r046 and r047 were built from ``3f56ab7``; the commits up
to its release commit add model tests, the seed race cases and sweep, the SRAM
wrapper's reset test, the picture, records and documents, and change no input
of a layout stage.
