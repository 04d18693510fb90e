Leakage recovery on the routed database (runs Z01 to Z06)
=========================================================

Release 1.2 closed setup with SLVT cells, and the idle-power check of build
F15 reads 1.5218 mW of leakage in the idle window, 60% of the idle figure.
Most of those SLVT cells sit on paths with slack to spare (section
*Thresholds* of the plan). ``flow/eco_leakage.tcl`` moves such cells up one
threshold on the routed database, after the shift-mode hold stage
(``eco_shift``) and before fill, so that the Vt-swap stages before it cannot
take its swaps back and it cannot take back theirs. The kit draws every cell
in its three thresholds with the same outline and pins, so a swap changes no
wire and needs no reroute.

How the stage works
-------------------

The stage is not yet in the flow's make rules. It runs as four OpenROAD
sessions, chosen by ``STEP`` (and ``MODE`` for the check), each with both corners loaded as
the routed stages load them and the ECO's SPEF read at each corner before the
SDC. A session holds one mode, because OpenSTA's modes mixed the two SDCs
(run M02).

====== ====================================================================
step   what it does
====== ====================================================================
room   times ``eco_shift.odb`` in shift mode and writes each cell's setup
       and hold slack at its outputs and the worst slacks
swap   times the functional mode, swaps cells in rounds and saves
       ``eco_leakage.odb`` with the list of swaps and its worst slacks
check  one fresh session of each mode on ``eco_leakage.odb``, which fails
       on a target missed or an incremental slack that differs from the
       fresh one by more than 0.05 ps
====== ====================================================================

A candidate is any cell with a slower twin of the same outline and pins
(SLVT to LVT, LVT to RVT), except registers, every cell that a clock reaches
before a register or macro (clock buffers, clock gates, clock loads) and the
cells that ``eco_shift`` swapped, as its log lists them. A swap spends about
a fifth (SLVT to LVT) or 28% (LVT to RVT) of the cell's delay at SS, the
medians of the kit's ``cell_rise`` tables, and saves the cell's leakage at
SS times one less the ratio of the twins' leakage. A round takes the 3,000
candidates that save most per picosecond spent, among those whose own setup
slack covers the guard band, 1 ps and the spend, whose shift-mode setup
slack has 40 ps more, and whose drivers keep 1 ps over the hold guard band in
shift mode. It swaps them all, then gives swaps back on every path under a
target, least leakage per picosecond first, until none is left. From the
fifth pass a failing path gives back every swap on it. A round
that does not settle in 20 passes is given back whole and the next one is
half the size.

The targets are sign-off's, 5 ps of setup at SS and 4 ps of hold at SS and
FF in both modes, each plus the 0.3 ps that run K03 left between the flow's
and sign-off's readings (record *flow-signoff-correlation*).

Runs
----

Z01 is ``scripts/vt_survey.py`` on F15's final database in both modes, with
the leakage taken in the states of the idle window of F15's idle-power check
(its SAIF of ``final.v``). Z02 was two trial sessions of the swap step. The
first gave its targets to the path search in seconds, found no path under
them and was stopped. The second stopped giving back after 12 passes and
then ended recovery: its second round did not settle, and it kept 2,058
swaps (0.778 mW in the default states). Z03 is the stage as committed, on a
copy of F15's ``eco_shift.odb``, ``eco.spef`` and ``eco_shift.log`` in a
build folder, all four
sessions on one thread. Z04 is the survey of Z03's database, with F15's idle
states. Z05 is the check step on a bad input.

Z03's swap session, in the default states that the stage weighs cells by::

    Func before recovery: setup SS 8.29 FF 321.17 ps, hold SS 19.93 FF 5.80 ps
    Before recovery, leakage at SS 0.9003 mW: SLVT 0.6657 mW (10736 cells), LVT 0.1945 mW (10509), RVT 0.0402 mW (31408)
    Round 1: 3000 candidates swapped, 956 given back, setup SS 5.34 ps, hold SS 19.93 FF 5.80 ps, 121 s
    Round 8: 3000 candidates swapped, 2588 given back, setup SS 5.30 ps, hold SS 19.84 FF 5.80 ps, 1662 s
    After recovery, leakage at SS 0.5648 mW: SLVT 0.2862 mW (4580 cells), LVT 0.2358 mW (15355), RVT 0.0429 mW (32718)
    Leakage swaps: 7466 (L to R 1310, SL to L 6156)

All eight rounds settled. The swaps kept fell from 2,044 in the first round
to 412 in the eighth, so more rounds would recover more. The log is in
``runs/excerpts/z03_recovery.txt``.

Results
-------

