Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V,
100 C) with the functional SDC, 5% derates and the specification's
uncertainty; before clock tree synthesis the clocks are ideal, so hold is
shown only as a sanity figure. Area is standard-cell area without taps. A
dash marks a figure that the stage does not produce.

======= ============ ============== ======== ========= ========= ======== ===== ======== =====================
run     date         stage reached  WNS (ps) TNS (ps)  hold (ps) overflow DRC   area um2 record
======= ============ ============== ======== ========= ========= ======== ===== ======== =====================
S01     2026-12-23   synthesis      --       --        --        --       --    5,242    *lanes*
P01     2026-12-23   placement      -67.8    -1,594.0  11.6      --       --    6,036    *placement-lanes8*
S02     2026-12-23   synthesis      --       --        --        --       --    6,072    *lanes*
P02     2026-12-23   placement      -5.4     -65.5     12.1      --       --    6,679    *placement-lanes8*
G01     2026-12-23   global route   -33.5    -5,091.5  --        0        --    6,679    *placement-clones*
B01     2026-12-23   bench          --       --        --        --       --    --       *bench*
P03     2026-12-23   placement      +0.04    0.0       11.7      --       --    6,681    *placement-clones*
P04     2026-12-23   placement      0.0      0.0       11.9      --       --    6,738    *placement-clones*
S03     2026-12-23   synthesis      --       --        --        --       --    6,054    *placement-clones*
C01     2026-12-23   clock tree     +1.44    --        +2.91     --       --    --       *route-first*
G02     2026-12-23   global route   -32.6    --        +5.02     0        --    --       *route-first*
R01     2026-12-23   detailed route -9.6     --        -18.5     --       0     --       *route-first*
B02     2026-12-23   bench          --       --        --        --       --    --       *bench*
F01     2026-12-24   GDS            -3.9     -12.3     +4.2      0        0     --       *flow-full*
SO1     2026-12-24   sign-off       -3.9     -12.3     +4.2      --       62    --       *flow-full*
X01     2026-12-24   IR trial       --       --        --        --       --    --       *grid*
S04     2026-12-24   synthesis      --       --        --        --       --    6,025    *rtl-names*
F02     2026-12-24   GDS            -3.2     -7.3      +4.7      0        0     --       *flow-rebuild*
SO2     2026-12-24   sign-off       -3.2     -7.2      +4.7      --       0     --       *flow-rebuild*
F03     2026-12-24   GDS            -2.2     -4.5      +4.0      0        0     --       *flow-rebuild*
SO3     2026-12-24   sign-off       -2.2     -4.5      -3.7      --       0     --       *flow-rebuild*
F04     2026-12-24   GDS            +1.0     0.0       +4.0      0        0     --       *flow-rebuild*
SO4     2026-12-24   timing         +1.0     0.0       -3.7      --       --    --       *flow-rebuild*
F05     2026-12-24   GDS            +1.0     0.0       +4.0      0        0     --       *flow-rebuild*
SO5     2026-12-24   sign-off       +1.0     0.0       -0.1      --       0     --       *flow-rebuild*
F06     2026-12-24   GDS            +1.0     0.0       +4.0      0        0     --       *flow-rebuild*
SO6     2026-12-24   sign-off (cut) --       --        --        --       --    --       *flow-rebuild*
F07     2026-12-24   GDS            +1.0     0.0       +4.0      0        0     7,152    *flow-rebuild*
SO7     2026-12-24   sign-off       +1.0     0.0       +2.1      --       0     7,152    *flow-rebuild*
SO8     2026-12-24   release bars   +1.0     0.0       +2.1      --       0     7,152    *flow-rebuild*
B03     2026-12-24   idle power     --       --        --        --       --    --       *bench*
B04     2026-12-24   mutants        --       --        --        --       --    --       *bench*
B05     2026-12-24   mutants        --       --        --        --       --    --       *bench*
B06     2026-12-24   faults         --       --        --        --       --    --       *bench*
B07     2026-12-24   bench          --       --        --        --       --    --       *bench*
B08     2026-12-24   mutants        --       --        --        --       --    --       *bench*
B09     2026-12-24   mutants        --       --        --        --       --    --       *bench*
B10     2026-12-24   release bars   +1.0     0.0       +2.1      --       0     7,152    *bench*
K01     2026-12-24   floorplan chk  --       --        --        --       --    --       *outline-frozen*
T01     2026-12-24   clock tree     --       --        --        --       --    --       *clock-tree*
T02     2026-12-24   clock tree     --       --        --        --       --    --       *clock-tree*
T03     2026-12-24   clock tree     -1.2     -1.2      +3.6      --       --    --       *clock-tree*
T04     2026-12-24   clock tree     -1.2     -1.2      +3.3      --       --    --       *clock-tree*
T05     2026-12-24   clock tree     -1.2     -1.2      +3.3      --       --    --       *clock-tree*
E01     2026-12-24   routed ECO     -1.5     --        +4.8      --       0     --       *eco-incremental*
E02     2026-12-24   routed ECO     --       --        --        --       --    --       *eco-incremental*
V01     2026-12-24   views          --       --        --        --       --    --       *views*
V02     2026-12-24   views          --       --        --        --       --    --       *views*
D01-62  2026-12-24   DRC windows    --       --        --        --       --    --       *drc-cover*
F08     2026-12-24   detail route   -26.1    --        +11.3     0        --    --       *eco-incremental*
F09     2026-12-24   global route   -47.6    -5,822    +5.1      0        --    --       *clock-tree*
Q01-03  2026-12-24   router probes  --       --        --        --       --    --       *eco-incremental*
F10     2026-12-24   GDS            +1.5     0.0       +6.1      0        0     7,095    *clock-tree*
E03     2026-12-24   routed ECO     +1.8     --        +11.6     --       0     --       *eco-incremental*
F11     2026-12-24   ECO (stopped)  +1.0     0.0       +4.0      0        0     --       *release*
SO9     2026-12-24   sign-off       +1.5     0.0       +2.4      --       0     7,095    *clock-tree*
W01     2026-12-24   own DRC (bad)  --       --        --        --       1     --       *drc-cover*
D63-74  2026-12-25   DRC windows    --       --        --        --       0     --       *drc-cover*
W02     2026-12-25   own DRC        --       --        --        --       0     --       *drc-cover*
F12     2026-12-25   GDS            +1.5     0.0       +6.1      0        0     7,095    *release*
SO10    2026-12-25   sign-off       +1.5     0.0       +2.4      --       0     7,095    *release*
SO11    2026-12-25   release bars   +1.5     0.0       +2.4      --       0     7,095    *release*
M01-02  2026-12-25   mode probes    --       --        --        --       --    --       *eco-incremental*
H01     2026-12-25   shift plan     --       --        +7.6      --       --    --       *eco-incremental*
E04     2026-12-25   ECO (stopped)  -22.0    --        +5.6      --       --    --       *eco-incremental*
G03     2026-12-25   GR repair      -11.9    -56.2     -30.7     --       --    --       *eco-incremental*
E05     2026-12-25   GDS            +1.6     0.0       +5.6      0        0     7,095    *eco-incremental*
F13     2026-12-25   GPL (stopped)  --       --        --        --       --    --       *release-1.1*
SO12    2026-12-25   sign-off       +1.6     0.0       +5.6      --       0     7,095    *release-1.1*
D75-86  2026-12-25   DRC windows    --       --        --        --       0     --       *drc-cover*
W03     2026-12-25   own DRC        --       --        --        --       0     --       *drc-cover*
E06     2026-12-25   detail route   +4.3     0.0       +5.8      0        0     --       *eco-incremental*
F14     2026-12-25   GDS            +1.6     0.0       +5.6      0        0     7,095    *release-1.1*
SO13    2026-12-25   sign-off       +1.6     0.0       +5.6      --       0     7,095    *release-1.1*
SO14    2026-12-25   release bars   +1.6     0.0       +5.6      --       0     7,095    *release-1.1*
E07     2026-12-25   GDS            +8.3     0.0       +5.8      0        0     7,102    *eco-incremental*
D87-99  2026-12-25   DRC windows    --       --        --        --       0     --       *drc-cover*
W04     2026-12-25   own DRC        --       --        --        --       0     --       *drc-cover*
F15     2026-12-25   GDS            +8.3     0.0       +5.8      0        0     7,102    *release-1.2*
SO15    2026-12-25   sign-off       +8.3     0.0       +4.3      --       0     7,102    *release-1.2*
SO16    2026-12-25   release bars   +8.3     0.0       +4.3      --       0     7,102    *release-1.2*
U01     2026-12-25   IR feed        --       --        --        --       --    --       *supply-feed*
U02     2026-12-25   IR feed        --       --        --        --       --    --       *supply-feed*
L01     2026-12-25   LEF check      --       --        --        --       --    --       *views*
L02     2026-12-25   LEF check      --       --        --        --       --    --       *views*
N01     2026-12-25   model check    --       --        --        --       --    --       *views*
N02     2026-12-25   models         --       --        --        --       --    --       *views*
I01     2026-12-25   top trial      --       --        --        --       --    --       *top-trial*
I02     2026-12-25   top trial      --       --        --        --       --    --       *top-trial*
L03     2026-12-25   LEF check      --       --        --        --       --    --       *views*
Y01     2026-12-25   DRC, LVS       --       --        --        --       0     --       *release-1.3*
I03     2026-12-25   top trial      --       --        --        --       --    --       *top-trial*
D100-12 2026-12-25   DRC windows    --       --        --        --       0     --       *drc-cover*
W05     2026-12-25   own DRC        --       --        --        --       0     --       *drc-cover*
F16     2026-12-25   GDS            +8.3     0.0       +5.8      0        0     7,102    *release-1.3*
SO17    2026-12-25   sign-off       +8.3     0.0       +4.3      --       0     7,102    *release-1.3*
SO18    2026-12-25   release bars   +8.3     0.0       +4.3      --       0     7,102    *release-1.3*
K02     2026-12-25   timing compare --       --        --        --       --    --       *flow-signoff-correlation*
K03     2026-12-25   timing compare --       --        --        --       --    --       *flow-signoff-correlation*
Z01     2026-12-25   Vt survey      --       --        --        --       --    --       *leakage-recovery*
Z02     2026-12-25   Vt recovery    --       --        --        --       --    --       *leakage-recovery*
Z03     2026-12-25   Vt recovery    +5.3     --        --        --       --    --       *leakage-recovery*
Z04     2026-12-25   Vt survey      --       --        --        --       --    --       *leakage-recovery*
Z05     2026-12-25   Vt recovery    --       --        --        --       --    --       *leakage-recovery*
Z06     2026-12-25   idle power     --       --        --        --       --    --       *leakage-recovery*
A01     2026-12-26   placement      --       --        --        --       --    --       *scan-first-stages*
T06     2026-12-26   bench          --       --        --        --       --    --       *capture-end*
T07     2026-12-26   bench          --       --        --        --       --    --       *capture-end*
B11     2026-12-26   bench          --       --        --        --       --    --       *bench*
M03     2026-12-26   RTL sim        --       --        --        --       --    --       *interface-figures*
M04     2026-12-26   RTL sim        --       --        --        --       --    --       *interface-figures*
F17     2026-12-26   GDS            -28.4    -82.3     +5.3      0        0     7,184    *useful-skew*
SO19    2026-12-26   sign-off       -28.4    -82.3     +5.3      --       0     7,184    *useful-skew*
E08     2026-12-26   skew ECO       --       --        --        --       --    --       *useful-skew*
E09     2026-12-26   skew ECO       +6.6     --        +5.3      --       --    --       *useful-skew*
F18     2026-12-26   GDS            +4.4     0.0       +5.3      0        0     7,191    *release-1.4*
SO20    2026-12-26   sign-off       +4.4     0.0       +5.3      --       0     7,191    *release-1.4*
SO21    2026-12-26   sign-off       +4.4     0.0       +5.3      --       0     7,191    *release-1.4*
SO22    2026-12-26   release bars   +4.4     0.0       +5.3      --       0     7,191    *release-1.4*
D113-25 2026-12-26   DRC windows    --       --        --        --       0     --       *drc-cover*
W06     2026-12-26   own DRC        --       --        --        --       0     --       *drc-cover*
W07     2026-12-26   own DRC (bad)  --       --        --        --       1     --       *drc-cover*
F19     2026-12-26   GDS            +4.4     0.0       +5.3      0        0     7,191    *release-1.4*
======= ============ ============== ======== ========= ========= ======== ===== ======== =====================

