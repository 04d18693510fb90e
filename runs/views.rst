Hand-off views (runs V01 and V02)
=================================

``make handoff`` writes the abstract LEF, the Liberty models at SS and FF and
one SDC for each mode, each in an OpenROAD session of its own and with one
corner loaded. It now checks each view as it is written and stops on a view
that chip integration could not use as it stands:

=========== ================================================================
view        checked
=========== ================================================================
LEF         every signal pin equals the placed pin, on the plan's edge,
            layer and span; every routing layer that the block uses is
            obstructed; every M9 strap is a supply pin shape and every M8
            strap a pin shape or obstructed
Liberty     setup and hold against ``clk`` or ``pclk`` on every budgeted
            input that a cell reads, clock-to-output on every output, a
            capacitance on every pin, an area, and every FF clock-to-output
            below the SS one
SDC         read again in a fresh session on the hand-off netlist alone,
            without a warning and without sourcing a script
=========== ================================================================

Each property was planted wrong once in a copy of F07's views and the check
stopped on it, for example::

    FAIL ... VDD strap on M9 at 5.880 ... is neither a pin shape nor obstructed
    FAIL ... apb_pready clock-to-output 188.13068 ps at FF against 188.13068 ps at SS
    invalid command name "at_mean_arrival"

Run V01 wrote F07's models with ``write_timing_model`` as the flow had it, and
set each arc beside the sign-off timing of the same path in SO7
(``make views-excerpt``). One of 26 arcs agreed within 1% or 0.5 ps. Setup at
SS was 12 to 16 ps off, hold 9 to 81 ps, clock-to-output up to 31 ps and the
earliest ``clk`` insertion 58 ps.

Diagnosis
---------

The flow's SPEF and sign-off's own extraction of F07 are equal apart from
their headers, and no excerpt path has clock reconvergence pessimism, so
neither caused the differences. Two did:

- ``write_timing_model`` leaves the timing derates out, so the models carried
  no 5% on cells and nets and no 10% on the SRAM macros. On ``snap_i[0]``
  the model's fall setup of -85.95 ps equals the same path timed without
  derates.
- The models were written without a driving cell on the clock port, so the
  clock edge reached the first buffer with no slew.

The first excerpt also compared unlike figures. It took the budget's
reference latency as the midpoint of the early and late latency, where
sign-off uses the late arrival for setup and outputs and the early arrival
for hold, and it left out the SRAM clock pins, which are the latest sinks.

Fix
---

``write_timing_model`` still gives each arc's table, the pin capacitances and
the area. In the same session the driving cells of the functional SDC are put
back, and each arc is timed with the derates at its operating point (the
driving cell's slew and a 4 fF load). Its table is then shifted so that it
equals that value there. The stage from each port to its nearest load belongs
to the driver outside the block and is left out of the arcs.

The excerpt now reproduces each port's worst slack from SO7 on SO7's database
and parasitics, and fails when a slack differs by more than 0.01 ps (seen
once with one slack altered by 2 ps). Run V02 is the excerpt on the fixed
models of F07: all 26 arcs agree within 0.1 ps at SS and FF
(``runs/excerpts/f07_so7_views.txt``).

=============================== ========= ========= ===========
arc                             V01       V02       sign-off
=============================== ========= ========= ===========
``snap_i[0]`` setup, SS         -85.9     -77.8     -77.8
``snap_i[0]`` hold, SS          126.5     156.0     156.0
``res_valid`` output, SS        458.0     488.5     488.5
``clk`` earliest insertion, SS  193.3     198.6     198.6
arcs that agree                 1 of 26   26 of 26
=============================== ========= ========= ===========

Figures in ps. The sign-off column is SO7's path, taken back to the block's
pins as the excerpt describes.

Release 1.0 views (F12)
-----------------------

The committed views are now F10's, which F12 built again to the same
content (``rebuilt``, 5 of 5 in SO10). ``make views-excerpt RUN=f12
SIGNOFF_RUN=so10`` set F12's Liberty arcs beside SO10's timing of the same
paths: 26 of 26 agree within 1% or 0.5 ps (``runs/excerpts/f12_so10_views.txt``).

Release 1.1 views (E05, F14)
----------------------------

The incremental ECO changes the netlist after routing, so the Liberty models
and the SDC views were written again, in E05's build, and committed in
97af36f; the LEF was unchanged. F14's SO13 then failed ``rebuilt`` on the
two SDC views alone: ``write_sdc`` listed the four ``set_timing_derate``
lines of ``fakeram_256x64`` in another place among the fourteen derate
lines than in E05's session, and nothing else differed. ``flow/handoff.tcl``
now sorts each run of those lines (commit 5a2f68c). Each line sets one
macro's delay or check derate at one edge, or the design-wide derate, and a
cell's own derate stands in place of the design-wide one whatever their
order, so the sorting does not change what the view sets; the sorted views
read back cleanly on the hand-off netlist (``handoff_sdc_standalone``). E05's SDC views written with the
sorting equal F14's sorted, and ``make handoff`` of 3307351 on F14's build
wrote all five views equal to the committed ones (SO14, ``rebuilt`` 5 of
5). ``make views-excerpt RUN=f14 SIGNOFF_RUN=so13`` set F14's Liberty arcs
beside SO13's timing of the same paths: 26 of 26 agree
(``runs/excerpts/f14_so13_views.txt``).

Release 1.2 views (E07, F15)
----------------------------

The repair at global route changes the netlist from the global route on, so
the Liberty models and the SDC views were written again, in E07's build, and
committed in 22745bc; the LEF was unchanged. F15, a clean build of that
commit, wrote all five views equal to the committed ones (SO15,
``rebuilt`` 5 of 5). ``make views-excerpt RUN=f15 SIGNOFF_RUN=so15``
set F15's Liberty arcs beside SO15's timing of the same paths: 26 of 26
agree (``runs/excerpts/f15_so15_views.txt``).

What is open
------------

- A clock-to-output arc has one table, which holds the late value, so hold
  checks at the top on the block's outputs are optimistic by the block's
  early and late spread on those paths. That spread was not measured.
- The obstructions cover the whole outline on M1 to M9, the signal pins
  included. Cutting them back around the pins was not done.
- The models hold the functional mode only. The scan ports have no arcs.
- The ``rst_n`` and ``presetn`` setup arcs come from ``set_max_delay``
  paths without a capture clock and are not in the excerpt.
