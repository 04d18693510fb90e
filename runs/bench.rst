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

The idle-power script is the check that sees the last one. Run B03 below
plants the same fault in the routed design, and the script fails it at 17.8%
of full load.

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

Idle power with a lane clock held open
======================================

Run B03 is the idle-power script on F07's routed design with the fault of
mutant 106 planted, the survivor that holds lane 7's clock gate open. The
script takes its activity from a simulation of the final netlist and its power
from the final database, so the fault goes into copies of both. Fault
``open_lane_gate`` of ``tests/faults/make_faults.tcl`` connects the ``ENA``
pin of ``g_lane[7].u_lane.u_clock_gate.u_icg`` to the net of the design's
tie-high cell and writes the database and its netlist to
``build/reports/faults``. The mutant's enable, ``active | cfg_load |
~core_reset_n`` with its last term stuck at one, is one in every cycle, so the
tied pin is the same fault. The netlists differ in that one pin. You can
repeat the run with::

    DATABASE=build/flow/final.odb FAULT=open_lane_gate \
      openroad -exit -no_init tests/faults/make_faults.tcl
    python3 scripts/idle_power.py --database build/reports/faults/open_lane_gate.odb \
      --netlist build/reports/faults/open_lane_gate.v --spef build/flow/final_SS.spef \
      --out build/b03

The script fails it::

    idle_power: standard-cell power at SS, mW
    window   internal  switching    leakage      total
    busy      13.1677     6.4326     0.9336    20.5339
    idle       1.5963     0.6983     1.3702     3.6648
    FAIL idle_power idle 3.6648 mW, busy 20.5339 mW, 17.8% of full load, over 15%

====================== ================== ====================
figure                 F07 (make checks)  B03 (lane 7 open)
====================== ================== ====================
idle, standard cells   2.3908 mW          3.6648 mW
busy, standard cells   20.5339 mW         20.5339 mW
idle over busy         11.6%              17.8%
verdict                PASS               FAIL
====================== ================== ====================

The busy window does not move, because lane 7 is clocked through every round
anyway. One lane clock left running adds 1.27 mW when idle, nearly twice the
0.69 mW that F07 leaves under the limit. F07's SPEF still puts the ``ENA``
pin on its old net, so OpenSTA warns twice (STA-1651) and drops that pin's
wire, which is static in both windows.

Mutants at seeds 2 and 3
========================

Runs B04 and B05 are ``signoff run signoff/cde.toml --only mutants --seed 2``
and ``--seed 3``, each with its own ``--out`` (``build/signoff-mutants-2``
and ``build/signoff-mutants-3``), run side by side with two cores each on the
bench of B02. A seed draws another 50 mutants from the same RTL, and the
check builds and runs the bench itself from the sources, so no other check
has to run first. Both passed.

======================= =========================== ===========================
figure                  B04 (seed 2)                B05 (seed 3)
======================= =========================== ===========================
all modules             26 of 30 (86.7%), 1 proved  28 of 30 (93.3%)
                        equivalent, 1 set aside
control logic           17 of 20 (85%)              17 of 20 (85%), 2 proved
                                                    equivalent
check time              718 s                       616 s
======================= =========================== ===========================

Three survivors of B04 are faults that the ports do show, on data that no run
had. No run read a block of more than 256 words from bank A, so the upper
macro ``u_bank_a1`` was never read, and no lane's summed power reached
bit 28 (the model gives 0x6A71321 at most, in case ``fullscale``).

===== ======= ========================================================= ===============
seed  mutant  change                                                    outcome
===== ======= ========================================================= ===============
2     8       ``cde_divider.sv:24``, one carry bit of a 3:2 level of    new test
              peak x N inverted
2     23      ``cde_sequencer.sv:153``, bit 28 of lane 2's summed       new test
              power stuck at 0 in the divider operand select
2     25      ``cde_bank_read.sv:84``, ``read_a`` stuck at 0 in         new test
              ``u_bank_a1``'s chip enable
===== ======= ========================================================= ===============

The new case ``saturated`` holds every sample of 512 beats at the positive
bound, with N = 600, T = 64 and three rounds from center 0x00C0 at step
0x0040. Run ``extremes`` now ends with it. It is that run's fourth capture,
so it lands in bank A and its sweep reads all 512 words, and the run checks
that bank A was read. The lanes near h = 0 saturate on every output, so their
summed power in the first round is 0x12AD44B0 and every score is exactly 1.0.
The bench was rebuilt on B04's mutated RTL with the new run (the command in
``mutants/bench0/build.log.cmd``) and run with ``+signoff_mutant=N``. Each of
the three failed, and the run passed with no mutant on:

