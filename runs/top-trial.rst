Top-level integration trial (runs I01 to I03)
=============================================

``make trial`` places the block as chip integration would, from its hand-off
views alone, routes a small top around it with OpenROAD and checks the result.
It reads ``TRIAL_VIEWS`` (``build/handoff`` by default) and writes to
``TRIAL_OUT`` (``build/trial``), with 4 threads. The top's netlist
``tests/cases/top_trial/cde_top.v`` is generated from the committed abstract's
pin list by ``make_netlist.py``, and the expected arcs of each mode from the
constraints by ``make_expected_arcs.py``. Make rebuilds both when the abstract,
the constraints or a generator changes.

The top
-------

The die is 250 x 196 um with the block fixed at (43.2, 43.2) um in R0. The
origin is a multiple of 8.64 um, which every layer's track pitch (36 to 80 nm),
the site width (54 nm) and the row height (270 nm) divide, so the block's
pins and straps lie on the top's own tracks and rows. The 43 um margins hold
the buffers, the top's straps and its pins with room to spare. Rows are cut
5.4 um around the block, and tap cells are placed as in the block.

Each of the 204 signal pins gets a ``BUFx2_ASAP7_75t_R``, placed 13.4 um
outside the pin on the block's side of that pin and legalized. An input is
driven by its buffer and an output loads its buffer. The buffer's other side
goes to a top pin on the die edge facing the block pin (M4 on west and east,
M5 on north and south), at the block pin's x or y.

The supply grid has M1 and M2 rails under the rows, M9 straps in the margins
at the block's 21.6 um phase and 2.0 um Pad stripes over the whole die, one
every 5.4 um. Pad stripes lie at y = 2.7 + 10.8k um (VSS) and 8.1 + 10.8k um
(VDD) in block coordinates, as the integration guide prescribes. V9 arrays
join each Pad stripe to every block M9 strap of its net. The kit's ``Pad_M9``
rule draws 32 nm cuts with 11 nm of Pad, which the flow's deck flags
(V9.W.1, V9.PAD.EN.2), so the trial reads a run-time copy of the technology
LEF whose rule draws 40 nm cuts with 20 nm of M9 and Pad. Runs I01 and I02
had the stripes 10.8 um apart, before sign-off run U01 showed that this
feed breaks the IR limit (record *supply-feed*).

Signals route on M2 to M7. Supply uses M1, M2, M9 and Pad, with stacked vias
from the rails to the margin straps.

Checks
------

=================== ===================================================================
check               passes when
=================== ===================================================================
trial_grid          ``check_power_grid`` finds every supply pin connected, per net
trial_route         the detailed route finishes with 0 violations in its report
trial_pins          every block signal pin has a top-level wire of its net touching
                    its pin shape on the pin's layer
trial_obstruction   no top-level wire, via or supply shape overlaps an obstruction of
                    the abstract on its layer (obstructions read from the LEF text)
trial_supply        each of the 16 block M9 straps has at least one V9 array
trial_drc_bands     the flow's KLayout deck finds no marker within 0.1 um of the block
                    outline, in the four 6 um bands across the block edges, that it
                    does not also find in the block's own GDS placed alone at the
                    same origin
trial_link          each model links to the netlist with no message and no open pin
trial_arcs          every arc in ``expected_arcs_<mode>.txt`` is in the model, and
                    the six unread inputs have none
=================== ===================================================================

The bands are cut into 30 um pieces, each clipped with a 1 um border and run by
a run-time copy of the deck with one thread (the deck asks for eight and gains
almost nothing from them on a clip), four at a time. Both clips of a piece
share the top's frame, because an earlier run that clipped the block in its
own frame found markers of equal count in other places. A new marker farther
than 0.1 um outside the block lies between top shapes alone (for example a
short parallel run of two top M4 wires, which the router does not know), and
is printed but not judged.

Run I01: release 1.2's abstract
-------------------------------

I01 ran the trial on release 1.2's ``cde.lef`` (flow run F15), which obstructs
M1 to M9 over the whole block, pins included. The router reported no
violation, since it reaches pins inside an obstruction, but 84 M4 wires,
120 M5 wires and 80 M9 shapes of the V9 arrays lie over the obstruction::

    [INFO DRT-0199]   Number of violations = 0.
    PASS trial_pins 204 of 204 block signal pins have a top-level wire on their pin shape
    FAIL trial_obstruction 284 of 96399 top-level shapes on obstructed layers lie over the block's obstructions
      M4: 84 shapes of 84 nets, e.g. res_data_block[0] at (206.532, 98.832; 217.785, 98.856)
      M5: 120 shapes of 120 nets, e.g. apb_paddr_block[0] at (119.664, 152.793; 119.688, 166.488)
      M9: 80 shapes of 2 nets, e.g. VDD at (200.280, 144.848; 201.880, 146.752)

With the block's GDS in place, the east and north bands show 200 markers
that the block alone does not have, 192 of them at the block. The listed ones
are tip-to-tip spacing (M4.S.2, M5.S.2) where a top wire ends on a pin. The
other 8 are short parallel runs (M4.S.5) between top wires 1 to 1.7 um above
the block. At (122.748, 152.793) the top's M5 wire starts at y = 152.793 and the
block's own wire ends at 152.784, 9 nm away. The pin shape between them is in
the block's GDS only on the pin purpose (50/251), which the deck does not read,
so the two drawn wires do not meet. With the pin shapes copied onto the drawn
M4 and M5 layers in both clips of I01's third north piece, its 110 new markers
at the block fell to 0, and only its 6 M4.S.5 markers between top wires stayed. The
block's GDS should therefore carry its pin shapes on the drawn metal, since the
abstract promises metal over the whole pin.

