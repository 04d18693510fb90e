Clock tree balance (runs T01 to T05 and F08 to F10)
===================================================

In F07 the clk registers' insertion at SS spanned 271.1 to 379.5 ps, 108.4 ps
of skew over 4,715 pins, and the hold repair after the tree added 2,125
buffers. Runs T01 to T05 build the tree again from F07's detailed-placement
database, on 4 threads, each with one change. Every figure here is the clock
stage's own reading on placement parasitics at SS, with the 5% derate
(``balance_report`` in ``flow/clock_balance.tcl``), so the skews read a few ps
above those of the final report on extracted parasitics. T01 repeats F07's
tree, and reads 112.5 ps where F07's final report read 108.4 ps.

Diagnosis
---------

``flow/cts.tcl`` gave the tree builder the two port nets and the output net
of every root gate as a list. The builder then built each as a tree of its
own and balanced none against the others. T01's subtree means ranged from
323.1 ps (divider) to 409.0 ps (delay-tap unit)::

    ungated registers                               290    358.0    368.6    434.2
    u_divider.u_clock_gate.u_icg                     95    321.7    323.1    324.4
    u_delay_tap.u_clock_gate.u_icg                 1134    396.8    409.0    423.4
    Clock tree as built: clk registers 4715, insertion 321.7 to 434.2 ps, skew 112.5 ps

The latest register, at 434.2 ps, was ``u_bank_read.select_sample[1]``. The
builder had left it on a branch net, and the flow gave it a buffer of its own,
one level deeper than the leaves.

The hold buffers were not mostly a matter of subtree skew, however. Counted
by the pin that each chain of hold buffers ends on, F07's 2,125 went mostly
to the scan inputs and to the SRAM macros' write data. The longest chains
(6 to 13 buffers a bit) started at the write-data registers of the banks and
tables, such as ``a0_wdata[52]`` and ``dtab_wdata[25]``. The macros' clock
pins hung on ``clknet_2_0_0_clk_regs``, a branch of the register tree that
the flow had also given five macro buffers and their long wires, and the
macros saw the clock 50 to 100 ps after those registers, on top of their own
55 ps of hold.

Runs
----

=== ============================================== ========= ======= ===========
run change                                         skew (ps) hold    note
                                                             buffers
=== ============================================== ========= ======= ===========
T01 F07's tree (net list)                          112.5     2,125   as F07
T02 tree builder traces through the gates          84.6      --      means within 22 ps
T03 T02 and trim buffers ahead of early gates      75.1      1,951   BUFx4 adds 22 to 28 ps,
                                                                     too coarse
T04 T02 and own buffers fed one level higher       83.6      1,970   every lift
                                                                     loaded the root;
                                                                     all undone
T05 T02, branch register to its nearest leaf,      40.3      1,552   macros +28.6 ps
    SRAM trunk from the port
F08 T05 with the trunk delay taken back by one     40.3      1,324   macros +3.1 ps
    buffer (F08)
=== ============================================== ========= ======= ===========

T02 drops the net list, so that the tree builder traces through the root gates
and balances their subtrees against the ungated registers with its own delay
buffers (ten in T02). The subtree means then lay within 22 ps of each other,
and the branch register became the only outlier.

T03 added whole buffers ahead of the early gates to bring their means to the
latest. One BUFx4 added 22 to 28 ps at the light load of a gate's clock pin,
so most groups overshot, the means spread by 27 ps instead of 22, and the
trim was dropped.

T04 moved the late macro and branch buffers up to the register tree's root
net. Each move took its own pin from 23 to 85 ps after the ungated mean to
5 to 43 ps before it, but its long wire loaded the root net, delayed all 290
ungated registers by 10 to 17 ps and widened the skew, so every move was
undone. T04's tree is therefore T02's, and its hold repair gives T02's count.

T05 moves the branch register to its nearest ungated leaf net, 62.2 um away,
and clocks the six macros from a trunk of their own. The trunk starts at the
``clk`` port, and delay buffers at the port are added until the macros' mean
arrival lies within half a buffer of the ungated registers' mean. With the
register tree freed of the macros' wires, its late branch disappeared and the
skew fell to 40.3 ps. The five delay buffers of T05 left the macros 28.6 ps
late, because the first trunk wire had loaded the port net and the ungated
registers moved 21 ps earlier once the buffers sat at the port. The stage
therefore also takes buffers back, and F08 ends with four, the macros 3.1 ps
after the ungated registers.

F08 and F09
-----------

