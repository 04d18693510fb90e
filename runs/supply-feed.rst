Supply feed at the Pad crossings (runs U01 and U02)
===================================================

Up to release 1.2 the `ir` check fed each supply net over its block pins,
which are the sixteen M9 straps, along their whole length. That is an ideal
source over 110 um of every strap, and it gave 1.11% on VDD and 1.05% on VSS
in SO15. The integration guide, however, told integrators to connect the
straps at the north or south edge only. M9 lies under only V9 and the Pad
layer, and the sign-off resistance of M9 is 0.401 ohm a square, so a 1.6 um
strap has 0.25 ohm a micrometre. Fed at its ends, a strap would carry its
share of the rail's 92 mA along its length, and a hand estimate put that
drop above the whole 2% budget.

The guide now prescribes a top-level grid on the Pad layer: horizontal
stripes 2.0 um wide across the whole block, VSS and VDD alternating, with a
V9 array at every crossing of a stripe with a strap of its net. Sign-off
measures the drop with its feed at those crossings alone, through
``[power] sources`` in ``signoff/cde.toml``. Both runs below are
``signoff run signoff/cde.toml --only power,ir -j 4`` on F15's final
database, with the workload power of SO15 (57.8 mW).

U01 put the stripes 10.8 um apart, so each net had a stripe every 21.6 um
(VSS at y = 5.4 + 21.6 k, VDD at y = 16.2 + 21.6 k um, 40 points a net). VDD
failed, because its lowest stripe lay 16.2 um above the bottom edge and the
delay-tap table, which draws 3.2 mA in 68 um2, sits at y = 6.5 um:

::

    FAIL  ir           1 of 2 items passed, 499 s
            fail drop/VDD: 2.6632 % (at most 2), 16.8 mV at u_dtap_table.u_macro (71.836, 6.528)

U02 halved the pitch, a stripe every 5.4 um and one of each net every
10.8 um (VSS at y = 2.7 + 10.8 k, VDD at y = 8.1 + 10.8 k um, 80 points a
net), so that both nets have a stripe within 8.1 um of each edge:

::

    PASS  ir           2 of 2 items passed, 524 s
            pass drop/VDD: 1.1152 % (at most 2), 7.03 mV at u_score_table.u_macro (153.89, 97.728)
            pass drop/VSS: 1.2506 % (at most 2), 7.88 mV at u_dtap_table.u_macro (71.836, 6.528)

==================== ============= ============= =============
feed                 VDD           VSS           run
==================== ============= ============= =============
whole strap length   1.11% 7.0 mV  1.05% 6.6 mV  SO15
stripes 10.8 um      2.66% 16.8 mV 1.26% 7.9 mV  U01
stripes 5.4 um       1.12% 7.0 mV  1.25% 7.9 mV  U02
==================== ============= ============= =============

With the feed of U02 the block uses 1.25% of the specification's 2% on its
worse rail, which leaves 0.75% (4.7 mV at 0.63 V) for the chip's grid down
to the crossings. The block's grid was not changed. The Pad stripes cover
37% of the area under them, inside the Pad layer's density range of 20 to
80%. Excerpts: ``runs/excerpts/u01_ir_feed.txt`` and ``u02_ir_feed.txt``.

The top-level trial (record *top-trial*, run I03) builds this grid with
pdngen and finds every strap joined by ten V9 arrays. Its own IR drop is not
computed. The points are single feed points on the strap, while a V9 array
covers 1.6 by 2.0 um, so the figure is slightly pessimistic at each
crossing.