======= ===================================================================
mutant  first failure in ``extremes``
======= ===================================================================
8       SCORES entry 2 (round 0 lane 2, saturated): expected
        0000100000001000 got 000010000000106d
23      SCORES entry 2 (round 0 lane 2, saturated): expected
        0000100000001000 got 0000100000006fa2
25      DTAP entry 0 Q (saturated): expected 00000000 got fff446c4
======= ===================================================================

The other nine survivors change nothing that a port can show. Each reason
below comes from reading the RTL, because the check's own proof did not
settle these mutants within its time limit, so they are not proved:

===== ======= ============================================ =====================================
seed  mutant  change                                       why no port shows it
===== ======= ============================================ =====================================
2     2       ``cde_delay_tap.sv:242``, bit 3 of the       only ``insert_above[7]`` changes, for
              spacing stuck at 1 in one compare            k = 20 to 23, where the word enters
                                                           at stage 6, so stage 7 never reaches
                                                           stage 1
2     93      ``cde_sequencer.sv:440``, ``div_done``       ``tab_addr`` then loads in every
              inverted as ``tab_addr``'s load condition    other cycle, and at the ``div_done``
                                                           edge it already holds the address
                                                           that the write in the next cycle uses
2     98      ``cde_sequencer.sv:120``, ``state == IDLE``  the sequencer is busy exactly while
              stuck at 1 in ``accept``                     it is out of IDLE, and the register
                                                           block refuses a start while busy
2     109     ``cde_sequencer.sv:420``, ``zero_sum``       the inverted hold path flips the flag
              register inverted                            each cycle, and the divider answers
                                                           25 edges after the load, so the flag
                                                           is right in the cycle that reads it
3     0       ``cde_sequencer.sv:243``, ``lane_active``    it drives only the lanes' clock-gate
              stuck at 1                                   enables, so only idle power changes
3     23      ``cde_delay_tap.sv:285``, stage 3 marked     the mark reaches stage 1 two edges
              real at a sweep start                        after the start, while the newest
                                                           words are still zero, so it adds a
                                                           zero product
3     91      ``cde_lane.sv:134``, lane 6's ``cfg_load``   ``cfg_load`` is high only while
              inverted in its clock-gate enable            ``active`` is, so the gate is also
                                                           open when idle and only idle power
                                                           changes
3     97      ``cde_sequencer.sv:394``, ``state == DATA``  ``first_tap`` is read only with
              stuck at 1 in ``first_tap``'s load           ``rd_valid``, which follows a load
                                                           at ``load_last`` or in DATA
3     103     ``cde_sequencer.sv:439``, ``zero_all``       the round's first division
              inverted at ``drain_end``                    overwrites ``zero_all`` before
                                                           ``round_end`` reads it
===== ======= ============================================ =====================================

Mutants 0 and 91 of B05 are of the same kind as mutant 106. B03 shows that
the idle-power script fails one lane clock left running, and mutant 0 leaves
all ten running.

Runs B07 to B09 repeat the check on the new bench. B07 is ``signoff run
signoff/cde.toml --only design,bench,coverage,mutants`` with the default
draw, and B08 and B09 are the mutants alone at seeds 2 and 3.

================================ ===================== =====================
figure                           B02                   B07
================================ ===================== =====================
bench runs                       11 of 11 pass         11 of 11 pass
bench time in sign-off           18.1 s                19.9 s
round overhead                   291 cycles            291 cycles
lines covered                    99.2% (899 of 906)    99.2% (899 of 906)
branches covered                 97.9% (372 of 380)    97.9% (372 of 380)
mutants caught, all modules      29 of 30 (96.7%)      29 of 30 (96.7%)
mutants caught, control logic    16 of 20 (80%)        16 of 20 (80%)
================================ ===================== =====================

B07 keeps the five survivors of B01 with their reasons. On B04's mutant build
with no mutant on, ``extremes`` took 4.2 s of CPU with the new case against
2.0 s before, and ended at 273 us, inside its watchdog of 700 us.

================================ ===================== =====================
figure                           B08 (seed 2)          B09 (seed 3)
================================ ===================== =====================
mutants caught, all modules      29 of 30 (96.7%)      28 of 30 (93.3%)
mutants caught, control logic    17 of 20 (85%)        17 of 20 (85%)
check time                       627 s                 1,121 s (one core)
================================ ===================== =====================

In B08 run ``extremes`` catches mutants 8, 23 and 25, and the survivors are
2, 93, 98 and 109. B09 keeps the five survivors of B05. Every survivor of
B07 to B09 has its reason above or in the table of B01.

Faults of the design review
===========================

