Willet-CDE integration
======================

Willet-CDE is delivered as one hard block, ``cde``, for ASAP7. It runs on the
core clock at 1.125 GHz and the APB clock at 200 MHz, takes its samples from
the front end at the west edge and sends its result east. The ports and
registers are specified in the interface document (*Willet-CDE interface*),
and everything inside in the plan (*Willet-CDE plan*). The block is not
signed off yet, and the open sign-off items are listed in the README's
targets table.

Views
-----

The Makefile builds every view from a clean checkout and the installed tools,
with ``make handoff`` after the flow, into ``build/handoff``. Each Liberty
model is written in an OpenROAD session of its own corner, from the
functional SDC without its driving cell, so the fast model carries the fast
corner's clock-to-output. The SDCs are written with the clock tree's
reference pins resolved, so they stand without the sign-off command's
helper script.

=========== ================================================================
view        contents
=========== ================================================================
GDS         the routed layout
LEF         abstract with the outline, the signal pins, the M9 supply pins and
            obstructions on every layer up to M9 outside the pins
Liberty     timing models of the block at SS (0.63 V, 100 C) and FF (0.77 V,
            0 C)
netlist     the final Verilog netlist, scan chains included
SPEF        the routed parasitics
SDC         one file for each mode, ``func`` and ``shift``
=========== ================================================================

The block's own M8 and M9 power mesh fills its top layers, so you cannot route
over it.

Outline and pins
----------------

The block is a 3:2 rectangle. The frozen outline (runs F01 to F07) is a die of
163.350 x 109.620 um (17,906.4 um2) around a core of 161.190 x 107.460 um.

=========== ============================================================ =====
edge        pins                                                         layer
=========== ============================================================ =====
west        ``snap_i``, ``snap_q``, ``snap_valid``, ``snap_start``, near M4
            the middle, for the front end to abut
east        ``res_data``, ``res_valid``, ``res_ready``, at the middle    M4
north       APB, ``irq``, ``pclk``, ``presetn``, at the middle           M5
south       ``clk``, ``rst_n`` at the middle, ``test_mode``,             M5
            ``scan_en``, ``scan_in``, ``scan_out``
=========== ============================================================ =====

The supply pins are the block's vertical M9 straps, VDD and VSS alternating,
1.6 um wide, eight a net, each net every 21.6 um, in run F07: VSS from
x = 2.68 um and VDD from x = 5.88 um. Connect every strap to the chip's grid.

Clocks and resets
-----------------

``clk`` (888.889 ps) and ``pclk`` (5 ns) are asynchronous to each other, and
the block needs no phase relation between them. No port is on a divided clock.

``rst_n`` and ``presetn`` are active low. You can assert each asynchronously,
alone or together, in either order. Each must be held low for at least 15 ns,
which is three ``pclk`` periods and 17 ``clk`` periods. The block releases each
through its own synchronizer. What a reset of one domain alone does at the
ports is given in the interface document, section *Resets*.

``test_mode`` and ``scan_en`` must be held low in operation. For scan, set both
high and run both clocks at 5 ns. Chains 0 to 13 shift on ``clk`` and chains
14 and 15 on ``pclk``. In run F07 chains 0 to 13 hold 336 or 337 flops and
chains 14 and 15 hold 43 each, 4,799 in all.

Port budgets
------------

The block is timed with these delays outside it, against a
``BUFx2_ASAP7_75t_R`` driving every input and a load of 4 fF on every output.
Your side of each port must fit in the same figure.

=================================== ====== ===== =======================
ports                               mode   clock budget outside
=================================== ====== ===== =======================
``snap_*``                          func   clk   input 400 ps
``res_ready``                       func   clk   input 440 ps
``res_data``, ``res_valid``         func   clk   output 440 ps
``apb_*`` inputs                    func   pclk  input 2.0 ns
``apb_prdata``, ``apb_pready``,     func   pclk  output 2.0 ns
``apb_pslverr``, ``irq``
every port                          shift  both  input and output 2.0 ns
=================================== ====== ===== =======================

Each budget counts from the mean clock arrival at the block's registers on
that port's paths, not from the clock pin. Balance your clock tree so that the
registers on your side of each port see the clock at that mean arrival. The
block's clock insertion delay at its port registers in run F07 is 309.6 to
329.7 ps (mean 317.6) on ``clk`` and 76.0 to 78.9 ps on ``pclk`` at SS, and
173.9 to 189.7 ps (mean 180.3) and 43.1 to 45.9 ps at FF. ``rst_n``, ``presetn`` and ``test_mode`` are
asynchronous or static and carry no budget.

IR drop
-------

The block holds its static drop within 2% of the supply on each rail at SS,
12.6 mV at 0.63 V, measured from its M9 pins with 4 mW in each
``fakeram_256x64`` and 2 mW in each of the other two macros. That is the
block's own share. The drop of the chip's grid down to those pins adds to it,
so your grid must keep its share within the rest of the chip's IR budget. The
block's current is estimated at about 51 mA a rail at full load. In
sign-off run SO7 the block's own drop is 1.11% on VDD and 1.05% on VSS, worst
at ``u_score_table``, within its 2% share.

Estimates
---------

The six SRAM macros have typical Liberty views only. They are timed with a
10% derate at every corner, so every timing figure through them, and the
block's own Liberty arcs that pass through them, are estimates. The macro
powers above are the specification's figures, not characterized values.
