r046 and r047: sign-off of release 1.10
=======================================

Run r046 is ``make signoff`` from a clean checkout of commit ``3f56ab7``, the
RTL freeze of release 1.10 (run r045), at ``THREADS=8`` and two sign-off
jobs. Run r047 is the release run (``signoff run signoff/fpe.toml --release
-j 2 --out build/signoff/fpe_release_parallel``), started by hand on the same
build two minutes after the record run began, because the two take over four
hours in sequence; ``make signoff``'s own release step was stopped as it
began. A memory watchdog was ready to stop run r047 below 3 GB free; the
least free was 7 GB.

Two earlier clean checkouts (``6fc2591`` and ``f6e8e53``) were started and
stopped in the flow or the first sign-off checks, when the RTL changed again
(run r045's record).

The flow closed every stage: the ECO stage ends at +12.79 ps of setup at SS
and +8.14 ps of hold at FF, with 1,143 hold buffers, no router DRC and
230 spare sets. The project's checks before the sign-off passed (GDS, views
with the LEF of release 1.5, bumps, equivalence, route gate, target checks,
shift simulation, four-state simulation, the generator's cases).

::

    SIGNOFF OPEN fpe (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 9218 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.016521 ns, u_subspace.u_gs.g_energy[1].u_energy.energy[8] to energy_sum[36]
          hold/func/FF 0.005515 ns, u_accumulator.acc_req_wdata0[124] to u_acc_ram_2.u_macro/wd_in[124]
    PASS  ir           drop/VDD 1.0597 %, drop/VSS 1.244 % (at most 3)
    PASS  goals        bench_cycles_per_cell 17460 (at most 17850), power_mw 72.797 (at most 80),
                       ir_drop_pct 1.244 (at most 2.4), die_area_um2 53459 (at most 53460)

    (run r047) SIGNOFF FAIL fpe (not signed off): 28 passed; failed: mutants
    (run r047) PASS  record       20 of 20 items passed

==========================  ======================  ======================
Figure                      release 1.9 (r043)      release 1.10 (r046)
==========================  ======================  ======================
setup at SS, func           +14.6 ps                +16.5 ps
hold at FF                  +7.3 ps                 +5.5 ps
power, workload at TT       69.09 mW                72.80 mW
IR drop, VDD / VSS          0.96% / 1.00%           1.06% / 1.24%
clock skew (command)        28.9 ps                 35.1 ps
synthesized cells           141,709                 142,399
cell area                   25,085 um2              25,237 um2
wire length                 951,571 um              946,715 um
cycles a cell, workload     15,494                  17,460
mutants                     25 of 30, 1 equivalent  24 of 30, 1 equivalent
duration, record run        2 h 6 min               2 h 35 min
==========================  ======================  ======================

The mutant check drew one survivor that no earlier run had:
``fpe_sram_port.sv:47``, the read flag of ``u_acc_ram_2``'s port set to 1 in
reset. It loads the bank output register with the macro's output while no
read is due, and every unit reads a bank before it takes that register, so
no top-level bench run sees it. The SRAM wrapper's unit bench now resets in
the middle of traffic and catches the fault with both models (``make
test-sram-faults``, fault ``reset_load``), but the command's mutant check
runs the twelve bench runs only, so the item stays in signoff/pending. The
record run took longer than release 1.9's because the release run, a CI
check and the integration notes' flow ran beside it.

The ``final.def`` of run r046 has MD5 ``30ff77ab6293bc3d80b788fae96d5c40``,
the same as the working checkout's build from which the integration notes,
the layout picture and the spare table were written.
