Incremental routed ECO (runs E01 to E07, F08, Q01 to Q03, M01, M02, H01 and G03)
==============================================================================

Until F07 the ``eco`` stage repaired setup and hold on the extracted routed
database, then destroyed every signal wire and routed the whole block again
from its guides. The full reroute moved setup by 14 to 15 ps, which is why the
Vt-swap stages ``eco_vt`` and ``eco_shift`` followed it. The stage now
destroys the wires of the nets that its edits touched and routes only the
nets left without a wire. Every other wire stays as the detailed route drew
it.

Run E01 is the new ``eco`` stage on F07's detailed-route database and
extraction, on 4 threads. Run E02 is a shift-mode hold repair in the same
manner on F07's ECO database. F08 is a ``make signoff`` of commit a710719,
in which the incremental ECO was the flow's ``eco`` stage. The stage is now
``flow/eco_incremental.tcl``, chosen with ``ECO_STAGE=eco_incremental``, and
the flow's default stays F07's full reroute until a sign-off run shows the
incremental one holding.

The DRT-1231 stop
-----------------

The reroute of the touched nets in F01 stopped three times with
``DRT-1231``, no access point on ``u_delay_tap.delay_word[0][238]$_DFF_P_/D``
(record *flow-full*, which keeps no log lines of it). That name is not in F07's netlist. The memory passes in F01's synthesis
joined the nine 64-bit words of ``delay_word`` into one, and named the
flops by their place in the joined word (record *rtl-names*). Since F02 the
array registers are mapped to flops before ``synth``, so the flops are now
named ``delay_word[1..9][0..63]``. Bit 238 of the joined word is
``delay_word[4][46]`` if the words were joined in order. In F07's routed
database that flop is placed at (73.926, 30.240) um, 18 um above the
delay-tap table (``u_dtap_table.u_macro``, y up to 12.304 um), so it is
outside the dense M5 straps of ``dtap_m5_pitch``. Its D pin has one
preferred access point on M2 stored from F07's detailed route.

E01's incremental route computed pin access again for every instance
after the edits and found an access point on every pin::

    #scanned instances     = 55800
    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 176881
    #macroNoAp             = 0

