Release 1.3 (runs Y01, F16, SO17 and SO18)
==========================================

Release 1.3 is commit 1f0cce5. It changes the hand-off views and the supply
feed that sign-off assumes, and leaves the design as release 1.2 built it:
the RTL, the constraints and every flow stage up to the final database are
those of commit 22745bc. Against release 1.2:

- ``flow/abstract_lef.py`` writes the abstract from the routed block's own
  shapes, with an opening at every signal pin, M9 and V9 open over the
  supply straps and the implant layers left out (runs L01 to L03, record
  *views*).
- ``make handoff`` writes eight Liberty models, early and late for each
  mode and corner, four at a time in ``make signoff`` (runs N01 and N02,
  record *views*).
- ``flow/gds.py`` draws every pin on its metal as well as on the pin
  purpose, so the GDS has metal wherever the abstract has a pin (run Y01).
- ``[power] sources`` in ``signoff/cde.toml`` feeds each supply net at the
  80 crossings of the Pad grid that the integration guide prescribes (runs
  U01 and U02, record *supply-feed*).
- ``make checks`` runs the top-level trial (runs I01 to I03, record
  *top-trial*).

The power grid was not changed, since the drop with the prescribed feed
stays within the limit.

Y01: the GDS with its pins on metal
-----------------------------------

The block's GDS drew its pins only on the pin purpose (M4 on 40/251, M5 on
50/251), which the rule deck does not read, so a top-level wire that ended
inside a pin did not reach the block's wire (run I01). ``flow/gds.py`` now
copies the 252 pin shapes (84 on M4, 120 on M5, 48 on M9) onto the drawn
metal. Y01 ran ``signoff run signoff/cde.toml --only drc,lvs -j 4`` on F15's
final database with the GDS streamed again (``runs/excerpts/y01_drc_lvs.txt``)::

    PASS  lvs          7 of 7 items passed, 166 s
    PASS  drc          3 of 3 items passed, 888 s
            note: 22498 markers lie in 14 rules that stock blocks break too, and are not judged

The 22,498 stock markers are the same count as SO15's in the same 38
windows.

Runs
----

- F16 is ``make signoff`` of commit 1f0cce5 from a fresh clone with an empty
  build folder, on 8 threads (``THREADS=8``). SO17 is its sign-off run
  (``--record``), and SO18 is ``signoff run signoff/cde.toml --release -j 8
  --out build/signoff-release`` on the same build and commit, started once
  SO17 had ended, beside F16's reports and checks.
- D100 to D112 and W05 are the DRC cover of the release GDS (record
  *drc-cover*).

F16 repeats F15
---------------

F16's synthesized netlist, its placed, clock-tree, ``shift_hold``, global-
and detailed-route and ECO databases, and its final DEF and netlist are the
same files as F15's, byte for byte, and its SPEF differs only in the date
line. Its ECO made F15's edits and rerouted the same 171 nets; the route took
2,370 s against 1,868 s, since the DRC seeds ran beside it::

    eco:            Routed func slow: setup 4.3 ps, hold 20.4 ps
                    ECO cells new, resized, moved or reconnected: 19, Vt swaps in place: 4, nets touched: 70
                    ECO nets rerouted: 171
                    Rerouted func slow: setup 8.3 ps, hold 19.9 ps
    eco_vt:         Vt swaps: 0
    eco_shift:      Shift hold 5.8 ps, setup 99.1 ps, Vt swaps: 0
    final:          worst slack max 8.29

Its GDS differs from F15's by the pins on metal, and from the GDS of Y01 and
of the DRC cover only in its 193 date records (BGNLIB and BGNSTR).

SO17
----

SO17 ended in SIGNOFF PASS with 29 checks passed (``runs/excerpts/so17_verdict.txt``)::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  ir           2 of 2 items passed, 936 s
            pass drop/VDD: 1.1152 % (at most 2), 7.03 mV at u_score_table.u_macro (153.89, 97.728)
            pass drop/VSS: 1.2506 % (at most 2), 7.88 mV at u_dtap_table.u_macro (71.836, 6.528)
            note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 80 points of power.sources
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` held the eleven committed views, the abstract, the eight models
and the two SDCs, to the ones that F16's ``make handoff`` wrote, and found
them equal. Every other figure repeats SO15's: setup +8.3 ps at SS in lane 0,
hold +4.3 ps at FF in ``shift`` from ``scan_in[4]``, 52,653 cells on
7,102.47 um2, 57.8 mW on the workload, clock-pin slew 32.2 ps at TT and port
skew 8.5 ps. ``--record`` wrote the same 18 figures to ``runs/signoff.csv``,
so the file did not change. The worst paths are in
``runs/excerpts/so17_*.txt``.

==================== ===================== =====================
figure               release 1.2 (SO15)    release 1.3 (SO17)
==================== ===================== =====================
setup at SS          +8.3 ps               +8.3 ps
worst hold           +4.3 ps (shift, FF)   +4.3 ps (shift, FF)
IR drop VDD          1.11%, whole straps   1.12%, Pad crossings
IR drop VSS          1.05%, whole straps   1.25%, Pad crossings
rebuilt              5 of 5                11 of 11
committed views      LEF, 2 models, 2 SDCs LEF, 8 models, 2 SDCs
==================== ===================== =====================

The VSS drop rose by 0.2 points because the supply is now fed at 80 points
a net instead of over the whole length of each strap. The block's grid is
unchanged, and the new figure is the one that holds for the connection that
the integration guide prescribes.

SO18
----

SO18 ran the release bars on F16's build at the same commit and ended in
SIGNOFF PASS with 31 checks passed (``runs/excerpts/so18_verdict.txt``)::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  faults       6 of 6 items passed, 139 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cde: 31 passed; not applicable: frozen, antenna, levels

Every planted design-review hazard failed ``bench``, and every recorded
figure lies within 2% of ``runs/signoff.csv``.

F16's reports and checks
------------------------

``make reports`` and ``make checks`` in F16's ``make signoff`` passed every
item, and ``make signoff`` exited 0 (``runs/excerpts/f16_checks.txt``). The
reports repeat F15's figures (52,653 cells, SLVT 20.4%, 60.1% utilization,
clk skew 42.0 ps at SS). The checks now include the top-level trial on the
views that F16's ``make handoff`` wrote, which repeated I03::

    PASS idle_power idle 2.5536 mW, busy 20.8088 mW, 12.3% of full load
    PASS reset_four_state 2091 samples of 5 control outputs, none unknown after reset
    PASS scan_shift 16 chains, 4799 flops, longest 337
    PASS trial_route 0 detailed-route violations
    PASS trial_pins 204 of 204 block signal pins have a top-level wire on their pin shape
    PASS trial_drc_bands 0 new markers at the block in 4 edge bands (merged 3442, block alone 3434, 8 more between top shapes)
    trial: 14 passed, 0 failed, 992 s

What is open
------------

- Idle power stays at 12.3% of full load and leakage at 1.52 mW, as in
  release 1.2, because the design did not change.
- The open points of the views (eight pins for a pin-width wire only,
  ``scan_en`` and ``test_mode`` without arcs) are in record *views*, and
  those of the trial in record *top-trial*.
- ``make signoff`` took 3 h 37 min, 20 min more than release 1.2's, for the
  eight models and the trial; the DRC seeds ran beside it.
