Willet-CDE integration
======================

Willet-CDE is delivered as one hard block, ``cde``, for ASAP7. It runs on the
core clock ``clk`` at 1.125 GHz and the APB clock ``pclk`` at 200 MHz, takes
its samples from the front end at the west edge and sends its result east.
This guide describes release 1.2, flow run F15 of commit 22745bc. Its
sign-off run SO15 and the release run SO16 on the same build end in SIGNOFF
PASS. Releases 1.1 (F14, SO13 and SO14) and 1.0 (F12, SO10 and SO11) are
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

============================== ========= ==========================================
file                           where     contents
============================== ========= ==========================================
``cde.lef``                    views/    abstract with the outline, 204 signal
                                         pins, the M9 supply pins and obstructions
                                         on M1 to M9
``cde_SS.lib``, ``cde_FF.lib`` views/    timing models at SS and at FF (0.77 V, 0 C)
``cde_func.sdc``,              views/    constraints of the ``func`` and ``shift``
``cde_shift.sdc``                        modes
``cde.gds``                    built     the routed layout
``cde.v``, ``cde_power.v``     built     the final netlist with its scan chains,
                                         without and with supply pins
``cde_SS.spef``,               built     routed parasitics of each corner
``cde_FF.spef``
============================== ========= ==========================================

Each timing model is written in an OpenROAD session of its own corner, so the
FF model carries the fast clock-to-output. ``make handoff`` checks each view as
it is written and stops on a view that lacks one of these properties:

=========== ================================================================
view        checked as it is written
=========== ================================================================
LEF         Every signal pin equals the placed pin and lies on the edge,
            layer and span of the plan. Every routing layer that the block
            uses is obstructed over the whole block. Every M9 strap is a
            supply pin shape, and every M8 strap is a pin shape or
            obstructed.
Liberty     Every input that the functional SDC budgets and a cell reads has
            setup and hold against ``clk`` or ``pclk``. Every output has a
            clock-to-output arc, every pin a capacitance, and the cell an
            area. The FF model's clock-to-output lies below the SS model's
            on every output.
SDC         Each is read again in a fresh session on the hand-off netlist
            alone, without a warning and without sourcing anything.
=========== ================================================================

Six budgeted inputs have no arc, because no cell reads them: ``apb_penable``
and ``apb_pwdata`` bits 23 and 28 to 31. The models describe the ``func``
mode only, so the scan ports carry no setup or hold arc. Sign-off holds the
committed views to the ones just built (``[[rebuilt]]`` in
``signoff/cde.toml``).

The Liberty models carry the block's own derates (5% on cells and nets, 10%
on the SRAM macros' delays and checks). Each setup, hold and clock-to-output
arc is the worst derated path from the block's pins, with no clock
uncertainty, and the insertion arcs give the earliest and latest derated clock
latency at the flops and SRAM clock pins. Keep your own derates off the
block's instance, so that they are not applied twice, and apply your own
uncertainty. Every arc is timed with the functional SDC's driving cell
(``BUFx2_ASAP7_75t_R``) on each input and a 4 fF load on each output. The
stage from each port to its nearest load is left out of the arcs and belongs
to your driver, which you time into the pin capacitance.
``make views-excerpt`` sets a few arcs of each interface and both clocks
beside the sign-off timing of the same paths, and fails when they differ by
more than 1% or 0.5 ps (``runs/excerpts/``, record *views*).

Note the following when you use the views:

- A clock-to-output arc has one table, which holds the late value. Your hold
  checks on the block's outputs therefore see the late clock-to-output, which
  is optimistic by the block's early and late spread on that path. That
  spread has not been measured.
- The obstructions cover the whole outline on M1 to M9, the signal pins
  included. The pins lie on the block's edge and are reached from outside
  it. If your router does not reach a pin that an obstruction covers, cut
  the obstruction back around the pins.
- The Liberty area is the cell and macro area, not the outline.

Outline and pins
----------------

The block is a 3:2 rectangle, frozen since run F01. The die is 163.350 x
109.620 um (17,906.4 um2) around a core of 161.190 x 107.460 um. Every signal
pin is a shape 0.084 um deep on the die edge. The positions below are from
the final database of run F07 and stand unchanged in F15 (the abstract LEF of
F15 equals F07's), with x and y measured from the lower left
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
F07 and F15). Connect each strap to your grid at the north or south edge, where the
strap ends. Under them the block has its own mesh on M8 and M5 to M7, and
rails on M1 and M2.

