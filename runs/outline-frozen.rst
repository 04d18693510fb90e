Frozen outline in the flow (run K01)
====================================

The locked limits now hold the outline as a goal: ``die_area_um2`` must lie
between 17,906 and 17,907 um2. Until now ``flow/settings.tcl`` set
``core_size {}``, so the floorplan derived the core from each synthesis again
and only happened to reach the same size. The flow now sets the frozen core,
161.190 x 107.460 um, and the floorplan stage prints ``Outline frozen at
161.190 x 107.460 um``. The derivation from synthesis stays in the plan.

The floorplan check (``flow/check_floorplan.tcl``) compares the core and the
die of the database with the frozen size and fails on any other outline. Run
K01 is that check on the detailed-placement database of F07, once with the
settings as committed and once with a copy whose frozen width was 160.164 um::

    pass outline equals the frozen core 161.190 x 107.460 um
    pass die 163.350 x 109.620 um, 17906.4 um2

    FAIL core 161.190 x 107.460 um, not the frozen 160.164 x 107.460 um
    FLOORPLAN CHECK FAILED: 1

The floorplan of the next flow run from a clean build folder (F08) reads the
same outline, at 53.9% of its synthesized cells and macros, and its floorplan
check passes.
