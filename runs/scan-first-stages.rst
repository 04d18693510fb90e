Synchronizer first stages and the scan chains (runs A01 and F17)
================================================================

The plan's section on scan requires a synchronizer's first stage to drive
only its second stage. Up to release 1.3 the flow swapped the first stages of
the five ``cde_sync`` synchronizers for scan flops like every other flop, and
the stitch, which orders flops by location, connected each one's output to
the scan input of the next flop in its chain. Only the last place of a chain
was kept free of first stages, and the floorplan check looked only there, so
it passed. Each of the five first stages therefore drove a second load: a
lane accumulator's scan input in one case, and in ``u_ack_sync`` the scan
input of its own second stage.

Fix
---

``flow/scan_replace.tcl`` now keeps the five first stages plain
``DFFHQNx1`` flops, so they join no chain, as the four reset-synchronizer
flops never did. ``flow/scan_stitch.tcl`` stops with an error if a first
stage is among the scan flops. The floorplan check fails a first stage at
any place of a chain and a first stage that is a scan flop, and follows each
of the seven first stages (five ``cde_sync``, two reset synchronizers)
through combinational cells to every flop, macro or port that it reaches. It
passes only when that is exactly one flop's ``D`` pin. Synthesis names a
second stage after the wire that it drives (``request_seen``, ``ack_seen``,
``apb_up``, ``core_up``, ``irq``), so the check does not look for it by name.

Runs
----

A01 is release 1.3's flow (commit 80e9eda) taken through the ``scan_stitch``
stage on 4 threads, with the new floorplan check. It fails on the old stitch
(``runs/excerpts/a01_floorplan_check.txt``)::

    FAIL chain 13 holds the synchronizer first stage u_apb_bridge.u_apb_reset_sync.stage1$_SDFF_PN0_ at place 286
    FAIL chain 15 holds the synchronizer first stage u_apb_bridge.u_ack_sync.stage1$_DFF_P_ at place 33
    FAIL u_apb_bridge.u_request_sync.stage1$_DFF_P_ drives 2 loads, not one flop's D: {g_lane\[5\].u_lane.acc_real\[17\]$_DFF_P_/SI} {u_apb_bridge.request_seen$_DFF_P_/D}
    FAIL u_apb_bridge.u_ack_sync.stage1$_DFF_P_ drives 2 loads, not one flop's D: {u_apb_bridge.ack_seen$_DFF_P_/SI} {u_apb_bridge.ack_seen$_DFF_P_/D}

Its first version looked for the second stage by the name ``stage2`` and
reported the renamed second stages as extra loads; the check was corrected
before F17 ran it.

F17, the relayout's ``make signoff``, passes the check after detailed
placement (``runs/excerpts/f17_floorplan_check.txt``)::

    pass u_apb_bridge.u_request_sync.stage1$_DFF_P_ drives only u_apb_bridge.request_seen$_DFF_P_
    PASS scan_chains 4794 scan flops in 16 chains

============================ ============== ===============
figure                       release 1.3    F17
============================ ============== ===============
scan flops in the chains     4,799          4,794
plain flops                  4              9
``clk`` chains               336 or 337     336 or 337
``pclk`` chains              43 and 43      41 and 42
first stages with a 2nd load 5              0
============================ ============== ===============
