Willet-CDE integration
======================

Willet-CDE is delivered as one hard block, ``cde``, for ASAP7. It runs on the
core clock ``clk`` at 1.125 GHz and the APB clock ``pclk`` at 200 MHz, takes
its samples from the front end at the west edge and sends its result east.
This guide describes release 1.4, flow run F18. Its sign-off run SO21 and
the release run SO22 on the same build end in SIGNOFF PASS. Release 1.4
mends the register block's status at the end of a capture and keeps the
synchronizers' first stages off the scan chains, and the block is laid out
again. Releases 1.3 (F16), 1.2 (F15), 1.1 (F14) and 1.0 (F12) are
superseded; their ports, pins and grid are the same. The ports and registers are specified in the
interface document (*Willet-CDE interface*), and the design in the plan
(*Willet-CDE plan*).

Unless a corner is named, every figure below is at SS (0.63 V, 100 C) and
comes from the run given beside it. The runs are recorded in ``runs/``.

Views
-----

You build every view from a clean checkout and the installed tools with
``make signoff``, or with ``make handoff`` on an existing final database. The
views are written to ``build/handoff``. The abstract, the timing models and
the constraints are small and are also committed under ``views/``. The
layout, the netlists and the parasitics are never committed, so you build
them.

================================== ========= ======================================
file                               where     contents
================================== ========= ======================================
``cde.lef``                        views/    abstract with the outline, 204 signal
                                             pins, the M9 supply pins and
                                             obstructions on M1 to M8
``cde_<mode>_<corner>_<side>.lib`` views/    eight timing models, for the modes
                                             ``func`` and ``shift``, the corners SS
                                             and FF (0.77 V, 0 C) and the sides
                                             ``late`` and ``early``
``cde_func.sdc``,                  views/    constraints of the ``func`` and
``cde_shift.sdc``                            ``shift`` modes
``cde.gds``                        built     the routed layout
``cde.v``, ``cde_power.v``         built     the final netlist with its scan
                                             chains, without and with supply pins
``cde_SS.spef``,                   built     routed parasitics of each corner
``cde_FF.spef``
================================== ========= ======================================

``make handoff`` checks each view as it is written and stops on a view that
lacks one of these properties:

=========== ================================================================
view        checked as it is written
=========== ================================================================
LEF         Every signal pin equals the placed pin and lies on the edge,
            layer and span of the plan. No signal pin and no M9 strap lies
            under an obstruction of its own layer. Every block wire and via
            on a routing layer lies under an obstruction grown by that
            layer's largest spacing rule, no pin opening comes closer to a
            block shape than that rule, and a wire of minimum width reaches
            every pin from outside the die on its own layer. The layers over
            and under each pin are obstructed.
Liberty     Every input that the mode's SDC budgets and a cell reads has
            setup and hold against ``clk`` or ``pclk``. Every output has a
            clock-to-output arc, every pin a capacitance, and the cell an
            area. The FF model's clock-to-output lies below the SS model's.
            The early model has the late model's arcs, a clock-to-output
            below the late one in every table entry and the same setup,
            hold and insertion. OpenSTA, with both models of a corner read
            on one instance, times every output from the late model on
            setup and from the early one on hold.
SDC         Each is read again in a fresh session on the hand-off netlist
            alone, without a warning and without sourcing anything.
=========== ================================================================

Sign-off holds the committed views to the ones just built (``[[rebuilt]]``
in ``signoff/cde.toml``). The Liberty area is the cell and macro area, not
the outline.

Abstract
~~~~~~~~

The abstract is cut from the routed block's own shapes. On every routing
layer each wire and via of the block, signal or supply, is obstructed and
grown by the largest spacing rule in the technology LEF that applies to a
shape of its width. The spacing table's wide-wire row binds only a shape
wider than the layer's minimum width, so a wire or via landing of minimum
width is grown by the largest of its end-of-line, end-to-end, end-of-line
keepout and corner rules instead:

=========== ============ ============== =========================================
layers      wide shapes  minimum width  rules
=========== ============ ============== =========================================
M1 to M3    0.031 um     0.031 um       end-of-line keepout (end-to-end 0.031 um
                                        on M2 and M3)
M4 to M7    0.072 um     0.048 um       spacing table, widest row; end-of-line
                                        keepout 0.048 um, end-to-end 0.040 um
M8          1.0 um       0.040 um       spacing table, widest row
=========== ============ ============== =========================================

