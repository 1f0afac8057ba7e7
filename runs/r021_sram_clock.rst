r021: SRAM clock pins at the depth of their neighbours
======================================================

The figures come from builds started from the placed database of the release
1.1 build (run r019), with that release's hold margins and scan order. That
build is the "before" column, with its hold buffers as run r020 counted them.
Each build ran ``make cts``, ``make finish``, ``make check-clock`` at SS, TT
and FF and ``make hold-buffers``, all at ``THREADS=8``. Three trials stopped
at the clock tree stage.

Cause
-----

The clock tree stage takes the 15 SRAM clock pins off ``core_clk`` before the
register tree is built. Afterwards each SRAM gets a BUFx6f of its own beside
its clock pin, fed from the input net of the nearest leaf buffer of ungated
registers. In release 1.1 that left every SRAM 18 to 36 ps (median 26 ps)
after its neighbours, the registers that launch into its address, data and
enable pins and those that capture its read data. The lateness is already
there at the clock tree stage, where the SRAM pins lie at 287.0 to 305.2 ps
at SS against a mean of 270.4 ps over all clock pins.

The stage's log line for ``u_cov_ram_4`` and its path at the clock tree
stage, traced in a scratch session (SS, placement wires, arrivals midway
between early and late), show both parts of it:

::

    cts: u_cov_ram_4.u_macro clk fed from clknet_leaf_102_core_clk, 33.0 um from that leaf buffer

    clkbuf_leaf_102_core_clk     BUFx6f   A 217.7  Y 255.0  load 16.2 fF
      leaf clkbuf_leaf_245_core_clk  BUFx6f   A 256.8  Y 287.8  its 15 registers 288.0 to 288.5
    clkbuf_sram_u_cov_ram_4      BUFx6f   A 258.4  Y 302.5  delay 44.2  load 25.4 fF
    u_cov_ram_4.u_macro/clk      305.2    its 150 neighbours: median 275.1

- The SRAM sits at the same depth as a register, six buffers from the port,
  but its last stage is slow. The macro's clock pin is 25 fF, and a BUFx6f
  drives it in 40 to 47 ps at SS. The leaf buffers beside it drive their
  register clock pins (1 to 19 of them) in 23 to 35 ps. The SRAM therefore
  arrives 14 to 22 ps after the registers of the leaves beside it.
- The nearest leaf need not clock the SRAM's neighbours. The registers of
  ``clkbuf_leaf_245`` reach 288 ps, while the neighbours of ``u_cov_ram_4``
  have a median of 275 ps. Most neighbours sit behind clock gates elsewhere
  in the unit, which the old hookup left out on purpose.
- The feed wire from the leaf net to the SRAM's buffer reaches 17 to 95 um
  and adds 2 to 7 ps, and 16 ps for ``u_acc_ram_0`` and ``u_acc_ram_1``.

Change
------

The SRAM leaves moved to flow/sram_clock.tcl, which cts.tcl sources after
``clock_tree_synthesis`` and which the clock tree stamp now includes. For each
SRAM the script finds the neighbours by ``get_fanin`` and ``get_fanout`` from
the macro's pins and takes their median clock arrival at SS. It then tries
the input net of the nearest leaf buffer and the net above it as feed, with
BUFx4f, BUFx6f, BUFx8 and BUFx12f, and keeps the pair whose pin arrival comes
nearest to the median less 8 ps. The SRAMs still hang on ungated branches
only.

The lead helps hold into the macro, whose Liberty gives every input a flat
hold time of 50 ps, and costs setup into it. The worst setup slack into an
SRAM at SS after the ECO stage was 51.5 ps before and is 91.8 ps now, with
fewer hold buffers in those paths. Paths out of the SRAMs had 157 ps or more
and now have 187 ps or more.

The search makes the clock tree stage about 17 s longer (62 s in all).

Results
-------

Clock arrivals at SS, TT and FF come from ``make check-clock`` on the final
database, times in ps. Hold figures are those of ``make hold-buffers`` at FF.
"Offset" is the SRAM clock arrival less the median of its neighbours at SS,
from a scratch session on the final database.

=====================================  ===============  =================  =================
Figure                                 Release 1.1      Attempt 1          Attempt 4 (kept)
=====================================  ===============  =================  =================
Lead aimed for                         n/a              5 ps               8 ps
SRAM clock arrival at SS, min to max   275.1 to 296.3   252.4 to 267.0     251.1 to 263.6
SRAM offset at SS, min to max          +18.0 to +35.9   -12.6 to +0.6      -12.6 to +0.4
SRAM offset at SS, median              +25.9            -3.0               -5.2
Registers at SS, min to max            247.4 to 280.4   247.8 to 278.0     247.2 to 278.9
Skew at SS                             48.8             30.1               31.7
Skew at TT                             35.0             25.3               25.8
Skew at FF                             32.7             25.7               26.5
Setup WNS at SS after ECO              13.43            5.14               10.91
Hold WNS at FF after ECO               14.70            13.67              14.97
Hold buffers, SRAM data                2,801            1,390              1,357
Hold buffers, SRAM address             265              99                 87
Hold buffers, SRAM enable              57               24                 23
Hold buffers, SRAM inputs              3,123            1,513              1,467
Hold buffers, whole design             15,036           13,569             13,648
SRAM data, below 0 before repair       751              237                211
SRAM data, median before repair        -8.5             +6.2               +6.4
SRAM address, median before repair     +4.1             +12.1              +11.7
SRAM enable, median before repair      +2.9             +11.9              +14.2
SRAM data, skew median                 +15.3            -3.4               -3.7
SRAM address, skew median              +12.2            -1.8               -2.9
SRAM enable, skew median               +12.3            -5.0               -6.3
=====================================  ===============  =================  =================

