Full flow at the frozen RTL
===========================

Run F01 took the frozen RTL (commit f584d9a) from synthesis to GDS in one
``make flow-gds`` at 8 threads. It is the first run of the whole back end on
the clone-split RTL, with the new ``shift_hold`` stage after the clock tree
and the routed database extracted in a session of its own.

========== ================= ============ ============ ======== ===========
stage      figure            setup WNS    hold WNS     overflow violations
========== ================= ============ ============ ======== ===========
synthesis  47,223 cells      --           --           --       --
floorplan  54.0%, core       --           --           --       --
           161.19 x 107.46 um
clock tree func, SS and FF   -5.11 ps     +3.37 ps     --       --
shift_hold shift, SS and FF  --           +7.87 ps     --       --
global     func, SS and FF   -47.9 ps     +5.09 ps     0        --
route
detailed   func, extracted   -22.4 ps     +1.2 ps      --       0
route
========== ================= ============ ============ ======== ===========

Shift-mode hold
---------------

The shift SDC sets ``scan_en`` to 1, which enables the ``SI`` setup and hold
checks of the scan flops that the functional mode disables. At the clock
tree, 527 endpoints missed hold in the shift mode, by up to 70.2 ps:

::

    u_delay_tap.delay_word[0][118]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  422.28  352.04  -70.23 (VIOLATED)
    u_delay_tap.real_pair[0][16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    413.83  353.45  -60.38 (VIOLATED)

They are the ``scan_in`` ports, whose budget counts from the mean clock
arrival, and chain links from a flop behind a root clock gate to one that is
clocked later. No functional repair sees them, so the first partial sign-off
run failed shift hold by up to 45 ps. The ``shift_hold`` stage reads the shift
SDC after the tree and repairs hold at SS and FF with a 10 ps margin: 522 hold
buffers, +7.87 ps. After detailed routing, sign-off's shift-mode hold items
passed at both corners on the routed database.

ECO reroute
-----------

The ECO stage read the extraction of the detailed route (setup -22.4 ps over
31 endpoints in lane multiply-accumulate paths, hold +1.2 ps) and repaired it
by sizing and Vt swaps: 52 cells resized (44 of them Vt swaps), 7 hold
buffers. The reroute of the touched nets then failed three times:

- with tie-fanout repair in the ECO and 164 nets rerouted, ``DRT-1231`` (pin
  ``u_delay_tap.delay_word[0][238]$_DFF_P_/D`` has no access point);
- with rebuffering in the setup repair, ``RSZ-0074`` (no tree from the global
  routes of a lane's ``x_real`` net), so setup repair now sizes and swaps
  only;
- with the neighbours of every changed cell rerouted too (2,461 nets), and
  again with only 27 nets (Vt swaps keep their wires, since the footprint and
  pins are the same), the same ``DRT-1231`` on the same pin.

Since the pin fails whatever is rerouted, the ECO now destroys every signal
wire after the edits and routes the whole block again on its guides, as the
first detailed route did. That took 28 minutes on 8 threads, with 8,208,
781, 278, 8 and then 0 violations, and left setup at -3.9 ps over 13
endpoints (the new wiring moved the misses).

A further stage that swapped Vt alone on the rerouted database (29 cells,
setup -1.3 ps by the final stage's own reading) was tried and taken out
again. Its swaps, made with the global router's incremental mode open
because the router's callback crashed without it, left 82 nets around the
swapped cells without a connection to their pins: sign-off's ``lvs`` found
them open and ``parasitics`` found no extraction on them, whether or not the
incremental run was ended. The final database is therefore the ECO's.

============= ============ ============ ===================================
step          setup WNS    hold WNS     setup misses
============= ============ ============ ===================================
routed        -22.4 ps     +1.2 ps      31 endpoints, lane MAC paths
ECO, reroute  -3.9 ps      +4.2 ps      13 endpoints, lane MAC paths
============= ============ ============ ===================================
