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
