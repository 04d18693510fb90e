Release 1.2 (runs E07, F15, SO15 and SO16)
==========================================

Release 1.2 is commit 22745bc's design. Against release 1.1 (record
*release-1.1*) the ``global_route`` stage repairs setup on its global-route
parasitics by Vt swaps, sizing and pin swaps over every failing endpoint,
before its hold repair (commit 7e050d1, record *eco-incremental*, runs E06
and E07), and ``views/`` holds the models of the netlist that this gives
(commit 22745bc, written from run E07). The RTL, the constraints and every
stage up to the global route's repair are those of release 1.1. Commit
7e050d1 also corrects two comments: the one above the shift-mode buffers in
``flow/eco_incremental.tcl`` (the functional mode does time the scan
inputs) and the one above the sorted derates in ``flow/handoff.tcl``.

Runs
----

- E07 is ``make flow-gds`` of commit 7e050d1 in a copy of F14's build
  folder, on 8 threads, from ``global_route`` on, then ``make handoff`` and
  ``make views``. Its views went into commit 22745bc.
- F15 is ``make signoff`` of commit 22745bc from a fresh clone with an empty
  build folder, on 8 threads (``THREADS=8``). SO15 is its sign-off run
  (``--record``), and SO16 is ``signoff run signoff/cde.toml --release -j 8
  --out build/signoff-release`` on the same build, in the same checkout
  moved on to commit 3d82a92, which adds SO15's figures in
  ``runs/signoff.csv`` and records, and changes no input of the flow or of
  the design.

F15 repeats F14 and E07
-----------------------

F15's synthesized netlist and its placed, clock-tree and ``shift_hold``
databases are the same files as F14's, byte for byte, and its global- and
detailed-route databases and shift plan the same as E07's. Its ECO made
E07's edits and rerouted the same 171 nets with the same readings; only the
route's time differs (1,868 s against 2,096 s), since other runs ran on the
machine beside each::

    global_route:   worst slack max -47.58 -> -21.41 (Resized 1841 instances: 281 up, 1560 VT; 481 pin swaps)
                    worst slack min 5.05, tns max -222.71
    eco_shift_plan: Shift plan: 0 buffers added, 0 kept, 0 cells resized and not kept
    eco:            Routed func slow: setup 4.3 ps, hold 20.4 ps
                    ECO cells new, resized, moved or reconnected: 19, Vt swaps in place: 4, nets touched: 70
                    ECO nets with a wire end on a pin at a gcell line: 91
                    ECO nets rerouted: 171
                    ECO detailed route: 1868 s
                    Rerouted func slow: setup 8.3 ps, hold 19.9 ps
    eco_vt:         Vt swaps: 0, Swapped setup 8.3 ps, hold 5.8 ps
    eco_shift:      Shift hold 5.8 ps, setup 99.1 ps, Vt swaps: 0
    final:          worst slack max 8.29, worst slack min 5.80, tns max 0.00

Its final DEF and netlist equal E07's byte for byte. Its GDS differs from
E07's only in date records (BGNLIB, BGNSTR; 193 of 7,949,185 records), so
the DRC seeds and the own check run on E07's GDS (D87 to D99, W04, record
*drc-cover*) cover F15's layout. D87, the default seed on E07, drew the same
38 windows as SO15's ``drc`` check.

SO15
----

SO15 ended in SIGNOFF PASS: 29 checks passed, ``rebuilt`` 5 of 5 (the
committed views equal the ones that F15 built), and ``goals`` 3 of 3
(``die_area_um2`` among them); five had nothing to judge (``frozen``,
``antenna``, ``levels``, ``faults``, ``record``;
``runs/excerpts/so15_verdict.txt``)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================== ============================== ==============================
figure                      SO15 (F15, release 1.2)        SO13 (F14, release 1.1)
=========================== ============================== ==============================
setup, func, SS             +8.3 ps (lane 0 MAC)           +1.6 ps (lane 6 MAC)
hold, func, FF              +5.8 ps (delay tap)            +5.6 ps (delay tap)
hold, shift, FF             +4.3 ps (``scan_in[4]``)       +5.6 ps (delay tap)
hold, shift, SS             +7.0 ps (``scan_in[10]``)      +7.5 ps (``scan_in[10]``)
setup, shift, SS            +99.1 ps                       +102.4 ps
port skew, clk, SS          8.5 ps                         8.4 ps
clock-pin slew, TT          32.2 ps                        33.8 ps
IR drop VDD / VSS           1.11% / 1.05%                  1.11% / 1.05%
DRC                         0, 22,498 stock markers        0, 22,479 stock markers
placed cells                52,653                         52,654
cell area                   7,102.47 um2                   7,095.02 um2
power, workload at SS       57.8 mW                        57.5 mW
leakage                     1.755 mW                       1.677 mW
registers proved (``rtl``)  4,575 of 5,053                 4,575 of 5,053
mutants (all, control)      29 of 30, 16 of 20             29 of 30, 16 of 20
=========================== ============================== ==============================

