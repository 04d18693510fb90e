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

Second-reading tests
====================

Run B02 is the same sign-off command with ``-j 3``, after the six cases of the
second design-review reading (findings 13 to 18 in the design review) gained
their directed tests. One of them changed the design. A search that ends with
``NO_SIGNAL`` used to present its drifted hypothesis on the result port, and
the bench accepted it, because the old specification sent the word. The
result port in ``cde_result`` now gates its load with the search's
``NO_SIGNAL``, so ``res_valid`` stays low, while ``cde_regs`` still takes the
search's end for ``RESULT``, ``STATUS`` and ``INT_STATUS``. The change is one
gate on the result register's enable and touches no lane, divider or APB
crossing path. The other cases needed no change.

The new tests went into existing runs, so the bench still has eleven:

============== ================================================================
run            new directed test
============== ================================================================
``reset_core`` an open read or write, and a 15 ns ``rst_n`` (alone, then with
               ``presetn``) at ten offsets from 0.1 to 4.6 ns after the
               ``pclk`` edge that raised the request. The access must end,
               OKAY reads must carry the data, ``BRIDGE.CORE_RESET`` must be
               set and the next access must be served. 8 of the 10 requests
               ended with ``apb_pslverr``.
``recheck``    ``ARM`` over a waiting block, ``SEARCH`` and ``SWEEP`` with
               ``NEW_BLOCK`` during the new fill (both ``NO_BLOCK``), a sweep of
               the old read bank and a search of the new block. Then case
               ``seam`` (32 beats over a bank that held 128) is refused at
               ``N + T - 1 = L + 1`` against the waiting block and the read
               bank, and matches the model at ``N + T - 1 = L``.
``tables``     every word read during a sweep or search must be the entry's
               old or new value and may never return to the old one after
               the new one was seen.
``zero``       the all-zero search presents no word and sets ``RESULT`` with
               bit 16, ``STATUS.NO_SIGNAL``, ``INT_STATUS.RESULT`` and
               ``irq``. Behind a waiting word it stays busy with nothing
               updated, and no word follows the accepted one.
============== ================================================================

The model gained two checks: output levels (9.95 and 19.52 LSB rms at T = 16
and 64 from Gaussian samples of 20.0 rms) and block bounds (case ``seam``
accepted at ``L``, refused at ``L + 1``, and the delay-tap sum at k = 32
over pairs inside the block). Its self-test now corrupts 19 steps, among
them a word sent without signal, rounding that keeps the top ten bits and a
missing span check, and catches every one.

================================ ===================== =====================
figure                           B01                   B02
================================ ===================== =====================
bench runs                       11 of 11 pass         11 of 11 pass
bench time in sign-off           11.0 s of CPU         18.1 s (rtl_simulation_s)
``make sim``, all runs           20.5 s                18.8 and 20.2 s
round overhead                   291 cycles            291 cycles
lines covered                    99.2%                 99.2% (899 of 906)
branches covered                 97.9%                 97.9% (372 of 380)
mutants caught, all modules      29 of 30 (96.7%)      29 of 30 (96.7%)
mutants caught, control logic    16 of 20 (80%)        16 of 20 (80%)
================================ ===================== =====================

The ``make sim`` figure for B01 was taken again on the old bench just before
the changes. The machine is shared and its load varies, so the times show
only that the bench stays well under 40 seconds. The draw now
includes ``u_result.push`` stuck at 1 on the new gate, which run ``zero``
catches. The five survivors are the same five as in B01, with the same
reasons.

Each new test was seen to fail once. The bench was built on a copy of the
RTL or testbench in a scratch folder with one change, and run with the seed
of its own run:

================================================ ==============================
broken copy                                      first failure
================================================ ==============================
``cde_result`` loads the port on every push      ``zero``: search of zero
(the old behaviour)                              without signal: a word was
                                                 presented on the result port
``NEW_BLOCK`` accepted while a capture is busy   ``recheck``: SEARCH with
                                                 NEW_BLOCK during the fill,
                                                 ``ERROR`` 0, expected 8
``BAD_SHAPE`` span check one sample too loose    ``recheck``: SEARCH at
                                                 N + T - 1 = L + 1 on the
                                                 waiting block, ``ERROR`` 0
table reads take the macro port from a write     ``tables``: DTAP 22.0 during
                                                 the sweep, 00000000 is neither
                                                 old nor new
bridge never aborts an open request              ``reset_core``: no pready
                                                 within 400 cycles, in the
                                                 older reset-in-transfer loop
the new offset loop with a 2.7 ns ``rst_n``      ``reset_core``: no pready
(the own-domain minimum alone)                   within 400 cycles at the
                                                 first offset, 0.1 ns
================================================ ==============================

With a 3.6 ns pulse the same loop passed, and ``BRIDGE.CORE_RESET`` was set
after every pulse, so the bridge saw each one. The release synchronizer adds
up to two ``clk`` periods to the internal reset. Both pulses are shorter than
the specification allows and show only that the check can fail. The pulse helpers keep each
reset edge 60 ps from every clock edge, so a pulse lasts 15.0 ns plus at most
about 0.1 ns.
