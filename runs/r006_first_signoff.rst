r006: first whole sign-off run
==============================

We ran ``signoff run signoff/fpe.toml`` whole, once, on the routed layout of
commit ``1898224`` (the layout of run r005). It took 39.5 minutes on this
machine, with 11.7 GB in the command's own process. The verdict was:

::

    SIGNOFF FAIL fpe (not signed off): 23 passed; failed: rtl, drc, exceptions, record;
    open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

What passed
-----------

Gate simulation passed every bench run on the synthesized and the routed
netlist from three random starts and from all ones (20 of 20), so the cycle
count and the bit-exact runs under stalls hold on the routed netlist. Slack
passed in both modes at SS, TT and FF with extracted parasitics:

=====  ==========  =========  ==========  =========
Mode   Setup SS    Hold SS    Setup FF    Hold FF
=====  ==========  =========  ==========  =========
func   +21.9 ps    +25.0 ps   +156.1 ps   +7.8 ps
shift  +4,343.9    +33.5 ps   +4,606.6    +7.8 ps
=====  ==========  =========  ==========  =========

The worst hold at FF in both modes is an SRAM input,
``u_decoder.seed_wr_data[25]`` to ``u_seed_ram.u_macro/wd_in[25]``. The worst
setup path at SS is inside a lane's rotation multiplier
(``stage1_digits[16]`` to ``stage2_sum[16]``), the split tree of the plan.
Clock skew read 24 ps and port skew 8 ps (limit 34 ps), clock slew 32 ps.
Power on the workload was 108.6 mW at TT, of which 79.1 mW is the macros:
the command adds the specification's macro powers to what the macros' Liberty
already states, so the figure is an estimate and on the high side.

What failed, and the fixes
--------------------------

- ``rtl``. The command's RTL reader left five word arrays of the covariance
  builder as memories (``$mem_v2``) that it could not map: the operand windows,
  the two h stores and the recursion's diagonal buffer. Each word has a clock
  gate of its own, so the array had one write port a word. Its second reader
  stops at the units' concurrent assertions. We declared the five arrays as
  packed vectors. Synthesis gives the same 108,736 cells with new register
  names, and the covariance unit bench passes. A run of ``--only rtl`` with
  the new RTL against the r005 netlist then passed (7 of 7 items, 814 of
  73,109 compare points by 20,000 random cycles).
- ``drc``. One marker of rule V0.M1.AUX.3 at (251.32, 17.41): an 18 nm M1 jog
  that the router drew at a cell pin. Detailed routing was allowed to use M1
  (50,340 M1 wire segments), although global routing keeps signals to M2 and
  above. Detailed routing now starts at M2 as well, and the routed layout has
  no M1 wire segment. The deck ran on 92 of the die's 459 windows, so the
  count stands for a sample.
- The route gate, written in the same pass, found a second DRC fault that the
  sample missed: an M4 spacing fault between the supply bars of the seed
  table and COV bank 7, which touched. Stacked macros now keep the 2 um halo
  apart.
- ``exceptions``. The shift constraints bounded every port with
  ``set_max_delay`` alone. That left 137 endpoints with no hold check in
  shift (the route gate counts them), among them the chain heads behind
  ``scan_in``. The ports now have input and output delays of half the 5 ns
  shift period against the mean clock arrival, and the shift SDC has no
  exception.
- ``record``. runs/signoff.csv had no row. The next whole run records it.

Open and unchecked
------------------

- ``mutants`` (23 of 30) and ``goals`` (cycles a cell) stay on the pending
  list. With the packed arrays the command's prover can now model the design,
  so the survivors are tried again.
- The IR drop passed at 1.27% on VDD and 1.20% on VSS, but the run had read
  its configuration before the bump model was added, so the grid was fed over
  all 24 M9 straps. This is not the figure of the plan.
- The decks have no LVS for ASAP7. The command traced metal and vias to the
  cells' pins and extracted no device.
