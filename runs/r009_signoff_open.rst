r009: whole sign-off with the pending list brought up to date
=============================================================

Run r008 passed static IR drop but failed the item because its pending row
was still listed. We removed the row at commit ``97480c7`` and ran the whole
command again with ``--record`` on the same build (the layout of commit
``962b397``; the later commits changed only the pending list).

::

    PASS  ir           2 of 2 items passed, 1178 s
    OPEN  sdc          18 of 20 items passed, 1117 s
            fail input_delay/shift: m_axis_tready, rst_n, s_axis_tdata[0] and 156 more: no [[timing.port]] gives input_ns
            fail output_delay/shift: m_axis_tdata[0], m_axis_tdata[10], m_axis_tdata[11] and 72 more: no [[timing.port]] gives output_ns
    OPEN  mutants      1 of 2 items passed, 1717 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_cycles_per_cell: 27878 (at most 17850)
    SIGNOFF OPEN fpe (not signed off): 25 passed; open: mutants, sdc, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of run r008 (setup +17.8 ps, hold +5.3 ps, 109.1 mW,
IR drop 2.25% on VDD and 1.26% on VSS). Everything that fails stands in
signoff/pending:

- ``sdc``: the locked limits give the shift mode no input or output budget, so
  the command cannot judge the shift SDC's port delays of 2.5 ns. The
  requirement constrains the scan ports at 5 ns, which the SDC does. The
  limit misstates the requirement.
- ``mutants``: 23 of 30 against 26. For each of the seven survivors, analysis
  and simulation probes found no input that changes an output (three change
  no output, four lie in unreachable states). This is not a proof, and the
  command's prover decided none of them.
- ``goals``: 27,878 cycles a cell at LANES = 4 against 17,850. Eight lanes
  meet the goal but synthesize to 140,999 cells, above what the command fits
  on this machine.