M1 to M3, M6 to M8 and the cut layers V1 to V8 are obstructed over the whole
outline. On M4 and M5 the obstruction is the outline less one opening at
each signal pin. An opening is the pin grown by 0.072 um on every side,
across its track and past its inner end 0.084 um inside the die, less every
other net's shape grown as above. The pin's own wire is left open inside its
opening, since your wire touches it on the same net, and is obstructed
beyond. Because the obstruction already holds the grown shapes, it is
declared with the layer's minimum width (``DESIGNRULEWIDTH 0.024``). A
router that took it for wide metal would keep the wide-wire spacing from it
as well and find no access point on the pins (run I02). Reach each pin
straight in on its own layer from outside the die, on M4 at the west and
east edges and on M5 at the north and south edges. No pin needs a via, so
the layers over and under each pin stay obstructed.

Every one of the 204 pins has the full opening (F18, ``make handoff``). The
flow keeps the tracks beside each pin free of other nets for 0.3 um from
the edge, so no neighbouring shape cuts an opening back.

M9 carries nothing of the block but its supply straps, so it is not
obstructed, and V9 is left open for your vias onto the straps. You may
route over the block on M9 between straps, at the spacing table's distance
from them (1.0 um beside a 1.6 um strap). The six threshold-voltage implant
layers are not routing layers and are left out of the abstract. In the
block's GDS every pin is drawn on its metal as well as on the pin purpose,
so your wire meets the block's metal anywhere on the pin.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own corner, so the FF
models carry the fast delays. Read the late and the early model of one mode
and corner as the max and min library of the block's instance, in a
session of that corner:

.. code-block:: tcl

   read_liberty -max views/cde_func_SS_late.lib
   read_liberty -min views/cde_func_SS_early.lib

======================== ====== ====== ===========================================
file                     mode   corner read by
======================== ====== ====== ===========================================
``cde_func_SS_late``     func   SS     setup at SS (``-max``)
``cde_func_SS_early``    func   SS     hold at SS (``-min``)
``cde_func_FF_late``     func   FF     setup at FF (``-max``)
``cde_func_FF_early``    func   FF     hold at FF (``-min``)
``cde_shift_SS_late``    shift  SS     scan shift setup at SS (``-max``)
``cde_shift_SS_early``   shift  SS     scan shift hold at SS (``-min``)
``cde_shift_FF_late``    shift  FF     scan shift setup at FF (``-max``)
``cde_shift_FF_early``   shift  FF     scan shift hold at FF (``-min``)
======================== ====== ====== ===========================================

The two models of a mode and corner differ only in their clock-to-output
arcs. The late model holds the latest derated path from the clock pin to
each output, and the early model the earliest. Their setup, hold and
insertion arcs are the same, and each is the pessimistic value for its own
check: setup takes the late data path against the early capture clock, and
hold the early data path against the late clock. OpenSTA reads setup
checks from the ``-max`` library and hold checks from the ``-min`` one. At
FF the early clock-to-output of ``res_valid`` is 234.1 ps against 268.2 ps
late, a spread of 34.1 ps that a late-only model would hide from your hold
check (F18, ``make handoff``).

Propagate the clocks that reach the block. With an ideal clock OpenSTA
takes the model's insertion arcs out of its clock-to-output.

The models carry the block's own derates (5% on cells and nets, 10% on the
SRAM macros' delays and checks) and no clock uncertainty. Keep your own
derates off the block's instance, so that they are not applied twice, and
apply your own uncertainty. Every arc is timed with the mode's driving cell
(``BUFx2_ASAP7_75t_R``) on each input and a 4 fF load on each output. The
stage from each port to its nearest load is left out of the arcs and
belongs to your driver, which you time into the pin capacitance.

The shift models give ``scan_in`` setup and hold against ``clk`` on chains 0
to 13 and against ``pclk`` on chains 14 and 15, and ``scan_out`` its
clock-to-output. ``scan_en`` and ``test_mode`` carry no arc in either mode,
because both are held constant while the shift is timed, and ``rst_n`` and
``presetn`` carry a setup arc only, from the limit on their wire to the
first synchronizer stage. Six budgeted inputs have no arc, because no cell
reads them: ``apb_penable`` and ``apb_pwdata`` bits 23 and 28 to 31.

``make views-excerpt`` sets the late arcs of a few ports of each interface
and both clocks beside the sign-off setup timing of the same paths, and the
early arcs beside its hold timing, in both modes. It fails when any differ
by more than 1% or 0.5 ps (``runs/excerpts/``, record *views*).

Outline and pins
----------------

The block is a 3:2 rectangle, frozen since run F01. The die is 163.350 x
109.620 um (17,906.4 um2) around a core of 161.190 x 107.460 um. Every signal
pin is a shape 0.084 um deep on the die edge. The positions below are from
the final database of run F07 and stand unchanged in F18, with x and y
measured from the lower left
corner of the die.

