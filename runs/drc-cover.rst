DRC over the whole die (runs D01 to D125, W01 to W07)
======================================================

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

The seeds on the final database (runs D63 to D74)
-------------------------------------------------

D63 to D74 are the twelve seeds, each a whole ``drc`` run on the final
database of F10 (``signoff run signoff/cde.toml --only drc --seed K -j 3
--out build/signoff-drc-K``), three at a time. F12, the release build, routed
to the same wires as F10 (their extractions differ only in the date line),
so these are the windows of the released layout.

===== ==== ======== ============ ========== =========== =========
run   seed result   violations   stock      stock rules seconds
                                 markers
===== ==== ======== ============ ========== =========== =========
D63   10   pass     0            24,035     15          1,348
D64   13   pass     0            22,741     17          1,287
D65   28   pass     0            22,834     16          1,320
D66   55   pass     0            23,520     16          1,187
D67   35   pass     0            23,339     15          1,242
D68   16   pass     0            23,207     17          1,264
D69   25   pass     0            22,926     15          963
D70   14   pass     0            22,281     17          954
D71   15   pass     0            22,284     15          947
D72   30   pass     0            22,518     14          1,060
D73   36   pass     0            22,159     16          1,067
D74   59   pass     0            23,649     15          1,050
===== ==== ======== ============ ========== =========== =========

With SO9's own draw (the sign-off run's default, which SO10 repeats) they drew
152 of the 187 windows (``make drc-cover``; each run's windows are listed in
``build/reports/drc_cover.txt``). Seeds 10 and 13 drew the same windows as
on F07, but seed 28 drew window 93 where it had drawn window 183 on F07, so
the draw depends a little on the layout. The 35 windows left are the 34 that
no seed drew on F07 and window 2, which only a seed outside the twelve had
drawn::

    0 1 2 3 4 17 18 20 21 34 37 38 51 52 54 55 119 120 122 123 136 137 139
    140 153 154 156 157 168 169 170 173 174 185 186

The windows that the draw leaves out (runs W01 and W02)
--------------------------------------------------------

No seed draws a window that lies mostly over a black-box macro, so seeds
alone cannot cover the die. That is a limit of the ``drc`` check. It cannot
stand as a row in ``signoff/pending``: a row must name a check, and one under
which nothing fails must be removed, and ``drc`` passes. It is listed here
and in the README instead, and the project's own check stands in for those
windows alone.

``make drc-own`` (``scripts/drc_own_windows.py``) clips each window that
``make drc-cover`` found undrawn from the final GDS, with a 1 um border and
the whole tap cells within the latch-up rule's 30 um, flattens the clip, and
runs the flow's own KLayout deck on it as the deck stands. A marker inside the
window counts as stock only if its rule is among the rules of the markers
of the passing sign-off runs given to it (here SO9 and D63 to D74); any other
marker is a violation. On two windows that SO7 drew on F07 (19 and 26) the
check found the same markers as sign-off, rule by rule (650 and 703).

W01 is ``make drc-own-bad`` on F07: it planted two M2 bars 10 nm apart in
window 0 (``scripts/drc_plant_marker.py``, a deliberate test bug), and the
check failed on them::

    M2.S.1 at 4.804 5.028
    FAIL drc_own_windows 1 violations in 1 windows

W02 runs the check on F10's final GDS over the 35 windows (``make drc-own``
with SO9 and D63 to D74 as the stock runs, 17 stock rules). It found no
violation: between 468 and 615 markers a window, all of stock rules, and the
check passed::

    window 0 (0.00,0.00;9.61,9.97): 568 markers, 568 stock, 0 violations
    ...
    window 186 (153.74,99.65;163.35,109.62): 562 markers, 562 stock, 0 violations
    PASS drc_own_windows 35 windows, 0 violations

Both reports are in ``runs/excerpts/f12_drc_cover.txt``. The clipping takes
about 30 seconds a window and the deck 13 seconds to 2 minutes, about 35
minutes in all on three decks side by side.

Release 1.1: the seeds again (runs D75 to D86 and W03)
------------------------------------------------------