Setup rose from +1.6 to +8.3 ps, and no Vt swap followed the route. These
figures read worse than in release 1.1:

- The worst hold, +4.3 ps, is now a shift-mode path at FF from
  ``scan_in[4]`` through two buffers to the scan input of
  ``g_lane[8].u_lane.coef_imag[0]`` (``runs/excerpts/so15_shift_FF_hold.txt``).
  Its input delay counts from the mean clock arrival at the registers,
  which SO15's report takes at the clock pin of a lane 3 register. The flow's own shift-mode reading
  on the same database (``eco_shift``) was +5.8 ps, so the flow and
  sign-off differ by 1.5 ps on this path; the difference was not traced,
  and the shift plan, which repairs below its 5 ps margin on the flow's
  reading, saw nothing to repair. Against SO7 (+2.1 ps) it is still better.
- Cell area rose by 7.45 um2 (0.1%), leakage by 0.078 mW and the workload
  power by 0.27 mW, from the 281 cells sized up and 1,560 swapped to a
  faster Vt at global route. The SLVT share rose from 18.0 to 20.4%
  (``make reports``), against a limit of 35%.
- Shift-mode setup at SS fell from +102.4 to +99.1 ps, shift-mode hold at
  SS from +7.5 to +7.0 ps, and the port skew on clk at SS rose from 8.4 to
  8.5 ps (limit 44.4 ps). These come with the new netlist and routes and
  were not traced further.

The stage-use figure of ``make reports`` moved from 93.5 to 96.6% to 91.1
to 95.0% of the period, since the repair at global route sped up the
slowest stages. Idle power rose from 11.8% to 12.3% of full
load (``make checks``, 2.5536 of 20.8088 mW, against 2.4208 of 20.5068 mW
in F14), within the limit of 15%. Of the 0.133 mW more in idle, 0.132 mW is
leakage (1.5218 against 1.3898 mW), which the faster Vt of the repair at
global route brings (``runs/excerpts/f15_idle_power.txt``).

Against SO7 (flow run F07), the first SIGNOFF PASS, setup rose from +1.0 to
+8.3 ps, the worst hold from +2.1 to +4.3 ps, and cell area fell from
7,151.75 to 7,102.47 um2 and wire length from 238,847 to 237,374 um
(``runs/signoff.csv`` then and now). Two figures read worse than in SO7: the
workload power, 57.51 to 57.77 mW, from the leakage of the faster Vt above,
and the idle power, 11.6% (F07) to 12.3% of full load, of which the balanced
clock tree's delay buffers on the free-running clocks add about 0.04 mW
(0.039 mW in F12, record *release*) and the Vt swaps at global route 0.13 mW of
leakage.

SO16
----

SO16 ran on commit 3d82a92, in F15's checkout and build folder, after
SO15 had ended and while F15's ``make reports`` and ``make checks`` still
ran beside it. It ended in SIGNOFF PASS with the release bars
applied: 31 checks passed and three had nothing to judge (``frozen``,
``antenna``, ``levels``). Its figures equal SO15's, and ``record`` held them
to ``runs/signoff.csv`` as SO15 wrote it (``runs/excerpts/so16_verdict.txt``)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 135 s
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

``make reports`` and ``make checks`` passed every item in F15
(``runs/excerpts/f15_*.txt``), and ``make signoff`` ended with status 0.

What is open
------------

- The 1.5 ps between the flow's shift-mode hold reading and sign-off's on
  the ``scan_in[4]`` path is not traced.
- The ECO's route takes about as long for 171 nets (1,868 s in F15) as for
  1,233 (2,204 s in F14): the router's first iteration walks every window
  of the die (record *eco-incremental*).
- The 34 DRC windows that the ``drc`` check never draws rest on the
  project's own check (W04, record *drc-cover*).
- The other weaknesses of the release are listed in the README under *What
  is open*.
