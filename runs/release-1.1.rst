Release 1.1 (runs F13, F14, SO12, SO13 and SO14)
=================================================

Release 1.1 is commit 97af36f's design. Against release 1.0 (record
*release*) the flow's routed ECO is incremental and repairs shift-mode hold
with buffers that a shift-mode session plans on the routed database (commit
fed502a, record *eco-incremental*), and ``views/`` holds the models that this
ECO's netlist gives (commit 97af36f, written from run E05). The RTL, the
constraints and every stage up to detailed routing are those of release 1.0.

Runs
----

- SO12 is ``signoff run signoff/cde.toml -j 6 --out build/signoff-e05`` on
  E05's build folder (``make flow-gds`` of fed502a from F12's routed
  database, then ``make views``), on the checkout of 97af36f. It ended in
  SIGNOFF PASS with 30 checks passed and ``frozen``, ``antenna``, ``levels``
  and ``faults`` not applicable, and decided that the views of E05 go into
  the release commit.
- F13 was a ``make signoff`` of fed502a from a fresh clone, started before
  E05 had ended. It was stopped in global placement, seven minutes in,
  because fed502a still held F12's views, which ``rebuilt`` would have held
  against the new netlist.
- F14 is ``make signoff`` of commit 97af36f from a fresh clone with an empty
  build folder, on 8 threads (``THREADS=8``). SO13 is its sign-off run
  (``--record``), and SO14 is ``signoff run signoff/cde.toml --release -j 8
  --out build/signoff-release`` on the same checkout and build after F14.

F14 repeats F12 and E05
-----------------------

F14 built the same design as F12 up to detailed routing and the same as E05
after it. Its synthesized netlist, its placed database and its global- and
detailed-route databases are the same files as F12's, byte for byte
(``synth.v``, ``detail_place.odb``, ``global_route.odb``,
``detail_route.odb``). Its ECO made E05's edits to the cell and rerouted
the same 1,233 nets, with the same readings before and after; only the
route's time differs, since other runs ran on the machine beside it::

    ECO shift-mode hold buffers: 1
    ECO cells new, resized, moved or reconnected: 158, Vt swaps in place: 258, nets touched: 508
    ECO nets with a wire end on a pin at a gcell line: 88
    ECO nets rerouted: 1233
    ECO detailed route: 2204 s
    Rerouted func slow: setup -1.9 ps, hold 18.5 ps
    eco_vt:    Vt swaps: 12, Swapped setup 1.6 ps, hold 5.6 ps
    eco_shift: Shift hold 5.6 ps, setup 102.4 ps, Vt swaps: 0
    final:     worst slack max 1.63, worst slack min 5.64, tns max 0.00

Its final DEF and netlist equal E05's byte for byte. Its GDS differs from
E05's only in the date records of the library and of its 195 cells
(BGNLIB, BGNSTR); every other record of the 7,951,132 is the same. So the
DRC seeds and the own check run on E05's GDS (D75 to D86, W03, record
*drc-cover*) cover F14's layout, and SO13's figures equal SO12's, all 18 of
them.

SO13
----

