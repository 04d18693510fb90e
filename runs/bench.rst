Testbench, coverage and mutants
===============================

Run B01 is ``signoff run signoff/cde.toml --only
lock,design,bench,coverage,mutants`` on the RTL at ``LANES`` 10, after the
reset sweeps gained table reads. Every check passed (SIGNOFF PARTIAL, since
the other checks were not asked for).

================================ ===================== ==================
figure                           value                 bar
================================ ===================== ==================
bench runs                       11 of 11 pass         at most 12
bench time in sign-off           11.0 s of CPU         under 40 s
round overhead                   291 cycles            under 320
lines covered                    99.2%                 90%
branches covered                 97.9%                 90%
mutants caught, all modules      29 of 30 (96.7%)      85%
mutants caught, control logic    16 of 20 (80%)        70%
================================ ===================== ==================

The bench first failed every mutant run on the RTL as Yosys reads it, at
the first ``BRIDGE`` read (``read of 0x0fc ended with pslverr``). In that
netlist simulation the logic behind an input that only class code wrote was
never evaluated again, so the bridge saw a stale ``apb_psel``. Each input is
now copied by a module process 1 ps after the bench sets it, and the ports
are judged only after the power-up reset has lasted its minimum length.

Survivors
---------

Five mutants survive. Each was reproduced with the extended bench and
traced through the RTL. None changes behaviour that the interface document
defines at the ports, so they stand as known weaknesses of the bench, not as
misses of the design.

=================================================== =========================================
mutant                                              why no port shows it
=================================================== =========================================
``u_core_reset.stage1`` stuck at 1                  the core leaves reset one edge early; no
                                                    port reaches the core within two edges,
                                                    and ``CORE_IN_RESET`` may fall two to
                                                    four ``pclk`` cycles after ``rst_n``
``u_regs.table_read`` stuck at 1 (two mutants)      the table address follows the bus address,
                                                    which only changes for a withdrawn access
``table_pending`` without reset                     one extra table read inside the reset,
                                                    whose data is never used
a lane's clock gate open during reset held open     the lane's state is cleared before every
                                                    use, so only idle power changes
=================================================== =========================================

The idle-power script, which is still to come, is the check that would see
the last one.