``signoff/cde.toml`` lists six ``[[fault]]`` entries. Each is a patch under
``tests/faults/`` that brings one serious hazard of the design review back
into a copy of the project, and the ``bench`` check must fail on it. Every
patch applies to a clean checkout with ``patch -p1 --dry-run``. The entries
carry ``release = true``, so only ``signoff run --release`` plants them, and
``signoff`` refuses ``--release`` together with ``--only`` because a release
runs every check. Run B06 therefore checked them with ``signoff run
build/b06/cde.toml --only bench,faults -j 4``, where ``build/b06/cde.toml`` is
the configuration without its ``release`` lines. The bench passed on the
clean copy (15 of 15 items, 76 s) and the faults check passed 6 of 6 items in
263 s:

======================== ======== ===================================== ========================
patch                    finding  item that the check names             runs that failed
======================== ======== ===================================== ========================
bank_swap_in_estimate    2        ``workload``: STATUS 00000020 never   ``workload``,
                                  showed ``CAP_WAITING`` after a        ``recheck``, ``errors``
                                  capture during the search
sram_or_on_write         3        ``reset_core``: DTAP entry 0 I        ``reset_core``,
                                  (tap1) expected 000136fb got          ``recheck``, ``errors``,
                                  ffffb7f6                              ``extremes``, ``tables``
zero_power_unmarked      5        ``zero``: a word was presented on     ``zero``
                                  the result port
read_hold_reset          6        ``reset_core``: read acknowledged     ``reset_core``,
                                  before ``rst_n`` returned 00000000,   ``reset_min``
                                  expected 0000c004
arm_keeps_waiting        14       ``recheck``: STATUS 00000125,         ``recheck``, ``errors``
                                  expected ``CAP_ARMED`` and no
                                  ``CAP_WAITING``
no_signal_word           18       ``zero``: a word was presented on     ``zero``
                                  the result port
======================== ======== ===================================== ========================

In every case the run that the design review names as the finding's test is
among those that failed. B06 ran on the bench of B02, before the new case.

Run B10 is ``signoff run signoff/cde.toml --release -j 5`` on this work tree,
with the new case and the entries as committed, on F07's build folder. It
planted the six faults itself, and each failed the same item as in B06. It
ends in ``SIGNOFF PASS cde: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``. Its ``gatesim`` check passed all 22 items with the longer
``extremes`` run, its bench took 18.8 s (``rtl_simulation_s``), and its
mutants and coverage equal those of B07. Because the build folder had grown
past 3 GB with these runs, each fault's copy lacked 168 built files of over
1 MB, which the ``bench`` check does not read.

The release run SO11 (record *release*) planted the six faults again on the
release build F12, with every view under ``[[rebuilt]]``, and each failed the
same bench run as in B06 and B10 (``faults``, 6 of 6 items passed).

Round overhead, worst case (B11)
--------------------------------

The ``workload`` run measured the round overhead only on a ``CTRL`` write
that followed an idle bus. The bridge raises its request for a write that
follows another access directly only once that access's acknowledge has
fallen through ``u_ack_sync``, about one ``pclk`` cycle later, so that case
reads more. The run now also times a one-round search on the model case
``short_round`` (the workload's block and first round over 16 outputs, so it
adds about 2 us of simulated time) whose ``CTRL`` write follows the ``STEP``
write back to back, and prints the largest figure. It fails if the idle
write has no idle cycle before it or the back-to-back write is not back to
back, and each of those checks was seen failing on a changed bench.

Run B11 is ``signoff run signoff/cde.toml --only
lock,design,bench,coverage,mutants -j 4`` on that bench (``LANES`` 10). Every
check passed::

    round overhead after an idle bus (CTRL setup 2 pclk edges after the STEP write completed): 291
    round overhead back to back (CTRL setup 1 pclk edge after the STEP write completed): 297
    round overhead of the later rounds of the full search: 278 on average
    FIGURE round_overhead_cycles 297

The back-to-back figure depends on the phase between the clocks. Over seeds
1 to 29 it read 297 for 18 seeds and 296 for 11, and the idle figure was 291
every time; seed 1, which sign-off runs, reads 297. The limit is under 320.
Coverage stayed at 99.2% of lines and 97.9% of branches, and the mutants at
29 of 30 and 16 of 20 (control), with survivors 12, 90, 96, 106 and 107.

The power check counts activity over the whole ``workload`` run. The run is
unchanged cycle for cycle up to 256,265 ns and then adds the short round and
about 35 APB accesses, 2.18 us in all (0.84% longer). The idle-power
script's busy window is unchanged and its idle window keeps its 2,500 ns
and its idle state, 175 ns later.