The incremental ECO of release 1.1 rerouted 1,233 nets and added one buffer
(record *eco-incremental*), so the released layout is no longer F12's, and
the whole cover was run again on it. D75 to D86 are the same twelve seeds on
the final database of run E05, four at a time on 2 threads each
(``signoff run signoff/cde.toml --only drc --seed K -j 2 --out
build/signoff-drc-K``). The release build F14 wrote the same final GDS as E05
(record *release-1.1*), so these are the windows of the released layout.

===== ==== ======== ============ ========== =========== =========
run   seed result   violations   stock      stock rules seconds
                                 markers
===== ==== ======== ============ ========== =========== =========
D75   10   pass     0            24,026     15          1,509
D76   13   pass     0            22,470     17          1,430
D77   28   pass     0            22,718     15          1,422
D78   55   pass     0            23,536     16          1,416
D79   35   pass     0            23,320     15          1,490
D80   16   pass     0            23,262     15          1,434
D81   25   pass     0            22,918     16          1,476
D82   14   pass     0            22,274     17          1,464
D83   15   pass     0            22,213     15          1,495
D84   30   pass     0            22,491     14          1,513
D85   36   pass     0            22,007     15          1,498
D86   59   pass     0            23,634     16          1,473
===== ==== ======== ============ ========== =========== =========

With SO12's own draw (the default seed, which SO13 repeats) they drew 153 of
the 187 windows; seed draws moved a little with the layout again. The 34
windows left are the 35 of F12 less window 2::

    0 1 3 4 17 18 20 21 34 37 38 51 52 54 55 119 120 122 123 136 137 139 140
    153 154 156 157 168 169 170 173 174 185 186

W03 runs ``make drc-own`` on E05's final GDS over those 34 windows, with
SO12 and D75 to D86 as the stock runs.

It found no violation: between 458 and 615 markers a window, all of the 17
stock rules, and the check passed::

    Running /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc on 34 of 187 windows of build/flow/final.gds, die 163.350 x 109.620 um; 17 stock rules from 13 runs
    window 0 (0.00,0.00;9.61,9.97): 568 markers, 568 stock, 0 violations
    ...
    window 186 (153.74,99.65;163.35,109.62): 562 markers, 562 stock, 0 violations
    PASS drc_own_windows 34 windows, 0 violations

Both reports are in ``runs/excerpts/e05_drc_cover.txt``. The seeds took 1,416
to 1,513 s each on 2 threads, and W03 about 30 minutes on 2 decks side by
side.

Release 1.2: the seeds again (runs D87 to D99 and W04)
------------------------------------------------------

The repair at global route changes the netlist and every route after it
(record *eco-incremental*, E07), so the cover was run once more on the new
layout. D87 is the ``drc`` check with the default seed, the draw that a
whole sign-off run makes, and D88 to D99 are the same twelve seeds, all on
the final database of run E07, three at a time on 2 threads each beside the
release build (``signoff run signoff/cde.toml --only drc [--seed K] -j 2
--out build/signoff-drc-K``).

===== ======= ======== ============ ========== =========== =========
run   seed    result   violations   stock      stock rules seconds
                                    markers
===== ======= ======== ============ ========== =========== =========
D87   default pass     0            22,498     14          1,486
D88   10      pass     0            24,047     15          1,516
D89   13      pass     0            22,454     17          1,427
D90   28      pass     0            22,733     16          1,497
D91   55      pass     0            23,532     16          1,482
D92   35      pass     0            23,343     15          1,512
D93   16      pass     0            23,217     17          1,497
D94   25      pass     0            22,913     16          1,333
D95   14      pass     0            22,270     17          1,333
D96   15      pass     0            22,219     15          1,332
D97   30      pass     0            22,477     14          1,368
D98   36      pass     0            22,040     16          1,274
D99   59      pass     0            23,646     16          1,304
===== ======= ======== ============ ========== =========== =========

They drew 153 of the 187 windows, and the 34 that no draw picked are the
same 34 as on release 1.1's layout::

    0 1 3 4 17 18 20 21 34 37 38 51 52 54 55 119 120 122 123 136 137 139 140
    153 154 156 157 168 169 170 173 174 185 186