Run S01 is the first synthesis of the full RTL at ``LANES`` 8, and S02 the
one at 10. P01 and P02 are the placed designs of each, and G01 is a trial
global route of P03 (same RTL as P02, with a second repair round). B01 is
the testbench with mutants and coverage, whose figures are in its record.
P04 is the CI script's flow on a fresh clone at commit d8e4816, after the
clone split, and S03 the stage-balance report on its synthesized
netlist in the floorplan database. C01, G02 and R01 are the first clock
tree and route, from the placed database of P03. B02 is the testbench after
the second reading of the plan, with the no-signal result fix. F01 is the
first run of the whole flow to GDS at the frozen RTL (commit f584d9a), and
SO1 the whole sign-off run on its final database. Its DRC column counts the markers of the two rules
that stock blocks do not break. X01 is the set of power grid trials drawn over
the placement of F01 and solved with SO1's instance powers, and S04 the
synthesis that keeps the RTL's register names. F02 and F03 are each one
``make signoff`` from a fresh clone, and F04 to F06 continue F03's build
folder with the ECO stages that followed; SO2 to SO6 are the sign-off runs on
them. SO4 was stopped once its timing was read, and SO6 was cut off by a machine
shutdown before its verdict. F07 is one ``make signoff`` of commit 1d2f2df
from a fresh clone, and SO7, on it, is the first SIGNOFF PASS. SO8 is
``signoff run --release`` on the same checkout and build folder. The hold column of a sign-off
run from SO2 on is the worst of both modes at every corner, and that of a flow
run is the flow's own functional reading at the end of the run. B03 is the
idle-power script on F07 with a lane clock gate held open, B04 and B05 the
mutants at seeds 2 and 3, and B06 the design-review faults. B07 to B09 repeat
the bench checks with the new ``saturated`` case, and B10 is the release run
that plants the faults.
K01 is the floorplan check on F07's placed database, with the frozen core and
once with another. T01 to T05 build the clock tree again from F07's placed
database, each with one change, and read setup and hold after the tree
stage's repairs where they ran them. E01 and E02 are the incremental routed
ECO on F07's routed and ECO databases. V01 and V02 set F07's Liberty arcs
beside SO7's timing, before and after the models took the block's derates.
D01 to D62 are seeds 3 to 64 of the ``drc`` check on F07, stopped once their
windows were drawn. F08 is a ``make signoff`` with the balanced tree and the
incremental ECO; its ECO route was still running when this table was written.
F09 is a ``make signoff`` with the margins of F07, stopped
at detailed routing. Q01 to Q03 probe F08's routed database for the cause of
DRT-1231, and E03 is the incremental ECO with its fix on that database.
F10 is a ``make signoff`` of commit 46d687d, with the balanced tree as the
flow's stage, and SO9 its sign-off run, which failed ``rebuilt`` alone,
because the committed views were still F07's. F11 is a ``make signoff`` of
commit 7f47a6f (F07's stages) run beside F10 as a fallback; it was stopped
in ``eco_shift`` once F10's timing was known, and until then it repeated
F07's figures to the digit. W01 is the project's DRC stand-in on a GDS with
a planted error, D63 to D74 are the twelve seeds of the ``drc`` check on
F10's final database, and W02 the stand-in on the 35 windows that no draw
picked. F12 is the release build, a ``make signoff`` of commit 0768462 from
a fresh clone, which routed to F10's wires. SO10 is its sign-off run, the
first SIGNOFF PASS of the balanced tree, and SO11 the release run on the same
build.
M01 and M02 load both modes' SDCs into one OpenSTA session, on F12's ECO
database; M02 read figures that no single-mode session gives. H01 is the
shift-mode hold plan on F12's routed database, its hold column the planned
shift-mode hold. E04 is the incremental ECO without the plan on F12's routed
database, stopped before its route, and G03 a setup repair on F12's
global-route database, its hold column the hold that the repair left. E05 is
``make flow-gds`` of commit fed502a (incremental ECO with the shift plan) in
a copy of F12's build folder, and SO12 the sign-off run on it with its views.
F13 was a ``make signoff`` of fed502a, stopped because that commit still held
F12's views. D75 to D86 are the twelve DRC seeds on E05's final database, and
W03 the project's DRC stand-in on the 34 windows that no draw picked. E06 is
a trial of setup repair on global-route parasitics in the ``global_route``
stage, on F12's database, taken to detailed routing (-21.4 ps and TNS
-222.7 ps at global route). F14 is the release 1.1 build, a ``make signoff``
of commit 97af36f from a fresh clone, SO13 its sign-off run and SO14 the
release run on the same build; ``runs/signoff.csv`` holds SO13's figures.
E07 is ``make flow-gds`` of commit 7e050d1, which makes E06's repair the
flow's ``global_route`` stage, in a copy of F14's build folder from
``global_route`` on, followed by ``make handoff`` and ``make views``; its
views are those of commit 22745bc. D87 to D99 are
the ``drc`` check with the default seed and the twelve seeds on E07's final
database, and W04 the project's DRC stand-in on the 34 windows that no draw
picked. F15 is the release 1.2 build, a ``make signoff`` of commit 22745bc
from a fresh clone, SO15 its sign-off run and SO16 the release run on the
same build; ``runs/signoff.csv`` holds SO15's figures.
U01 and U02 are the ``power`` and ``ir`` checks on F15's final database with
the supply fed at the crossings of two Pad grids. L01 is the abstract check
on release 1.2's abstract, L02 the first abstract with pin openings and L03
the released one, each on F15's final database. N01 plants a bad early model
in the model checks and the views excerpt, and N02 writes the eight models
from F15's database and sets them beside SO15. I01 to I03 are the top-level
trial on release 1.2's abstract, on L02's and on L03's. Y01 is the ``drc``
and ``lvs`` checks on F15's database with the GDS streamed again with its
pins drawn on metal.
D100 to D112 are the ``drc`` check with the default
seed and the twelve seeds on the release 1.3 GDS, and W05 the project's DRC
stand-in on the 34 windows that no draw picked. F16 is the release 1.3
build, a ``make signoff`` of commit 1f0cce5 from a fresh clone, SO17 its
sign-off run and SO18 the release run on the same build;
``runs/signoff.csv`` holds SO17's figures, which equal SO15's.
K02 and K03 set the flow's timing session beside SO15's on F15's final
database, before and after the flow's fix. Z01 surveys leakage and slack by
unit and threshold on F15's final database, Z02 two trial sessions of the
recovery's swap step, Z03 the leakage recovery stage on a copy of F15's
``eco_shift`` database, Z04 the survey of Z03's database, Z05 the recovery's check on a database
that does not match its swap record, and Z06 the idle-power check on Z03's
result with F15's activity.
A01 is the floorplan check of commit eff9936 on release 1.3's flow taken
to its scan stitch. T06 and T07 are the bench run ``edges`` on release
1.3's register block and on the mended one, B11 the bench with the
round overhead measured back to back, and M03 and M04 RTL simulations that
time a sweep and the APB accesses at the ports. F17 is ``make signoff`` of
commit ba10c97 and SO19 its sign-off run; E08 and E09 are trials of the
useful-skew ECO on a copy of F17's build. F18 continues F17's build from the
``eco_skew`` stage with the release flow, SO20 is its sign-off run, SO21
its sign-off run with the views committed and SO22 the release run on the
same build and commit.
D113 to D125 are the ``drc`` check with the default seed, as SO21 drew it,
and with the twelve seeds on F18's GDS, W06 the project's DRC stand-in on
the 34 windows that no draw picked, and W07 the same check with a planted
M2 error, which it fails.
F19 is ``make flow-gds`` of the release commit from a fresh clone, which
repeats F18's final database byte for byte.
