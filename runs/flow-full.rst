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

Sign-off run SO1
----------------

``signoff run signoff/cde.toml -j 11 --record`` on the final database of F01,
in both modes at SS and FF:

============ ================================================================
verdict      checks
============ ================================================================
pass         lock, size, placement, structure (six unread APB inputs listed),
             design, grid, equiv, coverage, crossings (after the
             ``[[crossing]]`` entries were named by their nets), parasitics,
             electrical, corners, bench, macros, lvs, exceptions,
             constrained, sdc, routing, gatesim, mutants, power, goals (round
             overhead 291 cycles)
fail         slack (setup func SS -3.9 ps, 5 endpoints), clocks (clock-pin
             slew at TT 86.9 ps on ``dtap_waddr[4]``, both modes), drc
             (M6.W.2 at 49 places and V7.M7.EN.1 at 13, on the grid's via
             stacks), ir (4.20% on VDD and 3.61% on VSS, limit 2%), rtl (86
             delay-tap registers differ from the RTL in random runs)
N/A          rebuilt, frozen, antenna (the kit has no antenna rules),
             levels, faults, record (the figures were written to
             ``runs/signoff.csv`` for the first time)
============ ================================================================

The worst paths of each mode and corner are in ``runs/excerpts`` (files
``so1_*``). Every hold item passes, in the shift mode too, so the
``shift_hold`` stage holds through routing.

The clock-slew miss is a flop of the delay-tap unit that the tree builder
left on a level-4 branch net of the unit's gated clock, 60 um from the
branch's buffer. The DRC markers sit on the via stacks from the M5 straps
to the M8 mesh at the bank columns (x 13.6 and 24.4 um) and at x 89.2 um;
the cause in the grid script is not yet found. The IR map was not read yet.
The ``rtl`` check's differing registers are all in the first pair of the
delay-tap unit's carry-save products and its totals; ``equiv`` proves the
final netlist equal to the synthesized one and the bench passes on both
netlists, so the difference lies between the RTL and synthesis, and its
cause is not yet found.

The run ended ``SIGNOFF FAIL cde (not signed off): 23 passed; failed: rtl,
ir, drc, slack, clocks``.

The project's own scripts on F01:

=========================== ==================================================
script                      result
=========================== ==================================================
scan shift                  PASS, 16 chains, 4,799 flops, longest 337
four-state reset            PASS, 2,091 samples of 5 control outputs
idle power                  PASS, 2.289 of 20.256 mW, 11.3% of full load
stage use and latency       FAIL on lane 0's MAC stage (3.2 ps over the
                            period); latencies 3 and 2 in every lane
fanout and clones           23 sinks at most; lane 6's ``enable_clone`` 0.3
                            um outside its lane's box
SLVT share                  PASS, 16.7% of 53,557 cells
outline and pins            PASS, core 161.190 x 107.460 um, 54.0% at the
                            floorplan, 60.4% routed, all pins on their edges
clock insertion and skew    clk at SS 271.0 to 397.3 ps (skew 126.3 ps over
                            4,715 pins, 9.7 ps over the port registers); FF
                            148.3 to 238.1 ps; pclk skew under 5 ps
=========================== ==================================================

What is not yet done: a single ``make signoff`` from a clean checkout (F01
was built stage by stage while the ECO was mended), and the fixes for the
three failing checks.
