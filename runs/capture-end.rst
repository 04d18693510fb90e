Commands and status reads at the end of a capture (runs T06 and T07)
====================================================================

The capture's edge that takes its final beat cleared ``busy`` and raised the
one-cycle ``done`` together, and the register block set ``CAP_WAITING`` from
``done`` one edge later. For the clk cycle between the two, the register
block saw the capture as neither busy nor waiting:

- ``STATUS`` bits 2:0 read 000 and ``BLOCK[25:16]`` read 0;
- ``ARM`` passed its ``BUSY`` check, as if the capture had completed;
- ``NEW_BLOCK`` was refused with ``NO_BLOCK``, as if it had not;
- the accepted ``ARM`` then took priority over ``done`` in the update of
  ``CAP_WAITING``, so the 16-beat block that had just completed was lost.

A sweep had the same gap: ``SWEEP_BUSY`` fell one edge before
``INT_STATUS.SWEEP_DONE`` rose. The search did not, since its busy flag,
``RES_PENDING``, ``RESULT`` and ``INT_STATUS.RESULT`` all change at the edge
that pushes the result.

Fix
---

The register block now counts a unit's done pulse as busy (``CAP_BUSY``,
``SWEEP_BUSY``) in ``STATUS``, in ``ARM``'s ``BUSY`` check and in the
``SWEEP``/``SEARCH`` ``BUSY`` check, so each flag falls at the edge at which
the state that follows it rises. It also counts each start strobe as armed or
busy; that term cannot be seen at the ports, because the APB bridge serves
one access per request and no second access reaches the cycle after a
``CTRL`` write.

Test
----

The bench run ``edges`` holds back a ``pclk`` edge until a chosen ``clk``
edge, so that an APB access crosses in the same number of ``clk`` cycles
each time, and then shifts the access, the snapshot beats or ``res_ready``
one ``clk`` cycle at a time across a window of 10 cycles around each end:

- end of a capture of 16 beats and of 1 beat, with ``CTRL`` = 0xB, 0xD (legal
  ``SHAPE``) and plain ``ARM``, and with ``STATUS``, ``BLOCK`` and
  ``INT_STATUS`` reads; each command must act either before completion
  (``ERROR`` 0xC, or 0x4 for ``ARM``, the block waiting) or after it
  (``ERROR`` 0, swap, the run's result checked against the model, a capture
  armed into the other bank), and ``STATUS`` must show exactly one state;
- end of a sweep (``SWEEP_BUSY`` against ``INT_STATUS.SWEEP_DONE``, and
  ``SWEEP``/``SEARCH`` refused exactly while ``STATUS`` shows busy);
- end of a search, and release of a held-back word (``SEARCH_BUSY``,
  ``RES_PENDING`` and ``INT_STATUS.RESULT``).

T06 is ``edges`` built against the register block of commit 80e9eda (release
1.3's RTL), with seed 12 and with seeds 1, 3, 7, 20 and 28. It fails every
time, the first time with the case as it was found::

    [1605.8 ns] 16-beat capture: a STATUS read sees CAP_WAITING up to offset 29, window 25 to 34
    BENCH FAIL edges: ARM|SWEEP|NEW_BLOCK at offset 30 of a 16-beat capture: ERROR 00000008 STATUS 00000009 BLOCK 00000010 INT_STATUS 0000000c, neither before nor after the completion (at 6546.103 ns)

A scratch copy of the run that skipped the earlier checks showed each later
check failing on the old RTL as well (``STATUS 00000000 at offset 30`` for
16 and 1 beats, ``INT_STATUS 00000000 at offset 193 of a sweep, where STATUS
shows SWEEP_BUSY 0``). Plain ``ARM``, the end of a search and the held-back
word pass on the old RTL, as expected. The other 11 runs pass on it.

T07 is the same run on the mended RTL: ``PASS test=edges,seed=12 1.02 s``,
and ``make sim`` passes 12 of 12 runs. ``signoff run signoff/cde.toml --only
bench,mutants -j 4`` on that tree passed ``bench`` (16 of 16 items) and
``mutants`` (29 of 30 caught, control 16 of 20), with the same five
survivors as before, none in the changed lines.

Changes planted by hand in the mended lines, outside the mutant check's
draw:

======================================================== ====================================
change                                                   ``edges``
======================================================== ====================================
``cap_done`` dropped from ``CAP_BUSY``                   fails (the 0xB case)
``sweep_done`` dropped from ``SWEEP_BUSY``               fails (``INT_STATUS`` at offset 193)
``STATUS`` bit 1 from ``cap_busy`` alone                 fails (``STATUS 00000000``)
``ARM`` check back to ``cap_armed | cap_busy``           fails (the 0xB case)
run check back to ``sweep_busy``                         fails (``SEARCH`` taken while busy)
``cap_arm``, ``sweep_start`` or ``search_start`` dropped passes
======================================================== ====================================

The last row cannot fail at the ports (see *Fix*), so a mutant of those
terms, if the draw picks one, is equivalent at the ports and stays a
listed survivor.