At the clock tree stage (placement wires, SS) the SRAM pins of attempt 4 lie
at 262.0 to 271.0 ps against a mean of 270.7 ps, 11.6 ps before to 0.3 ps
after their neighbours, and the skew is 25.7 ps against 43.6 ps before. The clock tree stage inserted 8,440 hold
buffers against 9,929. The router reported no violations after the ECO and
finish stages.

The hold margins of the three stages were not changed, so the buffer counts
move with them. The before-repair columns and the clock check are the
figures that judge this change.

Register tree
-------------

With the SRAMs inside the register spread, the registers alone set the skew.
At SS the earliest are eight ``u_decoder.cmd_cell`` and ``cmd_reps``
registers (247.2 to 250.2 ps) behind the clock gate
``u_decoder.u_cmd_info_gate``, and the latest are the
``u_accumulator.cell_magnitude`` and ``u_covariance.op_element_b_q``
registers on ``clkbuf_leaf_113``, a BUFx8 at the west edge (278.6 to
278.9 ps). Without these two groups the spread is 252.1 to 276.2 ps (0.1% to
99.9% of the 30,976 register clock pins). The skew is 32 ps or less at every corner, within the limit of 40 ps,
so we left the register tree alone.

Attempts that were not kept
---------------------------

- Attempt 1 (commit ``2c48e9b``) tried three feeds, the input net of the
  nearest leaf and the two nets above it, and aimed 5 ps before the
  median. Every SRAM took the net above the leaf. Its figures are in the
  table. It left 1,513 hold buffers on SRAM inputs, just over the aim of
  1,500. Commit ``102e7d8`` drops the third feed, and its clock tree
  database was byte-identical to that of attempt 1.
- Clock tree attempt 2 chose every SRAM twice, so that later hookups could
  not shift the neighbours of earlier ones. At the clock tree stage the
  offsets were -9.6 to +0.3 ps against -9.7 to +0.8 ps, and the stage took
  124 s against 63 s. It was not routed.
- Clock tree attempt 3 added BUFx4, BUFx5 and BUFx10 to the sizes, with three
  feeds. The search fed ``u_acc_ram_2`` from ``clknet_3_2__f_core_clk``, two
  levels above its leaf, and that delayed the registers below it. The
  offsets at the clock tree stage were -12.5 to +1.0 ps, and the latest
  register rose from 287.2 to 290.2 ps. It was not routed.

Weak points
-----------

- ``u_acc_ram_0`` and ``u_acc_ram_1`` arrive 10 to 13 ps before their
  neighbours on the routed layout, against 8 to 10 ps at the clock tree
  stage. Both hang on BUFx4f, the slowest size offered, at the end of feed
  wires of 50 to 70 um. ``u_cov_ram_0``, ``u_cov_ram_4``, ``u_cov_ram_5``
  and ``u_seed_ram`` are 9 to 10 ps early.
- Each SRAM is chosen against its neighbours as they stand at that moment.
  Later hookups on the same nets can move them by a few picoseconds.
- Setup WNS at SS after the ECO went from 13.43 ps to 5.14 ps in attempt 1
  and 10.91 ps in attempt 4. Both worst paths run between lane registers
  (``u_rotator.stage3_product[5]`` to ``queue_0[26]`` in attempt 1), and
  their clock arrivals moved by less than 2 ps. The difference comes from
  the repairs, not from the clock.
- Hold buffers on input port paths rose from 359 to 559, with 123 of 152
  endpoints below zero before repair against 116, and a before-repair median
  of -11.8 ps against -6.1 ps. The port budgets measure from a register at
  the mean clock arrival. Why these paths moved was not looked into.

What was not run
----------------

- The sign-off command was not run, nor equivalence, gate-level simulation
  or DRC beyond the router's own count.
- Hold buffers were counted at FF only, as the target does.
- The run numbers of these builds are to be assigned.

A lead of 4 ps in the release flow
----------------------------------

Together with the hold margins of run r023 and the scan order of run r024,
the 8 ps lead gave 1,098 hold buffers and skew of 41.0 ps at SS (33.2 ps at
FF, 33.6 ps at TT). The earliest sink at SS was ``u_acc_ram_0`` at 246.3 ps,
aimed at 258.1 ps by the clock tree stage. Its feed, ``clknet_6_3__f``, ends
in a long wire, and routed it arrives 12 ps earlier than the stage's
placement estimate. The latest sinks were the registers of two leaves at the
north edge (``clkbuf_leaf_292`` and ``clkbuf_leaf_293``, 287.3 ps).

With the lead cut to 4 ps (commit ``0a61450``) the same build gave skew of
36.7, 34.2 and 32.4 ps at SS, TT and FF, with registers from 248.2 to
284.9 ps at SS, and 1,096 hold buffers, 689 of them on SRAM inputs (656 data,
27 address, 6 enable). SRAM data pins then had a median of +3.6 ps before
repair and a median skew of -3.2 ps. Setup after the ECO was +16.3 ps. The
release run r025 is a build of this flow.