Leakage at SS in the states of F15's idle window, before (Z01, F15's final
database) and after (Z04, Z03's database), in uW:

========== ============== ============= =============== ==============
threshold  cells before   cells after   leakage before  leakage after
========== ============== ============= =============== ==============
SLVT       10,736         4,580         1,208.4         522.4
LVT        10,509         15,355        245.9           326.9
RVT        31,408         32,718        67.4            71.3
all        52,653         52,653        1,521.8         920.7
========== ============== ============= =============== ==============

Z01's total is the 1.5218 mW of F15's idle-power check, so the survey reads
leakage as the check does. Recovery takes 39.5% off it, past the third
(1.0145 mW) that the 10% idle target needs at the least, and the SLVT share
falls from 20.4% to 8.7% of the cells. By unit the lanes go from 1,106.0 to
641.3 uW, the delay-tap unit from 98.4 to 64.1 uW, the cells of no unit
(clock tree, repair and hold buffers) from 240.4 to 163.3 uW and the other
units from 77.1 to 51.9 uW together. The registers (118.2 uW) and the clock
network (60.4 uW) are unchanged.

Z06 ran the idle-power check's power sessions (``scripts/idle_power.tcl``) on
Z03's database with the busy and idle activity of F15's check, and judged
them with ``scripts/idle_power.py --reports``. The swaps change no logic and
the netlist simulation that makes the activity has no cell delays, so F15's
activity is Z03's. Every pin was annotated in both windows
(``runs/excerpts/z06_idle_power.txt``):

======== ========== ========== ==========
window   figure     F15 (mW)   Z06 (mW)
======== ========== ========== ==========
busy     internal   13.3593    12.6700
busy     leakage    1.0073     0.6203
busy     total      20.8088    19.7030
idle     internal   0.7158     0.7155
idle     leakage    1.5218     0.9207
idle     total      2.5536     1.9522
ratio               12.3%      9.9%
======== ========== ========== ==========

The idle window meets the 10% target by a narrow margin. The slower cells
also take 0.69 mW of internal power and 0.39 mW of leakage off the busy
window, so the ratio falls less than the idle figure does.

Worst slack before (F15's ``eco_shift.odb``) and after (Z03), in ps, from
Z03's room, swap and check sessions:

===== ====== ======= ======= ================================
mode  corner check   before  after
===== ====== ======= ======= ================================
func  SS     setup   +8.29   +5.30
func  SS     hold    +19.93  +19.84
func  FF     setup   +321.17 +321.17
func  FF     hold    +5.80   +5.80
shift SS     setup   +99.07  +79.31
shift SS     hold    +6.80   +13.21
shift FF     setup   +475.65 +468.51
shift FF     hold    +4.53   +4.53
===== ====== ======= ======= ================================

The fresh functional session read the swap session's incremental slacks to
the thousandth of a picosecond (+5.301, +19.844 and +5.799 ps). The worst
hold in shift mode at FF is still ``scan_in[4]``'s +4.53 ps, which recovery
leaves alone and which meets the 4.3 ps target.

Z03 took 3 minutes for the room session, 31 minutes for the swap session
(28 of them in the eight rounds) and about 3.5 minutes for each check, about
41 minutes on one thread.

Z05 ran the functional check with F15's own ``eco_shift.odb`` in place of
the recovered database and Z03's record of the swaps, and failed as it
should (``runs/excerpts/z05_check_fails.txt``).

The path search's units
-----------------------

``find_timing_paths -slack_max`` takes picoseconds, the SDC's unit, while
``worst_slack`` and a path's ``slack`` give seconds. In Z02's first session
a target of ``5.3e-12`` found no path with setup at +0.06 ps. ``eco_vt``
passes ``$eco_setup_margin * 1e-12 / 2`` and ``eco_shift``
``$hold_margin * 1e-12 / 2`` in the same way, so they act below 0 ps rather
than below 6 and 2.5 ps. Neither stage had a path under its intended target
in F15 (setup +8.3 ps, shift hold +5.8 ps, and +4.5 ps with K03's session),
so F15 does not change.

Not checked
-----------

* Sign-off was not run on Z03's database, so the 0.3 ps correlation of K03
  is assumed to hold for the swapped cells. The idle-power check was judged
  on F15's activity and on the ECO's SPEF rather than on a rebuilt
  ``final.v`` and ``final_SS.spef``.
* DRC of the new threshold-implant boundaries was not checked. Fill, which
  puts a filler of its neighbours' threshold in every gap, was not run after
  recovery.
* The shift mode is checked on its worst slacks alone. The swap session keeps
  only its per-cell filters for it, and a shift-mode endpoint that stood
  under a target before recovery may lose slack as long as the mode's worst
  slack does not.
* ``eco_shift`` swapped no cell in F15, so the exclusion of its swaps was
  exercised only on an empty list.
* Registers and the clock network were left out, not tried. Their leakage
  (about 0.12 and 0.03 mW in the default states, Z01) is untouched.
* The TT corner, and recovery before detailed routing, were not tried.
