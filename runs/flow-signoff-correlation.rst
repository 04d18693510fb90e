Flow and sign-off timing (runs K02 and K03)
===========================================

The flow's routed stages (``eco_incremental`` or ``eco``, ``eco_vt``,
``eco_shift_plan``, ``eco_shift`` and ``final``) time the block in one
OpenROAD session that holds both corners, with the SS libraries read first.
Sign-off times each mode and corner in a session of its own, with that
corner's libraries alone, and reads the SPEF before the SDC. On release 1.2
the two readings of the worst hold did not agree: ``eco_shift`` of flow run
F15 read +5.8 ps at FF in shift mode, and sign-off run SO15 read +4.3 ps at
``g_lane[8].u_lane.coef_imag[0]$_DFF_P_/SI`` from ``scan_in[4]``.

Running the comparison
----------------------

You compare the two readings of a final database with::

    python3 scripts/timing_correlation.py --database build/flow/final.odb \
        --signoff build/signoff/cde/timing

The script opens a flow session for each mode (``scripts/timing_correlation.tcl``,
set up as the ECO stages set up theirs), writes every endpoint's worst slack
at SS and FF, and pairs each endpoint with the ``slack`` lines of sign-off's
``sta.tsv`` for the same mode and corner. It checks setup and hold at both
corners and fails if any endpoint differs by more than 0.5 ps, or is timed in
one reading and not in the other. For each mode, corner and check it lists
20 endpoints (the 12 worst register endpoints, the 4 worst from input ports
and the 4 worst at output ports) and the 3 largest differences. The two
sessions run side by side on 2 threads each. K02 took 120 s and K03 162 s,
which includes writing the library copies described below.

Both runs read release 1.2's final database (``final.odb``,
``final_SS.spef`` and ``final_FF.spef`` of F15) against SO15's timing folder.
K02 is the flow's session as it stood at commit 66a917c, and K03 is the
session with the fix.

================ ========== ======== ========== ========
check            K02 worst  K02 over K03 worst  K03 over
                 diff (ps)  0.5 ps   diff (ps)  0.5 ps
================ ========== ======== ========== ========
func SS setup    +0.726     84       -0.275     0
func SS hold     +0.285     0        +0.195     0
func FF setup    +10.017    555      +0.111     0
func FF hold     +5.802     453      +0.220     0
shift SS setup   +0.726     111      -0.275     0
shift SS hold    +0.285     0        +0.195     0
shift FF setup   +10.017    579      +0.112     0
shift FF hold    +5.802     481      -0.220     0
================ ========== ======== ========== ========

A difference is the flow's slack less sign-off's. Each check covers 10,053
to 10,092 endpoints, and every endpoint paired up in both runs. In shift mode
at FF the flow now reads +4.529 ps at ``scan_in[4]`` (K02: +6.617 ps) against
sign-off's +4.310 ps. The worst hold of K02's flow session, +5.799 ps, was
another endpoint (``u_delay_tap.digits_real[2][3]$_DFF_P_/SI``), which both
readings agree on.

Port budgets
------------

The SDC counts every port budget from the register nearest the mean clock
arrival, which ``at_mean_arrival`` chooses while the SDC is read. Sign-off
reads the SPEF first, so it measures the tree on extracted wires, in one corner
at a time. The flow's stages read the SDC first and the SPEF after it, so the
choice was made on unloaded wires::

    port budgets of clk: flow from cap_wr_addr[5]$_DFFE_PP_/CLK, sign-off from g_lane[3].u_lane.imag_sum_row[4]$_DFF_P_/CLK

Every path from or to a port moved by the difference of the two registers'
clock arrival. In K02 that was 0.73 ps at SS and 2.0 ps (setup) to 2.3 ps
(hold) at FF for ``clk``, and about 0.3 ps for ``pclk``.

The fast corner's extra arcs
----------------------------

The kit's RVT FF SIMPLE library (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``,
whose library is named ``..._250407``) has one more arc from each input of
every XOR2, XNOR2 and HAxp5 cell than its SS twin: an unconditional non-unate
arc beside the conditional ones (14 arcs). OpenSTA builds the timing graph
from the cells of the first library and maps each arc to its twin at the
other corner, so an arc that only the FF library has is never timed in the
flow's session. Every stage log says so::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

Sign-off's FF session holds the FF libraries alone and times those arcs. The
same hold path at FF in shift mode, in the flow's session and in a session set
up as sign-off's (K02)::

    flow      0.672    6.385   22.989  258.015 v _56416_/Y (XNOR2x2_ASAP7_75t_R)
    sign-off  0.672    6.383   17.186  252.213 v _56416_/Y (XNOR2x2_ASAP7_75t_R)