F08 is a ``make signoff`` of commit a710719, in which these stages were the
flow's own (now ``CTS_STAGE=cts_balanced`` and ``ECO_STAGE=eco_incremental``).
Its clock stage reads the tree
of T05, with four trunk delay buffers::

    Clock tree with the SRAM trunk: clk registers 4715, insertion 341.9 to 382.2 ps, skew 40.3 ps
    Hold buffers after the clock tree: 1324

The hold buffers after the tree fell from 2,125 to 1,324. F08 also took the
shift-mode hold margin from 10 to 15 ps and the setup margin after the tree
from 2 to 15 ps, and both cost more than they gave. The shift-mode repair
added 1,530 buffers where F07's added 524, and at global route setup read
-61.7 ps against F07's -47.4 ps. On F08's global-route database the worst path
at that stage runs from ``g_lane[2].u_lane.x_real[3]`` through two hold
buffers on the register's shared output into the multiply-accumulate. The
setup margin left the tree stage's worst path at -1.2 ps, as F07's had been,
and made 1,397 Vt swaps instead of 491.

F09 is the same flow with the margins of F07 (2 and 10 ps), run as a
``make signoff`` of its own from a fresh clone. It reached detailed routing
with the same tree and these figures, and was stopped there so that F08 could
finish in the session:

=========================== ========= ========= =========
reading                     F07       F08       F09
=========================== ========= ========= =========
clk skew at the tree (T01)  112.5     40.3      40.3
hold buffers, tree          2,125     1,324     1,335
hold buffers, shift mode    524       1,530     534
setup at global route (ps)  -47.4     -61.7     -47.6
setup TNS at global route   -5,752    -3,234    -5,822
=========================== ========= ========= =========

F08 did not reach a final database (record *eco-incremental*), so its tree
has no final figures.

F10: the balanced tree as the flow's stage
------------------------------------------

F10 is a ``make signoff`` of commit 46d687d from a fresh clone on 8
threads, with the balanced tree as the flow's ``cts`` stage, the margins of
F07 (2 and 10 ps) and F07's full-reroute ECO. Up to global route it repeats
F09 to the digit (skew 40.3 ps, 1,335 and 534 hold buffers, -47.58 ps and
-5,821.65 ps at global route), as the flow runs the same way at a fixed
thread count. Its sign-off run SO9 passed every check but ``rebuilt``, which
failed only because ``views/`` still held F07's views; F10's views were
committed next (commit 0768462) for the release build F12, which repeats F10.

The before-and-after table reads F07 and SO7 against F10 and SO9. The
insertion and skew rows come from the flow's clock report on the final
database (``make reports``, ``runs/excerpts``), the slacks from sign-off.

================================== =================== ===================
reading                            F07 / SO7           F10 / SO9
================================== =================== ===================
clk insertion at SS (ps)           271.1 to 379.5      298.2 to 340.3
clk skew at SS, 4,715 pins (ps)    108.4               42.1
clk skew at FF (ps)                80.5                30.4
port registers' skew at SS (ps)    20.0                12.8
SRAM clock pins at SS (ps)         50 to 100 late      13 to 36 early,
                                                       score table +5.1
hold buffers, tree stage           2,125               1,335
hold buffers, shift mode           524                 534
hold buffers, global route and ECO 11                  1
placed cells                       53,445              52,653
standard-cell area (um2)           7,152               7,095
setup after detailed route (ps)    -13.4               -22.0
setup after the ECO reroute (ps)   -2.2                -2.5
Vt swaps in ``eco_vt``             7                   2
setup, func at SS, sign-off (ps)   +1.0                +1.5
hold, func at FF, sign-off (ps)    +4.0                +6.1
hold, shift, sign-off (ps)         +2.1 (FF)           +2.4 (SS), +3.4 (FF)
bank read setup at SS (ps)         42.9 to 177.3       158.8 to 273.7
bank read setup at FF (ps)         278.0 to 350.1      363.7 to 425.2
================================== =================== ===================

The skew over the clk registers fell to 42.1 ps from 108.4, well below half,
and the hold buffers by 790 to 1,870. All four banks meet setup with more
slack than before, because the macros now see the clock 13 to 21 ps before
the registers that launch their addresses instead of 50 to 100 ps after
them, and their read data leaves earlier. The score table's clock pin is the
one macro after its launching registers (+5.1 ps). The root gates' subtrees
lie within 26 ps of each other at their means (``u_delay_tap``, 1,134 flops,
is the widest at 26.0 ps).

Setup after detailed routing read 8.6 ps worse than F07's. After the ECO's
full reroute the two differ by 0.3 ps, and the final figure at sign-off is
0.5 ps better. The shift-mode hold repair gave 534 buffers against 524, so
the known risk of the requirements (gating near the root costs the SRAM
paths) did not come back: the macros' paths gained.
