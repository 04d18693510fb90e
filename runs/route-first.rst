First clock tree and route
==========================

Runs C01, G02 and R01 took the placed database of run P03 (RTL of commit
5be5358, before the clone split) through the new back-end stages. Both
clock trees were built with the SRAM clock pins hung on the register tree
after synthesis of the tree, the SDC was read again with the tree built, and
setup and hold were repaired at SS and FF.

======= ================ ============ ============ ========= ===========
run     stage            setup WNS    hold WNS     overflow  violations
======= ================ ============ ============ ========= ===========
C01     clock tree       +1.44 ps     +2.91 ps     --        --
G02     global route     -32.6 ps     +5.02 ps     0         --
R01     detailed route   -9.6 ps      -18.5 ps     --        0
======= ================ ============ ============ ========= ===========

Detailed routing on M2 to M7 took 17 minutes on 8 threads and ended after
three optimization iterations (682, 230, 1 and then 0 violations), with no
antenna violation. The signal wire is 237,279 um, most of it on M2 and M3.
The setup and hold figures of R01 are the ECO stage's first reading with
extracted parasitics, at one corner each.

What failed or was not checked:

- The ECO stage stopped at ``STA-2200`` (a property of a tap cell that
  OpenSTA does not know), so the last setup and hold misses were not mended.
- The clock tree stage reported 4,822 slew violations on the ``SE`` pins
  of the scan flops: ``scan_en`` reaches every scan flop without a buffer
  tree. It must be buffered before routing.
- Fill, the final database, SPEF, GDS and the whole ``signoff run`` were
  not reached, and the clone split of commit 35b0c70 is not in this
  database yet.

Fill, final views and a partial sign-off run
--------------------------------------------

The ECO's reroute then climbed to 750,765 violations in its first iteration
and crashed on a net it had not touched (``snap_q[14]``), probably because
it extracted parasitics in the same session before rerouting. Its repair
estimate had reached +2.0 ps setup and +5.0 ps hold. The final database and
the GDS were therefore built from the detailed route without the ECO: 233,744
fillers of all three Vts (the first fill failed with DPL-0050 for want of RVT
fillers), setup -9.63 ps and hold -18.46 ps.

A whole ``signoff run`` on that database was still running when the session
ended. Reported so far:

============ ================================================================
verdict      checks
============ ================================================================
pass         lock, size (44,870 cells), design, placement, parasitics,
             corners, grid, lvs, equiv, constrained, clocks, exceptions, sdc
fail         structure (6 unread inputs, ``apb_penable`` among them);
             electrical (18 flop inputs on one shared tie cell, 0.655 ns
             slew against 0.32); slack (setup func SS -9.6 ps, hold func FF
             -18.5 ps on ``read_addr`` to ``u_bank_b0``, hold shift -31.8 to
             -45.0 ps on ``scan_in`` paths, which no stage repairs yet);
             crossings (2,015 crossings without a ``[[crossing]]`` entry)
not reached  drc, routing, power, ir, bench and gate simulation
============ ================================================================
