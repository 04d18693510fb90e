Power grid rebuild (run X01)
============================

Sign-off run SO1 failed two checks on the power grid of run F01.

::

    cde:ir:drop/VDD   Worstcase IR drop: 2.65e-02 V   Percentage drop  : 4.20 %
    cde:ir:drop/VSS   Percentage drop  : 3.61 %
    cde:drc:rule/M6.W.2       M6.W.2 : Max. vertical width of M6 : 640nm
    cde:drc:rule/V7.M7.EN.1   V7.M7.EN.1 : Min. enclosure of V7 by M7 on at least two opposite sides : 11nm

Diagnosis
---------

The grid of F01 ran M5 straps every 10.8 um and went from M5 straight to
1.6 um M8 straps every 20 um. A dump of the routed database at the first
marker (13.57, 49.3) shows the stack that pdngen builds there.

::

    VDD M8  2.712 48.48 154.032 50.08
    VDD VIA via7_8_120_1600_21_1_78_78 13.545 48.48 13.599 50.08
    VDD M6  13.545 48.512 13.599 50.048
    VDD VIA VIA56_20_1_78_78 13.512 48.512 13.632 50.048

The M6 piece of every such stack is 54 nm wide and 1.536 um high, over the
deck's 640 nm, and the 21 V7 cuts fill the 1.592 um M7 piece to its ends,
with no enclosure at the top cut. Every stack has this shape; the deck's
windows show one or two markers each.

The drop map of the IR check, in 10 um bands, had its worst band along the
north edge (26.5 mV at y 104.5 um). The last VDD M8 strap lay at y 88.5 um
and the core ends at 108.5 um, so the top 20 um reached M8 only along
0.12 um M5 straps. On VSS the worst point was the pin of ``u_dtap_table``,
which draws 3.2 mA through two M5 straps of each net.

Trials
------

Each trial drew a grid over the placement of F01 (signal wires, fillers and
the old grid removed), and ran the same solver script as the IR check of SO1,
with SO1's instance powers and the new grid's M9 straps as sources. The script
on F01's own grid reads 4.25% and 3.61%, against SO1's 4.20% and 3.61%, which
differ only by the fillers.

===================================================== ========= ========= ==============================
grid                                                  VDD       VSS       worst point
===================================================== ========= ========= ==============================
F01: M5 10.8 um, M5 to M8 stacks, M8 and M9 20 um     4.25%     3.61%     north edge, ``u_dtap_table``
M5 5.4, M6 5.4, M7 10.8, M8 10.8, M9 21.6 um          3.15%     2.90%     ``u_dtap_table`` pin
as above, ``u_dtap_table`` grid (M5 1.35, M6 and M7   1.32%     1.08%     ``u_dtap_table``,
2.7 um)                                                                   ``u_score_table``
as above, M8 and M9 offsets for a pair of each net    1.11%     1.05%     ``u_score_table`` 7.0 mV,
over ``u_dtap_table`` (the committed grid)                                ``u_dtap_table`` 6.5 mV
===================================================== ========= ========= ==============================

A variant with M8 straps in the table's own grid cut the core's M8 straps at
the table's halo and left the table's VSS pins unconnected (PSM-0069), so the
pair over it comes from the offsets of the core mesh instead.

The committed grid, streamed with the cells and clipped to five windows (the
table, a bank column, open core, the score table and the north-west corner),
ran through the flow's KLayout deck. No M6.W.2 or V7.M7.EN.1 marker remains,
and no rule outside the stock list appears except V7.W.1 at one clip's edge,
where the clip cut the V7 cuts under an M8 strap.

What was not checked
--------------------

The figures are on F01's placement with F01's powers, not on a placement made
over the new grid, and the deck ran on clipped windows only. The sign-off run
of the rebuilt flow replaces both.