SO13 passed 28 checks, had nothing to judge in five (``frozen``,
``antenna``, ``levels``, ``faults``, ``record``), and failed ``rebuilt``
(``runs/excerpts/so13_verdict.txt``)::

    FAIL  rebuilt      3 of 5 items passed, 0 s
            fail views/cde_func.sdc: differs from build/handoff/cde_func.sdc
            fail views/cde_shift.sdc: differs from build/handoff/cde_shift.sdc
    SIGNOFF FAIL cde (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The LEF and both Liberty models equalled E05's. In each SDC view the four
``set_timing_derate`` lines of ``fakeram_256x64`` stood in another place
among the fourteen derate lines; the lines themselves and everything else
were the same. Commit 5a2f68c sorts each run of those lines in ``flow/handoff.tcl``
and commits E05's SDC views written with the sorting, which equal F14's
sorted (record *views*). ``make reports`` and ``make checks`` then passed
every item in F14, and ``make signoff`` ended with an error for SO13's
verdict alone.

=========================== ============================= ========================
figure                      SO13 (F14)                    SO10 (F12)
=========================== ============================= ========================
setup, func, SS             +1.6 ps (lane 6 MAC)          +1.5 ps (lane 6 MAC)
hold, worst                 +5.6 ps (FF, both modes)      +2.4 ps (shift, SS)
hold, shift, SS             +7.5 ps (``scan_in[10]``)     +2.4 ps (``scan_in[11]``)
setup, shift, SS            +102.4 ps                     +99.6 ps
port skew, clk, SS          8.4 ps                        9.6 ps
clock-pin slew, TT          33.8 ps                       33.6 ps
IR drop VDD / VSS           1.11% / 1.05%                 1.11% / 1.05%
DRC                         0, 22,479 stock markers       0, 22,508 stock markers
placed cells                52,654                        52,653
cell area                   7,095.02 um2                  7,095.05 um2
power, workload at SS       57.5 mW                       57.5 mW
registers proved (``rtl``)  4,575 of 5,053                4,576 of 5,053
mutants (all, control)      29 of 30, 16 of 20            29 of 30, 16 of 20
=========================== ============================= ========================

Three figures read a little worse than in release 1.0: the clock-pin slew
rose by 0.2 ps, the skew over the clk registers at SS (``make reports``)
by 0.4 ps to 42.5 ps with the same tree, and the ``rtl`` check proved one
register fewer (4,575 of 5,053), the rest resting on random simulation as
before. They come with the ECO's reroute and netlist change; none was
traced further. The idle power is 11.8% of full load as in F12
(``make checks``, 2.4208 of 20.5068 mW).

SO14
----

SO14 ran on commit 3307351, in F14's checkout and build folder, after
``make handoff`` of that commit had written the five views again on F14's
final database; they equal the committed ones. It ended in SIGNOFF PASS
with the release bars applied: 31 checks passed and three had nothing to
judge (``frozen``, ``antenna``, ``levels``). Its figures equal SO13's, all
18, and ``record`` held them to ``runs/signoff.csv`` as SO13 wrote it
(``runs/excerpts/so14_verdict.txt``)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 149 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cde: 31 passed; not applicable: frozen, antenna, levels

Each planted fault failed ``bench`` in a run of its own:

======================== ================================================
fault                    caught by
======================== ================================================
bank_swap_in_estimate    ``workload``: STATUS never matched the capture
zero_power_unmarked      ``zero``: a word was presented on the result port
no_signal_word           ``zero``: a word was presented on the result port
arm_keeps_waiting        ``recheck``: CAP_WAITING stayed set after ARM
sram_or_on_write         ``reset_core``: a delay-tap entry read back wrong
read_hold_reset          ``reset_core``: a read acknowledged before reset
======================== ================================================

What is open
------------

- No ``make signoff`` from a fresh clone has run on 5a2f68c or a later
  commit. SO14 signs off F14's build of 97af36f with the views that
  3307351's ``make handoff`` wrote on it; the design (netlist, DEF, GDS)
  is F14's. The flow up to the views is deterministic at 8 threads (F10,
  F12, E05 and F14), but that a clean build of the sorted writer passes
  ``rebuilt`` rests on this reasoning, not on a run. F15, the clean build of
  release 1.2 (commit 22745bc, which keeps the sorted writer), passed
  ``rebuilt`` 5 of 5 in SO15 (record *release-1.2*).
- The comment above the shift-mode buffers in ``flow/eco_incremental.tcl``
  says that the functional mode does not time the scan inputs. It does
  (SO13's worst functional hold at FF ends on a scan input). What the stage
  does is not affected; the comment is to be corrected with the next change
  to the flow, since changing it now would change an input of the released
  build. Commit 7e050d1 corrected it.
- Setup repair before detailed routing is not in the flow (runs G03 and E06,
  record *eco-incremental*). Release 1.2 (record *release-1.2*) takes it in.
- The 34 DRC windows that the ``drc`` check never draws rest on the
  project's own check (W03, record *drc-cover*).
- The other weaknesses of the release are listed in the README under *What
  is open*.
