Hand-off views (runs V01, V02, L01 to L03, N01 and N02)
=======================================================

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

Release 1.3 views (L01 to L03, N01, N02)
----------------------------------------

Read as chip integration reads them, the views of release 1.2 had four
defects: the abstract obstructed M1 to M9 over the whole outline, pins and
supply straps included, and also the six threshold-voltage implant layers;
each clock-to-output arc held only the late value; and the scan ports had no
arc, since the models held the functional mode alone.

The abstract is now written by ``flow/abstract_lef.py``, in an
``openroad -python`` session that reads every wire and via of the routed
block, signal and supply, and the macros' shapes. Each shape is obstructed,
grown by the largest spacing rule of the technology LEF that binds a shape
of its width, and each signal pin has an opening cut around it. M9, which
holds only the supply straps, and V9 are left open, and the implant layers
are left out. The check, run as the LEF is written and by ``make
handoff-check``, fails when a pin or strap lies under an obstruction of its
layer, when a block shape is not covered as its rule asks, when an opening
comes closer to a block shape than the rule, when a wire of minimum width
cannot land on a pin from outside the die, when a layer over or under a pin
is open, or when the pin layers' obstructions lack their design rule width.
On release 1.2's abstract it fails with 458 faults (run L01,
``runs/excerpts/l01_lef_check_release12.txt``)::

    FAIL handoff 2 of kind 'obstruction spaces as wide metal'
    FAIL handoff 204 of kind 'signal pin under an obstruction'
    FAIL handoff 48 of kind 'supply strap under an obstruction'
    FAIL handoff 204 of kind 'landing blocked'

The first abstract with openings (run L02) grew every shape by the spacing
table's wide-wire row, 0.072 um on M4 and M5, and opened each pin only up to
its inner end. It passed its own check, but the top-level trial's router
found no access point on ``snap_i[2]`` (run I02, record *top-trial*): the
router takes an obstruction for wide metal, so it kept 0.072 um from it as
well, and the obstruction touched every pin at its inner end and 15 pins
along their sides. The released abstract (run L03,
``runs/excerpts/l03_lef_check.txt``) grows a shape of minimum width by the
largest rule that binds it (0.048 um on M4 and M5), reaches 0.072 um past
each pin's inner end, and declares the M4 and M5 obstructions with
``DESIGNRULEWIDTH 0.024``. 193 of the 204 pins have the full opening and 11
are narrowed by a neighbouring net's via or jog. Eight pins lie 0.055 um
from such a via, which is under the wide-wire rule but meets the rules of a
minimum-width wire; they are reported and not failed. The trial then routed
every pin with no violation (run I03).

The Liberty models are now eight, one for each mode (``func``, ``shift``),
corner (SS, FF) and side (``late``, ``early``), each written in a session of
its own corner from the mode's SDC without its driving cells. The two models
of a mode and corner differ only in their clock-to-output arcs, the latest
and the earliest derated path from the clock pin. Their setup, hold and
insertion arcs are the same, each the pessimistic value of its own check, so
OpenSTA's choice of library for a check does not matter. OpenSTA reads
setup checks from the ``-max`` library and hold checks from the ``-min`` one,
which was shown once by adding 100 ps to the early model's checks: the setup
path kept -112.50 ps and the hold path moved from 189.02 to 289.02 ps. The
shift models give ``scan_in`` setup and hold against the clock of its chain
and ``scan_out`` its clock-to-output. ``scan_en`` and ``test_mode`` carry
no arc, since the shift constraints hold both constant.

Each model is checked as it is written. Besides the checks of release 1.2,
the early model must have the late model's arcs, a clock-to-output below the
late one in every table entry and the same setup, hold and insertion, and an
OpenSTA session with both models on one instance must time every output from
the late model on setup and from the early one on hold. The check stopped on
an early model replaced by the late one and on an early model in the wrong
time unit (run N01, ``runs/excerpts/n01_liberty_check_fail.txt``)::

    FAIL handoff rising_edge cell_rise of apb_pready against pclk is 193.40658 ps in cde_func_SS_early.lib, not below 193.40658 ps in cde_func_SS_late.lib
    FAIL handoff OpenSTA times output apb_pready at 106.67 ps on setup and 92031.14 ps on hold with both models, the models give 106.67 and 92.03 ps

``make views-excerpt`` now sets the late arcs beside sign-off's setup timing
and the early arcs beside its hold timing, in both modes. Run N02 set the
eight models written from F15's database beside SO15: 64 of 64 arcs agree
within 1% or 0.5 ps (``runs/excerpts/n02_so15_views.txt``). With the bad early
model of N01 the excerpt found 3 arcs apart and failed
(``runs/excerpts/n01_views_excerpt_fail.txt``).

============================================ ========= ========= =========
arc (ps, 4 fF)                               late SS   early SS  early FF
============================================ ========= ========= =========
``res_valid`` clock-to-output (func)         477.4     417.5     233.3
``apb_prdata[0]`` clock-to-output (func)     198.6     167.6     89.9
``scan_out[0]`` clock-to-output (shift)      474.3     408.6     228.6
============================================ ========= ========= =========

At FF the late clock-to-output of ``res_valid`` is 267.0 ps, so a late-only
model overstated it by 33.7 ps on a hold check at the top.

What is open
------------

- Eight west-edge pins lie 0.055 um from a via of a neighbouring net, so a
  wire wider than the pin must not land on them.
- ``scan_en`` has no arc. Its change between shift and capture belongs to
  the capture cycle, which is not timed.
- The ``rst_n`` and ``presetn`` setup arcs come from ``set_max_delay``
  paths without a capture clock and are not in the excerpt.
- The check that the FF model's clock-to-output lies below the SS model's
  compares the first table entry only.