Nothing of yours may route over the block. The abstract obstructs M1 to M9
over the whole outline, because M2 to M7 carry the block's signals and M8 and
M9 its mesh.

The static drop inside the block in sign-off run SO15 is 1.11% on VDD and
1.05% on VSS (7.02 mV on VDD at ``u_score_table``), against the
specification's limit of 2% per rail, 12.6 mV at 0.63 V. It is measured from
the M9 pins at the power of SO15's simulated workload, 57.8 mW for the whole
block, or about 91 mA per rail. In that figure each macro carries the
specification's power (4 mW in each ``fakeram_256x64`` and 2 mW in each of
the other two) on top of what its Liberty view gives. The drop of your grid down to those pins
adds to the block's, so your grid must keep its share within the rest of the
chip's IR budget.

The block idles most of the time. Its standard cells then draw 2.55 mW, which
is 12.3% of the 20.81 mW that they draw in a busy stretch of the same
workload (flow run F15, ``make checks``). Of the idle power, 1.03 mW goes to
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
the clock reports of run F15 (``make reports``).

======== ====== ============================== ============================
clock    corner arrival at the port registers  skew over the port registers
======== ====== ============================== ============================
``clk``  SS     314.0 to 325.9 ps, mean 320.2  11.9 ps over 83 pins
``clk``  FF     178.3 to 188.5 ps, mean 183.5  10.2 ps over 83 pins
``pclk`` SS     75.8 to 78.8 ps, mean 77.3     3.0 ps over 80 pins
``pclk`` FF     42.9 to 45.9 ps, mean 44.3     2.9 ps over 80 pins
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
the two reset synchronizers, which ``test_mode`` bypasses. Each chain keeps
to one clock, so no lockup latch is needed. The chains are stitched by
location after placement. The lengths below are those of run F15, where
``make checks`` shifted a pattern through every chain of the final netlist.

======= ====================== ======== =========================
chains  ports                  clock    flops a chain
======= ====================== ======== =========================
0 to 13 ``scan_in[13:0]``,     ``clk``  336 in 5 chains, 337 in 9
        ``scan_out[13:0]``
14, 15  ``scan_in[15:14]``,    ``pclk`` 43
        ``scan_out[15:14]``
======= ====================== ======== =========================

The chains hold 4,799 flops, and the longest takes 337 shift cycles. To
shift, drive ``test_mode`` and ``scan_en`` high and run both clocks at 5 ns.
``test_mode`` takes the reset synchronizers out of the reset paths, so
``rst_n`` and ``presetn`` reach the flops directly. ``scan_en`` selects the
scan input of every flop and opens every clock gate. In operation both must
be held low.

SRAM macros
-----------

The six macros (``fakeram_256x64`` in ``u_bank_a0``, ``u_bank_a1``,
``u_bank_b0`` and ``u_bank_b1``, ``fakeram_32x46`` in ``u_dtap_table`` and
``fakeram7_128x64`` in ``u_score_table``) have typical Liberty views only.
They are timed with a 10% derate at every corner, so every figure through
them is an estimate. This covers the read paths of the banks (setup slack
161.1 to 274.4 ps at SS and 365.2 to 426.6 ps at FF in run F15), the arcs of
the block's own timing models that pass through a macro, and the power and
IR drop, which take the macros' power from the specification.

What is open
------------

Nothing fails, and these limits remain:

- Setup at SS has +8.3 ps inside lane 0 (SO15). The worst hold is +4.3 ps
  at FF in ``shift``, from ``scan_in[4]`` to a lane 8 scan input; in
  ``func`` it is +5.8 ps at FF on a scan input in the delay-tap unit, and
  hold in ``shift`` at SS is +7.0 ps from ``scan_in[10]`` (SO15).
- The capture cycle of a scan test, with ``test_mode`` high, is not timed.
  The ``func`` constraints hold ``test_mode`` low, and the ``shift``
  constraints time the shift alone.
- Every figure through the SRAM macros is an estimate (see *SRAM macros*).
- DRC has checked every one of the die's 187 windows of the released layout,
  153 in the sign-off ``drc`` check (thirteen draws, D87 to D99, on run E07,
  whose GDS F15 repeated but for date records) and the 34 that its draw
  never picks, which lie mostly over the macros, with the project's own run
  of the same deck (run W04, record *drc-cover*). The markers of rules that
  stock blocks also break (22,498 in SO15's windows) are not judged.
