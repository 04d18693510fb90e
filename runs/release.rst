Release 1.0 (runs F11, F12, SO10 and SO11)
==========================================

Release 1.0 is commit 0768462's design. The commit sets the balanced clock
tree as the flow's ``cts`` stage (commit 46d687d, record *clock-tree*) and
holds the hand-off views of F10, which ran the same flow.

F12 is ``make signoff`` of commit 0768462 from a fresh clone with an empty
build folder (``build`` a link to an empty folder), on 8 threads
(``THREADS=8``, the Makefile's default). It rebuilt the block from the RTL to
GDS, wrote the hand-off views, ran the whole sign-off run (SO10, with
``--record``), then ``make reports`` and ``make checks``. SO11 is
``signoff run signoff/cde.toml --release -j 8 --out build/signoff-release``
on the same checkout and build folder after F12 ended. It applies the release
bars, holds the five committed views to the built ones (``[[rebuilt]]``) and
plants the six ``[[fault]]`` entries, each of which must fail ``bench``.

F12 repeats F10
---------------

F12 routed to the same wires as F10: the two detailed-route extractions
differ only in their date line, and their final DEF and netlist are the same file byte for byte (``final.def``
and ``final.v``). Of SO10's 103 figures, 102 equal SO9's and the other is
the ``rtl`` check's simulation time. The flow therefore gives the
same design at a fixed thread count, which F11 showed for F07's stages as
well: a ``make signoff`` of commit 7f47a6f (F07's stages), run beside F10 as a
fallback, read F07's figures to the digit (global route -47.40 ps and
-5,752.50 ps, routed -13.4 ps, 7 Vt swaps to +1.0 ps) before it was stopped
in ``eco_shift`` once F10's timing was known.

SO10
----

SO10 ended in SIGNOFF PASS: 29 checks passed and five had nothing to
judge (``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``, each
with its reason). Unlike SO9, ``rebuilt`` passed, 5 of 5 views equal to the
built ones. ``make reports`` and ``make checks`` then passed every item, and
``make signoff`` ended without an error. The verdict lines are in
``runs/excerpts/so10_verdict.txt`` and the figures in ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== ============================= ========================
figure                      SO10                          SO7 (F07)
=========================== ============================= ========================
setup, func, SS             +1.5 ps (lane 6 MAC)          +1.0 ps (lane 9 MAC)
hold, func, FF              +6.1 ps                       +4.0 ps
hold, shift                 +2.4 ps (SS), +3.4 ps (FF)    +2.1 ps (FF)
setup, shift, SS            +99.6 ps                      +101.0 ps
clk skew, sign-off reading  40.2 ps                       --
port skew, clk              9.6 ps                        15.4 ps
clock-pin slew, TT          33.6 ps                       34.7 ps
IR drop VDD / VSS           1.11% / 1.05%                 1.11% / 1.05%
DRC                         0, 22,508 stock markers       0, 22,508 stock markers
placed cells                52,653                        53,445
die area                    17,906.4 um2                  17,906.4 um2
power, workload at SS       57.5 mW                       57.5 mW
mutants (all, control)      29 of 30, 16 of 20            29 of 30, 16 of 20
=========================== ============================= ========================

Three figures read worse than with F07 and stand with their cause, as far as
it was traced. Setup at SS (+1.5 ps) and the worst hold (+2.4 ps) are better
than SO7's. Shift-mode setup at SS fell by 1.4 ps to +99.6 ps, on a path
from ``bus_addr[4]`` to ``read_bank``; it moved with the new tree's clock
arrivals at those registers, which was not traced further, and it keeps
99.6 ps at 200 MHz. The idle power rose from 11.6% to 11.8% of full load (``make checks``): the
clock tree on the free-running clocks draws 0.039 mW more in the idle window,
the cost of the delay buffers that line the root gates' subtrees and the
macros' trunk up with the ungated registers. Setup after detailed routing
read -22.0 ps against F07's -13.4 ps, and the ECO's repair and two Vt swaps
took it to +1.5 ps (record *clock-tree*).

SO11
----

SO11 ran on commit 2333adc, which adds only records and SO10's figures to
0768462, in the same checkout and build folder. It ended in SIGNOFF PASS with
the release bars applied: 31 checks passed and three had nothing to judge
(``frozen``, ``antenna``, ``levels``). The verdict lines are in
``runs/excerpts/so11_verdict.txt``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 113 s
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

``record`` held SO11's figures to ``runs/signoff.csv`` as SO10 wrote it, and
all 20 agree.

What is open
------------

- The incremental ECO and its DRT-1231 fix (record *eco-incremental*) are not
  in the released flow, which reroutes the whole block in its ECO. Release
  1.1 (record *release-1.1*) takes them in.
- The 35 DRC windows that the ``drc`` check never draws rest on the project's
  own check (record *drc-cover*).
- The other weaknesses of the release are listed in the README under *What
  is open*.
