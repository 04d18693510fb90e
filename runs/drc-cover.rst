DRC over the whole die (runs D01 to D62, and the seeds on F08)
==============================================================

The ``drc`` check of a sign-off run draws 38 of the die's 187 windows of
about 10 um and runs the kit's deck on those alone (SO7: "the deck ran on 38
of the die's 187 windows; --seed draws others"). Every window must be drawn
at least once on the final database.

``scripts/drc_windows.py`` reads the window layouts that a run leaves in its
``drc`` folder and names each by its place on the die, row by row from the
lower left (window 0) to the upper right (window 186). It fails when a window
holds no cell shape to place it by, or when two windows of one run land on
one place, as the first version did on SO7 before it counted shapes rather
than taking each window's bounding box.

Which seeds
-----------

A seed draws the same windows whatever the deck then finds, so runs D01 to
D61 (seeds 3 to 63 on F07's final database) were stopped as soon as their
windows were written, before the deck ran. D01 to D62 are seeds 3 to 64.
Together with SO7 and a whole ``drc`` run of seed 2 on F07 they drew 153 of
the 187 windows. The other 34 were never drawn in 64 draws of 38.
Each of them lies 75 to 90% over one of the bank macros (``u_bank_a0`` to
``u_bank_b1``) or the score table (``u_score_table``), which the deck takes
as black boxes with no layout:

    0 1 3 4 17 18 20 21 34 37 38 51 52 54 55 119 120 122 123 136 137 139
    140 153 154 156 157 168 169 170 173 174 185 186

``scripts/drc_seed_cover.py`` then picks the seeds that together draw every
window seen, taking each time the seed that adds most.

On the windows seen, ``scripts/drc_seed_cover.py`` picks twelve seeds::

    64 runs draw 153 of 187 windows; 12 of them cover those: 10 13 28 55 35 16 25 14 15 30 36 59

A whole ``drc`` run takes about 14 minutes on 4 threads (seed 2 on F07: 866 s,
3 of 3 items passed, 23,970 markers in 17 rules that stock blocks also break).

What is open
------------

- The twelve seeds have not yet run on a final database. The database
  that is signed off is still F07's, so SO7's 38 windows and seed 2's 38 are the
  windows checked on it: 71 of 187.
- Whether a seed draws the same windows on another layout of the same die
  was not shown. The windows of each run on the final database are to be read
  from that run, not taken from D01 to D62.
- The 34 windows that lie mostly over the black-box macros were never drawn.
  If the check never draws them, the die cannot be covered by seeds alone,
  and that is a limit of the command, to be listed with the reason
  "tool: the drc check draws no window that lies mostly over a black-box
  macro".
