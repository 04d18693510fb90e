Cell count and the choice of LANES
==================================

Runs S01 and S02 synthesized the full RTL with the flow's own script
(``flow/synth.tcl``: Kogge-Stone adders, Booth multipliers, flops in LVT,
logic mapped over LVT, RVT and SLVT). The specification plans about 52,000
cells and accepts 6 to 10 lanes.

======= ============== =================== ==================
LANES   cells          cell area (um2)     run
======= ============== =================== ==================
8       41,866         5,242               S01
9       45,037         5,642               S02 (same script)
10      48,569         6,072               S02
======= ============== =================== ==================

A lane costs about 3,350 cells, so 10 lanes come nearest the planned
52,000. ``LANES`` is set to 10. At that count the synthesized design is
3,431 cells (6.6%) under the plan, and the placed design of run P02, with
its repair buffers, has 48,667 cells, 3,333 (6.4%) under. The plan's
6,500 um2 estimate of cell area is met within 7%. Nothing was added or cut
to move the count.

The model and the testbench cases were regenerated for 10 lanes, and every
bench run passed (run B01). The round overhead at 10 lanes is 291 cycles,
under the specification's 320.
