Release 1.4 (runs F17, F18, SO19 to SO22)
=========================================

Release 1.4 is the layout of flow run F18 at commit 16a3631. It
changes the design in two places and lays the block out again:

- the register block counts each unit's done pulse as busy and its start
  strobe as armed or busy (runs T06 and T07, record *capture-end*);
- the five ``cde_sync`` first stages stay plain flops outside the scan chains
  (run A01, record *scan-first-stages*).

The flow gains two ECO stages on the routed database, ``eco_skew`` and
``eco_pins`` (record *useful-skew*), and the abstract check a test that
each pin's opening reaches past its inner end. The sign-off size check reads
the planned 52,000 cells, and the workload run measures the round overhead
back to back as well (run B11, record *bench*).

Runs
----

- F17 is ``make signoff`` of commit ba10c97 from a fresh clone with an empty
  build folder on 8 threads, 05:55 to 07:20 for the flow to the GDS. Its
  floorplan check ran with the script of commit eff9936, which replaced the
  first version before the check ran. SO19 is its sign-off run: 27 checks
  passed, ``slack`` failed at -28.4 ps and ``rebuilt`` against release 1.3's
  views. Its reports failed the stage report on the same path, and its checks
  failed the top-level trial (DRT-0073 on ``snap_q[16]``); idle power read
  12.4% and the scan shift and four-state reset passed.
- E08 and E09 are trials of ``eco_skew`` on a copy of F17's build folder
  (record *useful-skew*).
- F18 is F17's build folder copied, from the ``eco_skew`` stage on, with the
  flow of the release commit (``make flow-gds THREADS=8`` ran ``eco_skew``,
  its extraction, ``eco_pins``, its extraction, ``eco_shift``, ``fill``,
  ``final`` and ``gds``), then ``make -j4 handoff``, ``signoff run
  signoff/cde.toml -j 8 --record`` (SO20), ``make reports`` and ``make
  checks``. Every stage before ``eco_skew`` has the same inputs at the
  release commit as at ba10c97, so a fresh ``make signoff`` would build the
  same databases up to there if the flow repeats itself, as F16 repeated F15
  byte for byte.
- F19 is ``make flow-gds THREADS=8`` of commit 16a3631 from a fresh clone
  with an empty build folder, run to check that claim. Every database it
  wrote, from the synthesized netlist through ``detail_route``, ``eco``,
  ``eco_skew``, ``eco_pins`` and ``fill`` to ``final.odb``, ``final.def``
  and ``final.v``, is the same file as F18's, byte for byte, and its SPEF
  files differ only in their date line. Its GDS has the same length as
  F18's and differs in 1,104 bytes, which fits its date records; it was not
  compared record by record. F19 took 1 hour 51 minutes to the GDS; its
  views, sign-off, reports and checks were not run.
- SO20 passed 28 checks and failed ``rebuilt`` alone, which held release
  1.3's committed views to F18's. The views were then copied from F18's
  ``build/handoff`` into ``views/`` and committed.
- SO21 is ``signoff run signoff/cde.toml -j 5 --record`` on F18's build at
  the release commit, and SO22 ``signoff run signoff/cde.toml --release``
  on the same build and commit, with its own output folder.

Figures
-------

======================== =================== ===================
figure                   release 1.3 (F16)   release 1.4 (F18)
======================== =================== ===================
setup at SS              +8.3 ps             +4.4 ps
hold, worst              +4.3 ps (shift FF)  +5.3 ps (FF)
synthesized cells        47,112              47,128
routed cells             52,653              53,813
cell area                7,102.5 um2         7,190.8 um2
SLVT share               20.4%               20.7%
power, workload          57.8 mW             58.0 mW
idle power               12.3%               12.4%
IR drop VDD / VSS        1.12% / 1.25%       1.11% / 1.25%
round overhead           291 (idle bus)      297 (back to back)
scan flops in chains     4,799               4,794
clk skew at SS           42.0 ps             102.8 ps
clock-pin slew at TT     32.2 ps             58.8 ps
stock DRC markers        22,498              22,681
======================== =================== ===================

SO21 and SO22
-------------

SO21 ran beside SO22, each on 5 threads, on F18's build at commit 16a3631,
with F18's views committed::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        42 of 42 items passed, 326 s
    SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, levels, faults, record

SO22 planted the six design-review faults, each of which failed ``bench``,
and held the figures to ``runs/signoff.csv``::

    PASS  faults       6 of 6 items passed, 131 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cde: 31 passed; not applicable: frozen, antenna, levels

Both verdicts are in ``runs/excerpts/so21_verdict.txt`` and
``so22_verdict.txt``. SO21 wrote the same 18 figures to
``runs/signoff.csv`` as SO20. The local CI run (``.ci/run`` under ``env
-i`` with an empty home) passed on commit 16a3631 in about 19 minutes.

A DRC cover of F17's superseded layout (the twelve seeds and SO19's draw,
and the project's own check on the other 34 windows) also found no
violation; F18's layout has its own cover (record *drc-cover*).