W04 runs ``make drc-own`` on E07's final GDS over those 34 windows, with
D87 to D99 as the stock runs.

It found no violation: between 458 and 615 markers a window, all of the 17
stock rules, and the check passed::

    Running /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc on 34 of 187 windows of build/flow/final.gds, die 163.350 x 109.620 um; 17 stock rules from 13 runs
    window 0 (0.00,0.00;9.61,9.97): 568 markers, 568 stock, 0 violations
    ...
    window 186 (153.74,99.65;163.35,109.62): 562 markers, 562 stock, 0 violations
    PASS drc_own_windows 34 windows, 0 violations

Both reports are in ``runs/excerpts/e07_drc_cover.txt``. The seeds took
1,274 to 1,516 s each on 2 threads, and W04 28 minutes on 2 decks
side by side.

Release 1.3: the GDS with its pins on metal (runs D100 to D112 and W05)
-----------------------------------------------------------------------

Release 1.3 streams the same final database with every pin drawn on its
metal as well (record *release-1.3*, run Y01), so the cover was run again on
that GDS, written by ``make flow-gds`` in a copy of F15's build folder. F16,
the release build, streams the same GDS from the same database. D100 to
D112 are the ``drc`` check with the default seed and the same twelve seeds,
three at a time on 2 threads each beside the release build.

===== ======= ======== ============ ========== =========== =========
run   seed    result   violations   stock      stock rules seconds
                                    markers
===== ======= ======== ============ ========== =========== =========
D100  default pass     0            22,498     14          1,510
D101  10      pass     0            24,047     15          1,529
D102  13      pass     0            22,454     17          1,432
D103  28      pass     0            22,733     16          1,569
D104  55      pass     0            23,532     16          1,522
D105  35      pass     0            23,343     15          1,578
D106  16      pass     0            23,217     17          1,406
D107  25      pass     0            22,913     16          1,421
D108  14      pass     0            22,270     17          1,425
D109  15      pass     0            22,219     15          1,674
D110  30      pass     0            22,477     14          1,702
D111  36      pass     0            22,040     16          1,655
D112  59      pass     0            23,646     16          1,731
===== ======= ======== ============ ========== =========== =========

Every draw found the same stock markers as on E07's GDS (D87 to D99), so
the pin shapes on metal added none in these windows. The draws again cover
153 of the 187 windows and leave out the same 34.

W05 runs ``make drc-own`` on the same GDS over those 34 windows, with D100
to D112 as the stock runs. It found no violation, between 458 and 615
markers a window, all of the 17 stock rules, as W04 found on release 1.2's
layout::

    Running /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc on 34 of 187 windows of build/flow/final.gds, die 163.350 x 109.620 um; 17 stock rules from 13 runs
    PASS drc_own_windows 34 windows, 0 violations

Both reports are in ``runs/excerpts/r13_drc_cover.txt``. The seeds took
1,406 to 1,731 s each on 2 threads, and W05 about 30 minutes on 2 decks.
F16's GDS differs from this one only in its 193 date records (BGNLIB and
BGNSTR), so the cover holds for the release build's layout.

F18's layout (runs D113 to D125, W06 and W07)
----------------------------------------------

F17 placed and routed the design afresh, and F18 adds the useful-skew and
pin approach stages to it (record *useful-skew*), so the cover was run on
F18's final GDS. D113 is the ``drc`` check with the default seed, as the
whole sign-off run SO21 drew it on the same GDS (SO20 drew the same windows
and found the same 22,681 markers in 18 rules). D114 to D125 are the twelve
seeds, each ``signoff run signoff/cde.toml --only drc --seed K -j 2`` on a
copy of F18's final GDS and database, three at a time.

===== ======= ======== ============ ========== =========== =========
run   seed    result   violations   stock      stock rules seconds
                                    markers