This accounts for every difference away from the ports in K02: at FF, 515 to
978 register endpoints read differently, all in the flow's favour, by up to
10.0 ps of setup and 5.8 ps of hold.

The fix
-------

Both changes are in the flow's session. The design, the SDC and the views are
untouched.

* ``load_stage`` (``flow/settings.tcl``) takes the stage's SPEF and reads it
  at every corner before the SDC. ``eco_incremental``, ``eco`` and ``eco_vt``
  pass their SPEF to it, and ``eco_shift_plan`` and ``eco_shift`` read theirs
  ahead of ``read_constraints``. ``final`` passes the ECO's SPEF, which holds
  the same parasitics as its own extraction because fill changes no signal
  wire.
* ``read_views`` with both corners reads the RVT SS SIMPLE library as two
  run-time copies in the flow's ``lib`` folder, which carry the 14 FF-only
  arcs: the late copy (``-max``) with zero delay and slew, the early copy
  (``-min``) with 1 ns. The graph now holds the arcs, the fast corner times
  them by the kit's own tables, and the slow corner never picks them.

What is left in K03 comes from two places. A session with both corners
chooses one reference register for both (``u_delay_tap.delay_word[8][62]``
for ``clk``), while sign-off chooses one per corner. Its mean arrival is
within 0.07 ps of each corner's mean, but the early and late arrivals that
port paths count from differ more, so port paths still differ by up to 0.2 ps
at SS and 0.22 ps at FF. The zero-delay arcs drive their wire as a step, which
lengthens the late wire delay at SS behind some of these cells: 209 endpoints
in func and 211 in shift read up to 0.275 ps less setup than sign-off, none
more. Every internal endpoint agrees
to 0.001 ps at FF and in SS hold.

Other candidates were ruled out on the way. The flow's ``final_SS.spef`` and
``final_FF.spef`` are the same file as sign-off's ``parasitics/SS.spef`` but
for the date line. The flop libraries' run-time copies are the same in both.
Derates, uncertainty, clock propagation, the SRAM derates and reconvergence
pessimism removal are the same in both sessions, since every internal
endpoint at SS agreed to 0.001 ps in K02.

Effect on the flow
------------------

The three short ECO stages were run again from F15's own inputs, once at commit
66a917c (K02) and once with the fix (K03), on 2 threads each
(``runs/excerpts/k03_stages.txt``):

==================== ========================= ====================================
stage                K02                       K03
==================== ========================= ====================================
``eco_shift_plan``   FF shift hold +5.8 ps,    +4.5 ps at ``scan_in[4]``, one hold
                     no buffer planned         buffer planned on ``scan_in[4]``
``eco_vt``           setup +8.3 ps, 0 swaps    the same, the leaves' setup room
                                               moves by less than 1 fs
``eco_shift``        FF shift hold +5.8 ps,    +4.5 ps, no swap (it acts below
                     no swap                   2.5 ps)
==================== ========================= ====================================

``final``, run again from F15's fill database with the fix, writes the same
database, DEF, netlist and SPEF as F15, byte for byte. Its SDC now names
``u_delay_tap.delay_word[8][62]`` and ``bus_addr[8]`` as the reference
registers, and its closing report reads the budgeted paths as sign-off does
(``apb_pwdata[10]`` to ``bus_wdata[10]``, hold at FF: +8.7 ps, F15 +8.4 ps,
SO15 +8.7 ps).

So the fix changes one decision on release 1.2's data: the plan's hold buffer
on ``scan_in[4]``, which the routed ECO (``eco_incremental``) then inserts and
routes. The routed ECO itself was not run again. Its functional repair reads
port paths 0.7 ps differently at SS and 2 ps at FF, and paths through RVT XOR,
XNOR and half-adder cells up to 10 ps less setup and 5.8 ps less hold at FF,
so its choices can change as well. ``eco_shift`` now reads +4.5 ps where
sign-off read +4.3 ps.

Writing the two library copies adds about 35 s to the first session of both
corners in a build folder. ``flow/settings.tcl`` is in every stage's content
stamp, so the next flow run rebuilds every stage. The single-corner sessions
(hand-off views, stage and clock reports) already read the SPEF before the SDC
and read one corner's libraries, so they do not change.

Not checked
-----------

* No whole flow run was made with the fix. ``eco_incremental`` and ``eco``
  were not run with it.
* The routed ECO extracts again inside its session and times the rerouted
  nets without choosing the reference register again.
* The TT corner, recovery and removal beyond the 4 recovery endpoints that
  both readings time, pulse width, slew and capacitance limits were not
  compared.
* Only release 1.2's database was compared.