====== ===== ====================================================== ===================
edge   layer ports                                                  span (um)
====== ===== ====================================================== ===================
west   M4    ``snap_i``, ``snap_q``, ``snap_valid``, ``snap_start`` y = 51.708 to 57.948
east   M4    ``res_data``, ``res_valid``, ``res_ready``             y = 54.012 to 55.644
north  M5    ``apb_*``, ``irq``, ``pclk``, ``presetn``              x = 76.476 to 141.468
south  M5    ``clk``, ``rst_n``                                     x = 78.684 to 81.660
south  M5    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  x = 87.708 to 90.876
====== ===== ====================================================== ===================

On the north edge every pin lies between x = 76.476 and 83.868 um except
``apb_penable`` and ``apb_pwdata`` bits 23 and 28 to 31, which lie between
x = 140.988 and 141.468 um. The front end should abut the west edge, because
its budget is the tightest (see *Clocks and port budgets*).

Power
-----

The supply pins are the block's vertical M9 straps, VDD and VSS alternating,
each 1.6 um wide and running the full height of the die. There are eight a
net, every 21.6 um, with VSS from x = 2.68 um and VDD from x = 5.88 um (runs
F07 and F18). Under them the block has its own mesh on M8 and M5 to M7, and
rails on M1 and M2.

Connect the straps from a grid of your own on the Pad layer, above V9:

- horizontal Pad stripes 2.0 um wide that cross the whole block, one every
  5.4 um, VSS and VDD alternating;
- VSS stripes centred at y = 2.7 + 10.8 k um and VDD stripes at
  y = 8.1 + 10.8 k um, for k = 0 to 9, measured from the block's lower left
  corner;
- a V9 array at every crossing of a stripe with a strap of its own net,
  which gives 80 feed points a net.

Do not feed the straps at their north and south ends alone. M9 would then
carry the rail's current along 110 um of strap at 0.25 ohm a micrometre
(0.401 ohm a square in the kit), and a hand estimate of that drop exceeds
the whole budget. Even a feed of half the density above, with each net's
stripes 21.6 um apart, fails the limit at 2.66% on VDD (run U01).

Sign-off measures the block's static drop from those 80 crossings of each
net alone (``[power] sources`` in ``signoff/cde.toml``), at the power of its
simulated workload, 58.0 mW for the whole block, or about 92 mA a rail. The
drop is 1.11% on VDD (7.0 mV at ``u_score_table``) and 1.25% on VSS
(7.9 mV at ``u_dtap_table``), against the specification's limit of 2% a
rail, 12.6 mV at 0.63 V, for the block and the chip together (sign-off run SO21 on F18's database). In that figure each macro carries the specification's
power (4 mW in each ``fakeram_256x64`` and 2 mW in each of the other two)
on top of what its Liberty view gives.

The drop of your grid from the bumps down to the crossings adds to the
block's. The block uses 1.25% of the 2% on its worse rail, so your grid must
hold its own drop at the crossings within 0.75% of the supply (4.7 mV at
0.63 V) on each rail while it delivers the block's current.

The block idles most of the time. Its standard cells then draw 2.61 mW, which
is 12.4% of the 21.09 mW that they draw in a busy stretch of the same
workload (flow run F18, ``make checks``). Of the idle power, 1.04 mW goes to
the registers, clock gates and clock tree on the free-running clocks, 0.17 mW
to the cells behind the units' clock gates and 1.39 mW to the rest of the
logic. Leakage makes up 1.56 mW of the whole. The split by unit is in
``runs/excerpts/f18_idle_power.txt``.

Clocks and port budgets*).

Power
-----

The supply pins are the block's vertical M9 straps, VDD and VSS alternating,
each 1.6 um wide and running the full height of the die. There are eight a
net, every 21.6 um, with VSS from x = 2.68 um and VDD from x = 5.88 um (runs
F07 and F18). Under them the block has its own mesh on M8 and M5 to M7, and
rails on M1 and M2.

Connect the straps from a grid of your own on the Pad layer, above V9:

- horizontal Pad stripes 2.0 um wide that cross the whole block, one every
  5.4 um, VSS and VDD alternating;
- VSS stripes centred at y = 2.7 + 10.8 k um and VDD stripes at
  y = 8.1 + 10.8 k um, for k = 0 to 9, measured from the block's lower left
  corner;
- a V9 array at every crossing of a stripe with a strap of its own net,
  which gives 80 feed points a net.