===== ======= ======== ============ ========== =========== =========
D113  default pass     0            22,681     18          924
D114  10      pass     0            23,921     16          694
D115  13      pass     0            22,243     17          652
D116  28      pass     0            22,366     17          678
D117  55      pass     0            23,493     16          633
D118  35      pass     0            23,387     14          680
D119  16      pass     0            23,369     16          639
D120  25      pass     0            22,898     17          643
D121  14      pass     0            22,284     17          642
D122  15      pass     0            22,178     16          644
D123  30      pass     0            22,469     16          665
D124  36      pass     0            22,280     17          665
D125  59      pass     0            23,573     14          659
===== ======= ======== ============ ========== =========== =========

D113's time is that of SO21's ``drc`` check, which shared 5 cores with the
other checks of the run. The seeds took 633 to 694 s each on 2 threads,
less than half the time of D101 to D112 on as many threads. The windows
and markers are much the same, so the difference is most likely the
machine's lighter load.

The stock markers differ from D100 to D112 in every run, by -1.6% (seed 28)
to +1.1% (seed 36), and a run now breaks 14 to 18 stock rules where D100 to
D112 broke 14 to 17. Together the thirteen runs break 18 stock rules, one
more than the 17 of D100 to D112. The earlier runs' rule names were not
kept, so which rule is new cannot be told from them. Both changes follow
from the new layout rather than from the draw. Ten of the thirteen draws
picked one to three windows other than those of the same seed on release
1.3's GDS (the default seed drew window 166 instead of 13, and seed 35
windows 125, 146 and 149 instead of 101, 172 and 181), but seeds 55, 14
and 15 drew the same windows as then and still found 39 fewer, 14 more and
41 fewer markers. Five rules
are broken in some draws only (M1.S.4-5, LIG.SDT.S.8, LIG.LISD.S.7, M4.S.4
and M5.S.5, with 1 to 24 distinct markers each), so a run's rule count
depends on whether its windows hold one of them. None of their markers lies
within 1 um of the die's edge. There, where the pin approach stage works,
the draws found 14 M4.S.5 markers and one V5.M6.AUX.2 marker, two rules
that every draw breaks across the core. The draws again cover 153 of the
187 windows and leave out the same 34.

W06 runs ``make drc-own`` on F18's GDS over those 34 windows, with D113 to
D125 as the stock runs. It found no violation, between 460 and 615
markers a window, all of the 18 stock rules, and the check passed in
1,122 s on 2 decks::

    Running /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc on 34 of 187 windows of build/flow/final.gds, die 163.350 x 109.620 um; 18 stock rules from 13 runs
    window 0 (0.00,0.00;9.61,9.97): 568 markers, 568 stock, 0 violations
    ...
    window 186 (153.74,99.65;163.35,109.62): 562 markers, 562 stock, 0 violations
    PASS drc_own_windows 34 windows, 0 violations

Fourteen windows hold as many markers as in W05 on release 1.3's GDS, and
20 differ by 1 to 21 markers. These windows lie 75 to 90% over the macros,
so the relayout has less in them to change than in the drawn ones.

W07 is ``make drc-own-bad`` on the same GDS and stock runs. The planted M2
bars in window 0 failed the check, beside the window's 568 stock markers::

    window 0 (0.00,0.00;9.61,9.97): 569 markers, 568 stock, 1 violations
      M2.S.1 at 4.804 5.028
    FAIL drc_own_windows 1 violations in 1 windows
    PASS drc-own-bad: the planted error in window 0 failed the check

Both reports, with W07's lines, are in ``runs/excerpts/f18_drc_cover.txt``.
W06 and W07 ran held to 4 cores (``taskset -c 0-3``), because the kit's
deck asks for 8 threads.

What is open
------------

- Every window of F18's layout has been checked, 153 by the sign-off
  ``drc`` check (D113 to D125) and 34 only by the project's own stand-in
  (W06), because the check's draw never picks a window that lies mostly
  over a black-box macro. The split was the same for release 1.3 (F15's
  database streamed with its pins on metal; D100 to D112, W05), release
  1.2 (E07, F15; D87 to D99, W04) and release 1.1 (E05, F14; SO12, D75 to
  D86, W03), and for release 1.0 (F12) it was 152 and 35 (D63 to D74, W02).
- The macros themselves have no layout, so nothing inside their outlines is
  checked by either.
