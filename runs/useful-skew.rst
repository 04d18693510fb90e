Closing the relayout: useful skew and pin approach (runs F17, SO19, E08, E09 and F18)
=====================================================================================

F17 is ``make signoff`` of commit ba10c97, the relayout with the register
block's mend and the synchronizer first stages off the scan chains, from a
fresh clone with an empty build folder on 8 threads. The floorplan check of
commit eff9936, which finds the renamed second stages, replaced the first
version before F17 ran it; no database depends on it. F17 took 1 hour 25
minutes to the GDS. Its sign-off run SO19 failed two checks::

    FAIL  slack        41 of 42 items passed, 148 s
            fail setup/func/SS: -0.028389 ns (at least 0), g_lane[1].u_lane.coef_real[0]$_DFF_P_/QN to g_lane[1].u_lane.acc_real[22]$_DFF_P_/D; 5 of 10002 endpoints miss, by 0.0823 ns in all
    FAIL  rebuilt      0 of 11 items passed, 1 s
    SIGNOFF FAIL cde (not signed off): 27 passed; failed: slack, rebuilt

``rebuilt`` fails as expected, because the committed views are release
1.3's. Every other check passed, among them ``power``, ``ir``, ``drc``,
``lvs``, ``gatesim`` and ``crossings``. ``make reports`` failed the stage
report on the same path, and ``make checks`` failed the top-level trial::

    [ERROR DRT-0073] No access point for u_cde/snap_q[16] (cde).
    FAIL trial_route detailed route stopped: DRT-0073

Setup
-----

The failing paths start at ``g_lane[1].u_lane.coef_real[0]`` and end at
the top bits of lane 1's real accumulator. Every cell on them is SLVT at
its largest size, so ``eco_vt`` found nothing to swap. The routed database
read -13.9 ps on that path; the ECO's repair, estimated without parasitics
for the nets it changed, swapped pins on 65 cells along such paths and
expected -1.1 ps, and after its reroute the path read -28.4 ps, 14.9 ps
slower than before the ECO, spread over its 27 cells. The launch and capture
clocks differ by only 6.7 ps at the leaves; the rest of the apparent 54 ps
is the 5% derate outside the common clock path.

The registers that end these paths have 79 ps or more of hold at FF, so the
fix is to clock them later. The new stage ``eco_skew`` runs after
``eco_vt``. It takes every register endpoint under 8 ps of setup, inserts
BUFx2 stages (counted as 20 ps each at SS) between its clock leaf and its
clock pin, and the same number in front of its scan input, so that
shift-mode hold at it is unchanged. A register qualifies only while its hold
keeps 30 ps a stage and 10 ps more. The paths that a delayed register
launches lose that time; those that then miss are taken in the next round.

E08 is the first version, with a target of 6 ps and four rounds, on a copy
of F17's build. It left the estimate at -11.4 ps after its fourth round and
was stopped during its route. E09 is its selection alone with ten rounds on
the same database; it settled after six rounds at an estimate of +6.6 ps.
The delay moves along lane 1's accumulator loop (``acc_real``, then
``real_sum_row`` and ``real_carry_row``, then the lane's ``sum`` and
``peak``). The committed stage takes a target of 8 ps and ten rounds; in
F18 it settled after six:

=========== ======== ============================
round       chains   estimate (ps)
=========== ======== ============================
1           7        -8.5
2           13       -11.6
3           24       -7.1
4           30       -11.0
5           33       +5.1
6           35       +8.5
=========== ======== ============================

The stage inserted 100 buffers in 35 chains, rerouted 156 nets in 1,073 s without a
violation, and read +4.4 ps of setup and +5.0 ps of hold at FF on its own
extraction.

Pin approach
------------

The abstract obstructs each block shape grown by the largest spacing rule
that binds it, and in F17 two neighbours of ``snap_q[16]``, ``snap_i[23]``
and ``snap_q[4]``, jogged onto the tracks beside it 0.15 and 0.23 um from
the west edge. Grown, they covered the pin's own track from 0.085 um on,
just past the pin, so a top-level wire could end only on the pin itself,
too close to the obstruction, and the router found no access point. The
abstract check passed, because it tested only that a wire of minimum width
could land on the pin.

The check now also requires each opening to reach 0.048 um (the
minimum-width rule of M4 and M5) past the pin's inner end. It fails F17's
abstract on 12 pins::

    FAIL handoff the opening of pin snap_i[14] on M4 ends within 0.048 um of its inner end: obstruction at (0.085 54.576 163.194 54.696)
    FAIL handoff 12 of kind 'opening ends at the pin'

The new stage ``eco_pins`` runs after ``eco_skew``. It obstructs, for 0.3 um
from the edge, the track on either side of every signal pin, and routes
again the nets that had a wire or via there. In F18 these were 9 nets.