Do not feed the straps at their north and south ends alone. M9 would then
carry the rail's current along 110 um of strap at 0.25 ohm a micrometre
(0.401 ohm a square in the kit), and a hand estimate of that drop exceeds
the whole budget. Even a feed of half the density above, with each net's
stripes 21.6 um apart, fails the limit at 2.66% on VDD (run U01).

Sign-off measures the block's static drop from those 80 crossings of each
net alone (``[power] sources`` in ``signoff/cde.toml``), at the power of its
simulated workload, 58.0 mW for the whole block, or about 92 mA a rail. The
drop is 1.11% on VDD (7.0 mV at ``u_score_table``) and 1.25% on VSS
(7.9 mV at ``u_dtap_table``), against the specification's limit of 2% a
rail, 12.6 mV at 0.63 V, for the block and the chip together (sign-off run SO21 on F18's database). In that figure each macro carries the specification's
power (4 mW in each ``fakeram_256x64`` and 2 mW in each of the other two)
on top of what its Liberty view gives.

The drop of your grid from the bumps down to the crossings adds to the
block's. The block uses 1.25% of the 2% on its worse rail, so your grid must
hold its own drop at the crossings within 0.75% of the supply (4.7 mV at
0.63 V) on each rail while it delivers the block's current.

The block idles most of the time. Its standard cells then draw 2.55 mW, which
is 12.3% of the 20.81 mW that they draw in a busy stretch of the same
workload (flow run F16, ``make checks``). Of the idle power, 1.03 mW goes to
the registers, clock gates and clock tree on the free-running clocks, 0.17 mW
to the cells behind the units' clock gates and 1.35 mW to the rest of the
logic. Leakage makes up 1.52 mW of the whole. The split by unit is in
``runs/excerpts/f15_idle_power.txt``.

Clocks and port budgets
-----------------------

``clk`` (888.889 ps) and ``pclk`` (5 ns) are asynchronous to each other, and
the block needs no phase relation between them. No port is on a divided
clock. Every port budget counts from the mean arrival of its clock at the
block's registers on that port's paths (the port registers), not from the
clock pin. Clock the registers on your side of each port at that mean
arrival, and the budgets below hold as they were timed. The arrivals are from
the clock reports of run F18 (``make reports``).

======== ====== ============================== ============================
clock    corner arrival at the port registers  skew over the port registers
======== ====== ============================== ============================
``clk``  SS     313.7 to 333.0 ps, mean 321.2  19.2 ps over 83 pins
``clk``  FF     177.5 to 194.6 ps, mean 184.0  17.1 ps over 83 pins
``pclk`` SS     76.8 to 81.6 ps, mean 79.0     4.8 ps over 80 pins
``pclk`` FF     43.4 to 47.5 ps, mean 45.3     4.1 ps over 80 pins
======== ====== ============================== ============================

The budget is the delay outside the block, against a ``BUFx2_ASAP7_75t_R``
driving every input and 4 fF on every output. The minimum outside delay is
0 ps on every port, so your side needs no hold margin beyond the clock's
8 ps of hold uncertainty.

====== ================================ ===== ===================
edge   ports                            clock budget in ``func``
====== ================================ ===== ===================
west   ``snap_*``                       clk   input 400 ps
east   ``res_ready``                    clk   input 440 ps
east   ``res_data``, ``res_valid``      clk   output 440 ps
north  ``apb_*`` inputs                 pclk  input 2.0 ns
north  ``apb_prdata``, ``apb_pready``,  pclk  output 2.0 ns
       ``apb_pslverr``, ``irq``
====== ================================ ===== ===================

In ``shift`` both clocks run at 5 ns, and every port but the resets and
``test_mode`` is budgeted at 2.0 ns in and out. The ports of the ``clk``
domain and chains 0 to 13 are timed against ``clk``, and the APB ports and
chains 14 and 15 against ``pclk``. In ``func`` the scan paths are cut,
because ``scan_en`` is held low. The resets and ``test_mode`` carry no
budget. The wire from ``rst_n`` and ``presetn`` to the first synchronizer
stage is held within one core period.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low. You can assert each asynchronously, alone or together,
overlapping or one after the other, in either order. Hold each low for at
least 15 ns, which is three ``pclk`` periods and 17 ``clk`` periods, with
both clocks running. The block releases each through its own two-stage
synchronizer, and no port accepts a transfer while the logic behind it is in
reset. What a reset of one domain alone does at the ports, and to an APB
access that it meets, is given in the interface document, section *Resets*.

Scan
----

Every flip-flop is a scan flop on one of 16 chains, except the four flops of
the two reset synchronizers, which ``test_mode`` bypasses, and the first
stages of the five synchronizers (``u_request_sync``, ``u_apb_reset_sync``,
``u_ack_sync``, ``u_core_reset_sync`` and ``u_irq_sync``), which drive only
their second stages. Each chain keeps to one clock, so no lockup latch is
needed. The chains are stitched by location after placement. The lengths
below are those of run F17, where ``make checks`` shifted a pattern through
every chain of the final netlist.

======= ====================== ======== =========================
chains  ports                  clock    flops a chain
======= ====================== ======== =========================
0 to 13 ``scan_in[13:0]``,     ``clk``  336 in 5 chains, 337 in 9
        ``scan_out[13:0]``
14, 15  ``scan_in[15:14]``,    ``pclk`` 41 and 42
        ``scan_out[15:14]``
======= ====================== ======== =========================

The chains hold 4,794 flops, and the longest takes 337 shift cycles. To
shift, drive ``test_mode`` and ``scan_en`` high and run both clocks at 5 ns.
``test_mode`` takes the reset synchronizers out of the reset paths, so
``rst_n`` and ``presetn`` reach the flops directly. ``scan_en`` selects the
scan input of every scan flop and opens every clock gate. In operation both must
be held low.

SRAM macros
-----------

The six macros (``fakeram_256x64`` in ``u_bank_a0``, ``u_bank_a1``,
``u_bank_b0`` and ``u_bank_b1``, ``fakeram_32x46`` in ``u_dtap_table`` and
``fakeram7_128x64`` in ``u_score_table``) have typical Liberty views only.
They are timed with a 10% derate at every corner, so every figure through
them is an estimate. This covers the read paths of the banks (setup slack
132.3 to 236.9 ps at SS and 358.7 to 422.6 ps at FF in run F18), the arcs of
the block's own timing models that pass through a macro, and the power and
IR drop, which take the macros' power from the specification.

Top-level trial
---------------

``make trial`` (part of ``make checks``) uses the views as you would. It
places ``cde`` from ``cde.lef`` at (43.2, 43.2) um in a 250 x 196 um top
level, puts a ``BUFx2_ASAP7_75t_R`` outside each of the 204 signal pins on
the pin's own edge with a top-level pin beyond it, and builds the Pad grid of
*Power* over the block with pdngen. OpenROAD routes the signals on M2 to M7
globally and in detail. The same top is then streamed with the block's GDS
in place of the abstract and run through the flow's KLayout deck in four
bands across the block's edges. OpenSTA finally reads the top with the
block's early and late models at SS and FF in both modes. The netlist and
scripts are in ``tests/cases/top_trial/`` (record *top-trial*).

=================== =================================================== ==========
check               result on the released views                        run
=================== =================================================== ==========
detailed route      0 violations                                        I03
pins                204 of 204 have a top-level wire on the pin shape   I03
obstructions        no top-level shape over an obstruction of its layer I03
supply              16 of 16 straps joined by 10 V9 arrays each         I03
edge bands          no new marker at the block (3,442 merged, 3,434     I03
                    with the block alone, 8 between top-level wires)
link and arcs       every pin linked, 268 expected arcs in ``func``     I03
                    and 316 in ``shift`` at SS and FF, the six unread
                    inputs without one
=================== =================================================== ==========

On release 1.2's abstract the same trial found 284 top-level shapes over
the obstructions and 192 new markers at the block, where the top wires met
pins that the block's GDS drew on the pin purpose alone (run I01).

What is open
------------

Nothing fails, and these limits remain:

- Setup at SS has +4.4 ps inside lane 1, whose accumulator registers are
  clocked up to about 75 ps late on purpose to close it, so the clk skew over
  the block's registers is 102.8 ps at SS; the port registers keep 19.2 ps
  (F18). The worst hold is +5.3 ps at FF in both modes, on a lane 3 scan
  input from lane 2, and hold in ``shift`` at SS is +8.1 ps from
  ``scan_in[9]`` (SO21).
- The clock-pin slew at TT reaches 58.8 ps of the specification's 60 ps on
  ``u_capture.last_addr[0]`` (SO21).
- The capture cycle of a scan test, with ``test_mode`` high, is not timed.
  The ``func`` constraints hold ``test_mode`` low, and the ``shift``
  constraints time the shift alone.
- Every figure through the SRAM macros is an estimate (see *SRAM macros*).
- DRC has checked every one of the die's 187 windows of the released layout,
  153 in the sign-off ``drc`` check (thirteen draws, D113 to D125) and the
  34 that its draw never picks, which lie mostly over the macros, with the
  project's own run of the same deck (run W06, record *drc-cover*). The
  markers of rules that stock blocks also break (22,681 in SO21's windows)
  are not judged.
- ``scan_en`` and ``test_mode`` carry no arc (see *Timing models*).