So the stop was not reproduced on F07's database. It came back in F08, the
``make signoff`` of commit a710719, in the ECO route's 2nd optimization
iteration, 21 minutes into the stage::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 30% with 140 violations.
    [ERROR DRT-1231] Pin g_lane\[9\].u_lane.real_sum_row\[9\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 29 DRT-1231

Pin access at the start of that route had again found a point on every pin
(``#stdCellPinNoAp = 0`` of 177,912), so the pin lost its access point inside
the router's own iterations, after pin access. The pin is a lane register's D
input, not one under the delay-tap unit's dense straps, so the straps are not
the cause. The cause is a wire that ends on the pin away from its access
points (next section).

The stage now catches the stop, destroys the wires of every net on the named
cell as well, and routes again, at most three times. The router writes nothing
back to the database before it stops, so the second route starts from the
same wires with that cell's nets open. This is the workaround that the
platform notes give for the same message, not a fix of its cause.

The cause (runs Q01 to Q03)
---------------------------

Three probes on F08's routed database (``detail_route.odb`` of F08, before
its ECO) looked for the cause, each in a session of its own on 4 threads.

- Q01 ran the router's pin access again, with no edit, and compared every
  signal pin's preferred access point with the one stored by F08's detailed
  route: 0 of 177,914 differ. Pin access gives the same points in a new
  session.
- Q02 swapped the Vt of the cell that abuts ``real_carry_row[2]`` in lane 0
  (``real_sum_row[3]``, SDFHx1 L to R), as the ECO's Vt swaps do, and ran pin
  access again. Only the swapped cell's pin-access class changed (3 to 0),
  with the same points. So an edit beside a pin does not move its access
  points either.
- Q03 read the wires themselves. Of the 549,417 wire ends that lie on a pin
  of their own net, 96 nets have one exactly on a gcell line (570 database
  units, 0.285 um apart). Both of F08's stops are among them. The wire of
  ``real_square[9]`` ends on M2 at (64.980, 67.383) um on
  ``real_sum_row[9]/D``, whose preferred access point is at x = 65.097 um;
  the wire of ``net10544`` ends on M2 at (128.820, 59.283) um on
  ``real_carry_row[2]/SI``, whose access point is at x = 128.745 um. The
  two x values are gcell lines 114 and 226::

      g_lane[9].u_lane.real_sum_row[9]$_DFF_P_ D g_lane[9].u_lane.real_square[9] pinbox 64976 67336 65128 67394
         seg M2 64728 67374 64980 67392 point 64980 67383
         seg M2 64971 67374 64989 67392 point 64989 67383
      g_lane[0].u_lane.real_carry_row[2]$_DFF_P_ SI net10544 pinbox 128711 59193 128840 59294
         seg M2 128820 59274 129258 59292 point 129249 59283
         seg M2 128817 59274 128829 59292 point 128820 59283

The detailed router works in windows whose edges lie on gcell lines and move
from one iteration to the next, and it cuts a wire where it crosses a
window's edge. The router gives DRT-1231 when a window takes a pin as a
terminal of a wire that ends on it inside the window, but none of the pin's
access points lie inside that window (``initNet_term_helper`` in the
router's worker). A full route starts from no wires, so no window meets
such an end before the router has made it, in a later iteration. An
incremental route starts from the finished wires, and its 2nd iteration
puts a window edge on gcell lines 114 and 226, where the two wires were cut
on their pins away from the access points. Opening one cell's nets, as the
retry does, leaves the other 95 such ends in place, which is why the stop
moved to the next one.

The dense M5 straps of the delay-tap unit and the neighbours that
legalization moves are therefore not the cause, and pin access computed
before the edits is not either: the router computes it again at the start
of every route, and it does not change (Q01, Q02). Whether the first stop
of F01, on ``u_delay_tap.delay_word[0][238]``, was such an end cannot be
read any more, since F01's database is gone.

The fix is made where the stop comes from: ``flow/eco_incremental.tcl`` now
finds every net whose wire ends on one of its pins exactly on a gcell line
and destroys that wire with the touched nets', so that the router takes the
net again from its guide to an access point. This adds 96 nets to F08's 327.
The stage's own search, run alone on F08's database, found the same 96 nets
and both stop nets among them, and the route then ran through (run E03,
below).

What the ECO reroutes
---------------------

The ECO notes every cell's master, place and pin connections before the
edits. After legalization a net counts as touched when a cell on it is new,
of another footprint, moved or reconnected (a pin swap hands a cell's wires
to other pins). The wires of those nets are destroyed. A Vt swap keeps the
footprint and pins, so it touches nothing.

In E01 the edits touched 173 nets (71 new, resized or moved cells and 327
Vt swaps in place), but 1,225 nets had no wire when the router started::

    ECO cells new, resized or moved: 71, Vt swaps in place: 327, nets touched: 173
    ECO nets rerouted: 1225

The other nets are taken to have lost their wires inside
``repair_timing``, whose 126 pin swaps and 339 Vt swaps in E01 were made
with the global router's incremental mode open, as the swaps of F01 cut
the wires of 82 nets. This was not traced net by net. E01 ran before the pin connections were
compared, so its count of touched nets leaves out the pin-swapped cells. The count of
rerouted nets is taken from the database itself, so it includes every net
that the router routes.

Before and after
----------------

The repairs are E01's own readings on F07's extraction (``repair_timing``
tables, functional mode), and the last column is E01's reading on its own
extraction after the reroute.

::

       0* | ... |  -13.423 |   -12579.4 |  -71.6 | 168 | g_lane\[5\].u_lane.acc_imag\[20\]$_DFF_P_/D
    final | ... |   12.002 |   -12465.3 |    0.0 |   0 | g_lane\[4\].u_lane.acc_real\[22\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 405 instances: 66 up, 0 up match, 0 down, 339 VT
    [INFO RSZ-0043] Swapped pins on 126 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO detailed route: 4379 s
    Rerouted func slow: setup -1.5 ps, hold 15.4 ps
    Rerouted func fast: setup 278.0 ps, hold 4.8 ps

===================== ============== ===================== =================
reading               F07, routed    E01, after repairs    E01, rerouted
===================== ============== ===================== =================
setup, SS             -13.4 ps       12.0 ps (estimate)    -1.5 ps
hold, SS              15.4 ps                              15.4 ps
setup, FF             278.6 ps                             278.0 ps
hold, FF              -3.1 ps        5.1 ps (estimate)     4.8 ps
nets routed           51,969 (F07)                         1,225
router violations     0 (F07)                              0
===================== ============== ===================== =================

The estimate column is the resizer's own figure before legalization and
rerouting. Rerouting 1,225 nets took 13.5 ps of setup at SS, about as much
as F07's full reroute did, so the Vt swaps of ``eco_vt`` are still needed.
The router's violations on 4 threads were 1,603, 198, 156 and 0 after its
0th to 3rd iterations, and ``eco_drc.rpt`` is empty.

F08
---

In F08 the ECO stage read the routed database at -26.1 ps of setup at SS,
against F07's -13.4 ps, with 70 failing endpoints instead of 168. Its repair
reached the 12 ps margin with sizing, Vt and pin swaps alone, and touched far
fewer nets than E01, because no Vt swap was made with hold buffers pending::

    Routed func slow: setup -26.1 ps, hold 29.9 ps
    Routed func fast: setup 310.6 ps, hold 11.3 ps
        final |  0 | 58 | 0 | 0 | 54 | +0.0% | 12.051 | ... | g_lane[4].u_lane.sum[28]
    ECO cells new, resized, moved or reconnected: 59, Vt swaps in place: 50, nets touched: 209
    ECO nets rerouted: 327

The route then stopped with DRT-1231 (above). The stage was rerun in F08's
build folder with the retry of commit 6cc77a4. It stopped on the same pin in
the same iteration, caught the stop and went on::

    ECO route attempt 1 stopped on g_lane\[9\].u_lane.real_sum_row\[9\]$_DFF_P_/D: wires of 5 more nets on g_lane\[9\].u_lane.real_sum_row\[9\]$_DFF_P_ destroyed

The second route stopped in its 2nd iteration as well, on another cell's scan
input, and the third route began::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.real_carry_row\[2\]$_DFF_P_/SI does not have access point
    ECO route attempt 2 stopped on g_lane\[0\].u_lane.real_carry_row\[2\]$_DFF_P_/SI: wires of 5 more nets on g_lane\[0\].u_lane.real_carry_row\[2\]$_DFF_P_ destroyed

So opening one cell's nets moves the stop to another pin rather than ending
it, and the retry is not a fix. The third route had not finished when this
record was written, so F08 has no routed ECO result, no final database and no
sign-off run. Each attempt costs a whole route (about 35 minutes on 8
threads), so the cause inside the router must be found before the
incremental ECO can become the flow's stage.

The fix on F08 (run E03)
------------------------

E03 ran ``flow/eco_incremental.tcl`` of commit 7e3e6e8, with the cut ends
opened, on F08's routed database and extraction, on 8 threads as F08 did.
The ECO stage's settings are those of F08 (the 12 ps setup and 5 ps hold
margins), so its repair made F08's edits again, to the cell; only the 96
nets were added::

    Routed func slow: setup -26.1 ps, hold 29.9 ps
    ECO cells new, resized, moved or reconnected: 59, Vt swaps in place: 50, nets touched: 209
    ECO nets with a wire end on a pin at a gcell line: 96
    ECO nets rerouted: 423
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    ECO detailed route: 2108 s
    Rerouted func slow: setup 1.8 ps, hold 30.0 ps
    Rerouted func fast: setup 310.4 ps, hold 11.6 ps

The route ran through its 2nd iteration, where F08 had stopped twice, and
ended with no violation (``eco_drc.rpt`` is empty) and no retry. It took 35
minutes, as one attempt of F08 did. The repair reached +12.1 ps on F08's
extraction, and after routing 423 nets setup read +1.8 ps on E03's own
extraction, so the route took 10.2 ps, less than E01's 13.5 ps, and setup
stayed positive without ``eco_vt``. E03's routed database again holds 76
nets with such a cut end, which a later ECO opens the same way.

E03 shows the fix on F08's database only. The flow's default ``eco`` stage is
still F07's full reroute, and no sign-off run has used the incremental ECO.

Shift-mode hold (run E02)
-------------------------

Run E02 tried the new ``eco_shift`` stage on F07's rerouted ECO database
(``eco.odb`` and ``eco.spef`` of F07) on 4 threads, since E01's database
was not ready. Its hold repair reads the shift SDC and inserts buffers,
where F07 slowed scan-only cells and sped up a leaf clock buffer by Vt::

    Routed shift slow: setup 101.0 ps, hold -10.7 ps
    Routed shift fast: setup 477.0 ps, hold -10.6 ps
        0 | ... | -10.676 | -10.676 | g_lane[9].u_lane.real_carry_row[12]$_DFF_P_/SI
    final | ... |   5.372 |   0.000 | g_lane[9].u_lane.acc_real[16]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ECO cells new, resized, moved or reconnected: 8, Vt swaps in place: 0, nets touched: 15
    ECO nets rerouted: 15

Here the rerouted nets are exactly the touched ones, because the repair
inserted buffers and swapped nothing. E02 was stopped in the router's 0th
iteration (10%, 0 violations) to keep memory for E01, since both routers
together would have needed more than the machine's 48 GB.

A second incremental route for the shift mode would cost as much as the
first (see *Run time*), so the trial flow keeps ``eco_shift`` as Vt swaps
on the database and repairs shift-mode hold with buffers before routing
instead. Shift-mode hold after routing therefore still rests on Vt swaps
alone. Repairing both modes in one session needs both SDCs loaded at once,
and a trial with OpenSTA's modes stopped on the budgets' reference pins
("snap_i[31] already has an input delay with a reference pin, which OpenSTA
can't replace or unset").

Run time
--------

On 4 threads, pin access took 9 min 7 s in E01 and 10 min 15 s in E02.
It is computed for all 55,800 instances whatever the size of the edit, and
the 0th and 1st iterations visit every region of the block (27 min 43 s
and 27 min 48 s in E01). E01's detailed route took 4,379 s and the whole
stage about 79 minutes, so on 4 threads an ECO route costs as much as F07's
full reroute did on 8 (about 50 minutes). The router starts from every
untouched wire, but it may still move them while it clears violations, and
how many it moved was not counted.

The incremental ECO as the flow's stage (runs M01, M02, H01, E04, E05)
----------------------------------------------------------------------

Commit fed502a makes ``eco_incremental`` the flow's ``eco`` stage
(``ECO_STAGE=eco`` keeps the full reroute) and gives it a hold repair in
the shift mode, so that shift-mode hold after routing no longer rests on Vt
swaps alone.

Both modes in one session (M01, M02)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This OpenROAD's OpenSTA takes modes and scenes (``read_sdc -mode``,
``define_scene -mode``). M01 read both SDCs into two modes on F12's ECO
database without a message. M02 defined four scenes (each mode at SS and
FF) on F12's ``eco_shift.odb`` and ``eco.spef``, on 4 threads, and read
figures that no single-mode session gives::

    func_slow: setup -87.6 ps, hold -231.3 ps
    func_fast: setup 141.8 ps, hold -147.7 ps
    shift_slow: setup 99.6 ps, hold -271.7 ps
    shift_fast: setup 477.4 ps, hold -151.9 ps

F12's own stages read +1.5 ps of functional setup and +2.5 ps of shift
hold on the same database. The worst functional setup path of M02 is the
``res_valid`` output, timed against an external delay of 440 ps with no
clock latency at the reference pin (``clock network delay (propagated) 0.0``
on the capture side), and a path reported as ``Mode: func`` took the shift
SDC's 5,000 ps period, 2,000 ps input delay and 150 ps uncertainty. The two
modes' constraints are not kept apart in this build, so the modes stay in
sessions of their own. (Commit fed502a's message calls M02 P02, its
working name.)

The shift-mode plan (H01)
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_shift_plan.tcl`` reads the routed database and its extraction in
the shift mode, runs ``repair_timing -hold`` with the flow's 5 ps hold
margin, and writes each buffer that it added as a command, with its master,
the net that it hangs from, its loads and its place. It keeps only buffers
whose loads are scan inputs, scan-out ports or buffers that drive nothing
else, so that no kept buffer lies on a functional path: with ``scan_en`` held
at 0, a scan input carries no function. The functional mode still times the
scan inputs' setup and hold (SO13's worst functional hold at FF ends on a
scan input), so the functional repair after the buffers sees them too. The
database is not saved. The ECO stage reads the commands ahead of its
functional repair, inserts the buffers with their loads, and routes them with
the other touched nets.

H01 ran the plan on F12's routed database on 4 threads. Its first version
left out the one buffer that the repair added, because its load was the
input buffer of ``scan_in[11]``; the filter now follows such buffers to their
loads, and the second run kept it::

    Routed shift slow: setup 102.7 ps, hold 3.3 ps
    Routed shift fast: setup 479.2 ps, hold 5.6 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Planned shift slow: setup 102.7 ps, hold 7.6 ps
    Shift plan: 1 buffers added, 1 kept, 0 cells resized and not kept
    eco_shift_buffer BUFx2_ASAP7_75t_R {scan_in[11]} {{input7322 A}} 90.558 1.08 hold10495 net10479

The endpoint is the one that SO10 named as the worst shift-mode hold at SS
(``scan_in[11]``, +2.4 ps).

E04 and E05 on the balanced tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E04 ran the ECO stage of commit aa86b98 (no shift plan) on F12's routed
database, on 8 threads. Its repair touched 594 nets, and 85 more had a cut
end on a pin, 1,336 nets in all to reroute. It was stopped in pin access
to give its cores and memory to E05, which supersedes it.

E05 is ``make flow-gds`` of commit fed502a in a copy of F12's build folder,
on 8 threads, so every stage from the shift plan on ran with the new
scripts on F12's routed database. F12 repeated F10 to the byte, so E05 runs
the ECO that a clean build of fed502a runs::

    Routed shift slow: setup 102.7 ps, hold 3.3 ps
    Planned shift slow: setup 102.7 ps, hold 7.6 ps
    Shift plan: 1 buffers added, 1 kept, 0 cells resized and not kept
    Routed func slow: setup -22.0 ps, hold 19.2 ps
    Routed func fast: setup 323.7 ps, hold 5.6 ps
    ECO shift-mode hold buffers: 1
    [INFO RSZ-0051] Resized 334 instances: 63 up, 0 up match, 0 down, 271 VT
    [INFO RSZ-0043] Swapped pins on 100 instances.
    ECO cells new, resized, moved or reconnected: 158, Vt swaps in place: 258, nets touched: 508
    ECO nets with a wire end on a pin at a gcell line: 88
    ECO nets rerouted: 1233
    [INFO DRT-0199]   Number of violations = 1652.
    [INFO DRT-0199]   Number of violations = 171.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 0.
    ECO detailed route: 1907 s
    Rerouted func slow: setup -1.9 ps, hold 18.5 ps
    Rerouted func fast: setup 323.6 ps, hold 5.6 ps

The route found an access point on every pin (``#stdCellPinNoAp = 0`` of
55,009 instances), met no DRT-1231, and ended with no violation and no
retry. The stages after it read::

    eco_vt:    Rerouted setup -1.9 ps, hold 5.6 ps; Vt swaps: 12; Swapped setup 1.6 ps, hold 5.6 ps
    eco_shift: Shift hold 5.6 ps, setup 102.4 ps; Vt swaps: 0
    final:     worst slack max 1.63, worst slack min 5.64, tns max 0.00

===================================== ================== ======================
reading (flow's own, SS unless named) F12 (full reroute) E05 (incremental)
===================================== ================== ======================
setup before the ECO                  -22.0 ps           -22.0 ps
setup after the repair (estimate)     +12.0 ps           +12.0 ps
setup after the route                 -2.5 ps            -1.9 ps
setup after ``eco_vt``                +1.5 ps (2 swaps)  +1.6 ps (12 swaps)
func hold after the route, FF         +6.1 ps            +5.6 ps
shift hold after the route            +2.5 ps            +5.6 ps
nets routed by the ECO                every signal net   1,233
ECO route                             full reroute       1,907 s, 0 violations
===================================== ================== ======================

The route took 13.9 ps of setup, about as much as F12's full reroute took
(14.5 ps), although it rerouted 1,233 nets and left the rest as they were.
The nets that it reroutes are the ones whose cells the repair resized or
moved, which are the critical ones; the repair reads their old extracted
wires, and their new routes are not the same. The margin of 12 ps therefore
still does not cover the route, and ``eco_vt`` still takes the last
1.9 ps by Vt swaps. Shift-mode hold rose from +2.5 to +5.6 ps, at the
5 ps margin of the plan, with no Vt swap after routing.

Setup repair on global-route parasitics (G03)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G03 repaired setup on F12's ``global_route.odb`` in a session of its own,
on 4 threads, with the guides read back and the parasitics estimated from
them, by Vt swaps, sizing and pin swaps (no buffering, ``-repair_tns 0``).
The probe's script printed its time under the working name G01, which the
run table already gives to a global route of 2026-12-23::

    worst slack max -31.70
    tns max -642.66
    [INFO RSZ-0094] Found 101 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1036 instances: 2 up, 0 up match, 0 down, 1034 VT
    G01 repair 41 s
    worst slack max -11.94
    worst slack min -30.70
    tns max -56.15

So a repair of this kind does finish at this size, in 41 s, where the
earlier repair on global-route parasitics had not finished its first pass
in 8 minutes (plan, section *Timing repair and the routed ECO*). It swapped 1,034 cells to a faster Vt, which broke hold by
30.7 ps, and F12's routed database read -22.0 ps where this estimate read
-31.7 ps. It was not carried into the flow: it would need a hold repair
after it, and it changes every stage after global route, so it needs a run
to detailed route and the ECO of its own, which this record does not have.

Setup repair in the global-route stage (E06)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E06 is a trial commit (e9947e0, branch ``grt-repair``, not on the main
branch) whose ``global_route`` stage repairs setup on the stage's own
global-route parasitics by Vt swaps, sizing and pin swaps, over every
failing endpoint, ahead of its hold repair. It ran ``make`` from F12's
``shift_hold.odb`` in a copy of F12's build folder, on 4 threads::

    worst slack max -47.58
    tns max -5821.65
    [INFO RSZ-0094] Found 443 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1841 instances: 281 up, 0 up match, 0 down, 1560 VT
    [INFO RSZ-0043] Swapped pins on 481 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -21.39
    tns max -219.31
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack max -21.41
    worst slack min 5.05
    tns max -222.71

The stage took 15.6 minutes on 4 threads, where F14's took 3.3 on 8, most
of it in the setup repair (its log has no times). It left setup at -21.4 ps and TNS at -222.7 ps
on global-route parasitics, where F12 read -47.6 and -5,821.7, and hold at
+5.05 ps after one hold buffer, so hold did not break here as it did in
G03.

E06 then ran the ``detail_route`` stage and its extraction on 4 threads
(72 minutes, 0 violations, no antenna violation). A session of its own read
the routed database on that extraction as the ECO stage reads it::

    E06 routed func slow: setup 4.3 ps, hold 20.4 ps
    E06 routed func fast: setup 323.5 ps, hold 5.8 ps
    tns max 0.00

So with the repair at global route the block meets setup and hold after
detailed routing, before any routed ECO, where F12 and F14 read -22.0 ps
there. The ECO would then only lift setup to its 12 ps margin. E06 stopped
there: it has no ECO, final database or sign-off run, and its share of
SLVT cells after 1,560 Vt swaps was not counted.

E07: the global-route repair in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 7e050d1 makes E06's repair the flow's ``global_route`` stage. E07 is
``make flow-gds`` of that commit in a copy of F14's build folder, on 8
threads, so every stage from ``global_route`` on ran with the new script on
F14's ``shift_hold.odb`` (which equals F12's), and then ``make handoff`` and
``make views`` on the result. Its global-route readings equal E06's to the
last digit, and so do its readings after detailed route, although E06 routed
on 4 threads::

    global_route:   worst slack max -47.58, tns max -5821.65
                    [INFO RSZ-0051] Resized 1841 instances: 281 up, 0 up match, 0 down, 1560 VT
                    [INFO RSZ-0043] Swapped pins on 481 instances.
                    worst slack max -21.41, worst slack min 5.05, tns max -222.71
    eco_shift_plan: Routed shift slow: setup 99.1 ps, hold 7.2 ps
                    Routed shift fast: setup 475.7 ps, hold 5.8 ps
                    Shift plan: 0 buffers added, 0 kept, 0 cells resized and not kept
    eco:            Routed func slow: setup 4.3 ps, hold 20.4 ps
                    Routed func fast: setup 323.5 ps, hold 5.8 ps
                    [INFO RSZ-0094] Found 10 endpoints with setup violations.
                    [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
                    [INFO RSZ-0043] Swapped pins on 17 instances.
                    [INFO RSZ-0033] No hold violations found.
                    ECO cells new, resized, moved or reconnected: 19, Vt swaps in place: 4, nets touched: 70
                    ECO nets with a wire end on a pin at a gcell line: 91
                    ECO nets rerouted: 171
                    ECO detailed route: 2096 s
                    Rerouted func slow: setup 8.3 ps, hold 19.9 ps
                    Rerouted func fast: setup 323.3 ps, hold 5.8 ps
    eco_vt:         Rerouted setup 8.3 ps, hold 5.8 ps; Vt swaps: 0
    eco_shift:      Shift hold 5.8 ps, setup 99.1 ps; Vt swaps: 0
    final:          worst slack max 8.29, worst slack min 5.80, tns max 0.00

The ECO's route found an access point on every pin (``#stdCellPinNoAp =
0``), met no DRT-1231 and ended with no violation (330, 132, 121, 1, 0 over
its iterations). ``make report-cells`` on E07's final database counted
10,736 SLVT cells of 52,653, 20.4% against the limit of 35% (18.0% in F14).

=========================================== ===================== =====================
reading (flow's own, SS unless named)       F14 (release 1.1)     E07 (repair at GR)
=========================================== ===================== =====================
setup after the GR repair (GR parasitics)   -47.6 ps (no repair)  -21.4 ps
TNS after the GR repair (GR parasitics)     -5,821.7 ps           -222.7 ps
``global_route`` stage                      3.3 min               about 15 min
setup before the ECO (extracted)            -22.0 ps              +4.3 ps
ECO repair: cells changed, nets touched     158 and 258 Vt, 508   19 and 4 Vt, 70
nets routed by the ECO                      1,233                 171
ECO route                                   2,204 s               2,096 s
setup after the route                       -1.9 ps               +8.3 ps
Vt swaps after the route (``eco_vt``)       12                    0
final setup / hold (flow's own)             +1.6 ps / +5.6 ps     +8.3 ps / +5.8 ps
shift-mode hold buffers                     1                     0 (+5.8 ps at FF without)
SLVT share                                  18.0%                 20.4%
=========================================== ===================== =====================

So most of the setup repair now happens before detailed routing: the routed
database meets setup before the ECO, the ECO's repair touches 70 nets
instead of 508, and no Vt swap follows the route. The route still took
4.0 ps of the repair's 12.3 ps estimate, but the margin now covers it.

The route's time did not fall with the number of nets: 171 nets took
2,096 s where 1,233 took 2,204 s. The router's first iteration walks every
window of the die whatever it holds (its log: 0 to 100% in 13.9 minutes,
memory up to 17.9 GB), then the later iterations repair around the new
wires. A smaller ECO does not make a faster one with this router.

What went unchecked
-------------------

- The cause of DRT-1231 is read from the wires of F08 (Q03) and from the
  router's source, not from a trace of the router's windows. The fix held in
  E03, E05 and the release 1.1 build F14 (record *release-1.1*).
- The ECO's repair still reads the old extracted wires of the nets that it
  touches. The reroute took 13.9 ps of its 12 ps margin in E05 and 4.0 ps in
  E07, where no Vt swap followed.
- The global-route repair reads estimated global-route parasitics. On this
  design it left the routed database at +4.3 ps before the ECO (E06, E07);
  on another netlist its reading after detailed routing may differ more, and
  the ECO's margin of 12 ps is what covers that.
- The shift-mode plan reads the routed database before the functional ECO.
  The functional repair and the reroute can still move shift hold after it;
  ``eco_shift`` reads shift hold after the route and swaps Vt if it is under
  half the margin (none in E05).
- The two modes are timed in separate sessions, because OpenSTA's modes in
  this build mixed the two SDCs (M02). That is a limit of the tool, not a
  sign-off check, and is written here only.
- E01 and E02 did not continue to sign-off, and E04 was stopped before its
  route.
- ``eco_vt`` still writes ``eco_vt_leaves.txt``, which ``eco_shift`` reads
  for its leaf-clock swaps; it made none in E05.