Run I02: the first abstract with openings
-----------------------------------------

I02 ran the trial on the first abstract with openings (run L02) and the
eight Liberty models ``cde_{func,shift}_{SS,FF}_{late,early}.lib``. It opens
M9 and obstructs M1 to M8 and V1 to V8, with openings at the pins. Pin
access failed on the first west pin that the router tried, so no signal was
routed::

    [ERROR DRT-0073] No access point for u_cde/snap_i[2] (cde).
    FAIL trial_route detailed route stopped: DRT-0073
    FAIL trial_pins 0 of 204 block signal pins have a top-level wire on their pin shape
    PASS trial_obstruction 0 of 3304837 top-level shapes on obstructed layers lie over the block's obstructions
    PASS trial_supply 16 of 16 block M9 straps joined to the top grid by V9 arrays

All 204 pins touched an obstruction rectangle on their own layer, at the
pin's inner end, and 15 along its sides as well. At ``snap_i[2]`` (y 56.304
to 56.328 um, 0 to 0.084 um deep) the M4 rectangles just above and below the
pin started at x = 0.061 um, because a ``snap_q[13]`` via 0.055 um away had
been grown by the spacing table's wide-wire row (0.072 um). The kit's
technology LEF sets ``USEMINSPACING OBS OFF``, so the router also takes the
obstruction for wide metal and keeps 0.072 um from it, and no point on the
pin was left for a wire.

The abstract was changed in three ways (run L03): a shape of minimum width
is grown by the largest rule that binds it (0.048 um on M4 and M5) and only
a wider shape by the wide-wire row; each opening reaches 0.072 um past the
pin's inner end, with the pin's own wire open inside it; and the M4 and M5
obstructions carry ``DESIGNRULEWIDTH 0.024``, since they already hold the
grown shapes. A test of the last change alone on I02's abstract moved the
first failing pin from ``snap_i[2]`` to ``res_data[4]``, which touched the
obstruction only at its inner end.

Run I03: the released abstract
------------------------------

I03 ran the trial on the views that ``make handoff`` wrote from F15's final
database with the changed abstract (L03), the eight models and the block GDS
with its pins drawn on metal (run Y01). Every check passed::

    [INFO DRT-0199]   Number of violations = 0.
    PASS trial_route 0 detailed-route violations
    PASS trial_pins 204 of 204 block signal pins have a top-level wire on their pin shape
    PASS trial_obstruction 0 of 3312298 top-level shapes on obstructed layers lie over the block's obstructions
    PASS trial_supply 16 of 16 block M9 straps joined to the top grid by V9 arrays
    PASS trial_drc_bands 0 new markers at the block in 4 edge bands (merged 3442, block alone 3434, 8 more between top shapes)
    trial: 14 passed, 0 failed, 933 s

The detailed route took five iterations (30, 14, 13, 9, 9 and then 0
violations). The eight new markers in the north band are M4.S.5 short
parallel runs between two top-level wires about 1 um above the block, which
the router does not know; they involve no block shape and are not judged.
The release build repeats the trial in ``make checks`` (record
*release-1.3*).

Results
-------

================== ========================== ========================== ==========================
check              I01 (release 1.2 LEF)      I02 (first openings)       I03 (released abstract)
================== ========================== ========================== ==========================
trial_grid         PASS                       PASS                       PASS
router violations  0                          stopped, DRT-0073          0
pins with a wire   204 of 204                 0 of 204                   204 of 204
obstruction        FAIL, 284 shapes           PASS, 0 of 3,304,837       PASS, 0 of 3,312,298
straps joined      16 of 16, 5 V9 arrays each 16 of 16, 5 V9 arrays each 16 of 16, 10 V9 arrays each
band markers       3,634 merged, 3,434 alone  3,434 merged, 3,434 alone  3,442 merged, 3,434 alone
new at the block   192 (east 36, north 156)   0, with no signal wire     0 (8 between top wires)
func arcs          268 present, 6 none        268 present, 6 none        268 present, 6 none
shift arcs         316 present, 6 none        316 present, 6 none        316 present, 6 none
run time           904 s                      688 s                      933 s
================== ========================== ========================== ==========================

Top-level slack from the models of the new hand-off (the same in I02 and I03), with the clocks
propagated through the top's clock buffers and no port delay, so each figure
is what the block leaves to the top in one cycle. Hold is negative because
the top has no clock tree to match the block's own insertion delay (193.5 ps
of library hold time at ``res_ready``, SS):

====== ====== ============ ===========
mode   corner setup (ps)   hold (ps)
====== ====== ============ ===========
func   SS     323.4        -227.6
func   FF     581.4        -142.1
shift  SS     4,390.9      -256.8
shift  FF     4,659.9      -144.5
====== ====== ============ ===========

Excerpts: ``runs/excerpts/i01_trial.txt``, ``i02_trial.txt`` and ``i03_trial.txt``.
``runs/trial_west_edge.png`` shows I03's west edge with the block's GDS in place, the buffers on the left
and their M4 wires to the pins.

Not checked
-----------

The trial does not run LVS, antenna or density checks on the top, and judges
DRC only in the edge bands. It does not build a clock tree, so its hold
figures are not a top's. The bands compare marker lists, so a top wire that
removed a block marker would go unseen. The supply check counts vias, and no
IR drop is computed at the top.
