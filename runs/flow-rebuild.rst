Rebuilt flow from a clean checkout (runs F02 to F07)
===================================================

Sign-off run SO1 on F01 failed five checks (slack, clocks, drc, ir, rtl). The
fixes went into the flow together, and each of F02 and F03 is one
``make signoff`` from a fresh clone with an empty build folder at eight
threads, own scripts and hand-off views included. F04 to F06 continue F03's
build folder with the ECO stages that followed, so only the stages after
``eco`` ran again (the stages are stamped by content), and the sign-off runs
SO4 to SO6 and the own scripts ran on them. A clean ``make signoff`` of commit 32085c0, started as a
baseline, was stopped in detailed routing once the fixes were in.

============ ========== =====================================================
run          commit     what changed
============ ========== =====================================================
F02, SO2     890975c    grid with straps on M5 to M9 (record *grid*), array
                        registers mapped to flops before ``synth`` (record
                        *rtl-names*), registers on branch clock nets moved
                        to the nearest leaf, lane clones pulled inside their
                        lanes, ECO setup margin 12 ps
F03, SO3     c5af100    registers on branch clock nets get a buffer of their
                        own instead of a leaf move
F04, SO4     1270c26    Vt-swap ECO on the rerouted database (``eco_vt``)
F05, SO5     29cba5e    shift-mode hold ECO by Vt (``eco_shift``)
F06, SO6     ea60096    ``eco_shift`` also speeds up the leaf clock of a
                        failing scan register, and the pending rows that
                        SO3 to SO5 pass are gone
F07, SO7     1d2f2df    no design or flow change: one ``make signoff`` from
                        a fresh clone, which now records the sign-off run's
                        figures
============ ========== =====================================================

Power grid, register names and clock slew
-----------------------------------------

SO2 and SO3 pass drc, ir, rtl and clocks, the four checks that failed on
SO1 for these causes, and each lists its SO1 row as "nothing fails under the
pending row".

::

    drc      deck: ran 258 rules; note: 22508 markers lie in 15 rules that stock blocks break too, and are not judged
    ir       drop/VDD: 1.1144 % (at most 2), 7.02 mV at u_score_table.u_macro (153.89, 97.728)
    ir       drop/VSS: 1.053 % (at most 2), 6.63 mV at u_score_table.u_macro (153.89, 97.344)
    rtl      registers: 4576 of 5053 registers' next states proved equal to the RTL
    rtl      random: 0 differences from the RTL in 64 random runs of 20000 cycles
    clocks   slew/func/TT: 34.725 ps (at most 60), cap_wr_addr[6]$_DFFE_PP_/CLK; 0 of 4803 pins over

These lines are from SO3. The drc check ran on 38 of the die's 187 windows,
as it does on a die of this size.

In F02 the leaf move put ``u_bank_read.select_sample[1]`` on a leaf net
66.2 um away, because the nearest leaf of the ungated subtree lay that far.
The clock check still passed, but the long wire was only moved, so F03
buffers such a register in place instead (two registers in F03).

Setup
-----

=================================== ========== ========== ========== ==========
setup at SS, func (ps)              F01        F02        F03        F04
=================================== ========== ========== ========== ==========
after the clock tree (estimate)     -5.1       -1.5       -1.5       --
detailed route, extracted           -22.4      -10.0      -13.4      --
after the ECO's repair, extracted   +2.2       +12.0      +12.0      --
after the whole-block reroute       -3.9       -3.2       -2.2       -2.2
after ``eco_vt``                    --         --         --         +1.0
sign-off run                        -3.9       -3.2       -2.2       +1.0
=================================== ========== ========== ========== ==========

The ECO's reroute moved setup by 6 ps in F01 and by 14 to 15 ps in F02 and
F03, so a wider margin alone did not hold. ``eco_vt`` takes the rerouted
database, reads its own extraction and swaps LVT and RVT cells on the worst
paths to their SLVT twins, which have the same outline and pins, so no wire
changes. In F04 seven swaps in two rounds moved setup from -2.2 to +1.0 ps
with hold unchanged (+4.0 ps). The first version also swapped a cell with
little hold slack and took hold from +4.7 to -0.9 ps on F02's database, so a
cell under 15 ps of hold slack, and every register, keeps its Vt.

Shift-mode hold
---------------

SO3 found a hold miss that SO2 did not have.

::

    hold/shift/FF -0.003666 ns (at least 0), scan_in[9] to g_lane[9].u_lane.real_carry_row[12]$_DFF_P_/SI

The shift SDC sets the scan inputs' budget at the mean clock arrival, and the
first flop of chain 9 is clocked 22 ps after that register. The shift hold
stage had repaired the path before routing, but the ECO repairs hold in the
functional mode only, and its reroute took the margin. ``eco_shift`` reads the
shift SDC on the rerouted database and swaps cells that drive nothing but
scan inputs to a slower Vt. Here that is the input buffer (BUFx2, LVT to
RVT), which gained 3.6 ps and left -0.1 ps at FF in SO5.

::

    hold/shift/FF  -0.0001 ns   scan_in[9] to g_lane[9].u_lane.real_carry_row[12]$_DFF_P_/SI   (SO5)

With no scan-only cell left on that path, ``eco_shift`` now also swaps the
capture register's leaf buffer to SLVT, so that its nine registers are clocked
a little earlier, when each of them has 10 ps of functional setup slack
(``eco_vt`` notes that slack for every leaf). Timing of F05's database one
corner at a time, with that swap made in memory (a trial, before F06):

============================== ========== ==========
worst slack (ps)               before     after
============================== ========== ==========
shift hold FF                  -0.1       +2.1
shift hold TT                  +4.5       +8.2
shift hold SS                  +8.8       +14.4
func setup SS, leaf registers  16.5       11.7
func setup SS, design          +1.0       +1.0
func hold FF, design           +4.0       +4.0
============================== ========== ==========

The flow's own reading of shift hold, with both corners loaded in one
session, is about 7 ps worse than sign-off's (-10.7 against -3.6 ps before the
swaps), so the stage stops when no cell is left to change, not at its margin.

F06 and SO6
-----------

F06 ran ``eco_shift`` with the leaf swap on F03's build folder. SO6 had passed
its first checks (slack 42 of 42, equiv, lvs, crossings) when the machine was
shut down, and its verdict and the rest of its reports were lost with the
build folder.

F07 and SO7: the clean rebuild
------------------------------

F07 is one ``make signoff`` of commit 1d2f2df from a fresh clone with an empty
build folder, at eight threads: synthesis to GDS, the whole sign-off run SO7
with ``--record``, ``make reports``, ``make checks`` and ``make handoff``. It
took 3 hours 3 minutes (09:15 to 12:18 by the files' times), of which the
flow to the GDS took 2 hours 9 minutes (detailed routing done at 10:27, the
ECO's reroute at 11:17) and SO7 about 21 minutes. The flow, stamped by content, made the same
choices as F03 to F06: ``eco_vt`` made its seven swaps and ``eco_shift`` its
two (the input buffer of ``scan_in[9]`` to RVT and the leaf buffer
``clkbuf_leaf_5_g_lane[9].u_lane.gclk`` to SLVT).

::

    Shift hold -10.7 ps, setup 101.0 ps                (flow, eco_shift, both corners in one session)
    Swapped shift hold -4.8 ps, setup 101.0 ps
    worst slack max 0.97                               (flow, final)
    worst slack min 4.00
    SIGNOFF PASS cde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ========== ======================================
item (SO7)                 figure     where
========================== ========== ======================================
setup func SS              +1.0 ps    lane 9 ``x_imag[2]`` to ``acc_real[22]``
hold func FF               +4.0 ps    ``cap_wr_addr[6]`` to ``u_bank_b0`` address
setup shift SS             +101.0 ps  ``bus_addr[4]`` to ``read_bank`` (max delay)
hold shift FF              +2.1 ps    ``scan_in[9]`` to lane 9 ``real_carry_row[12]``
hold shift TT              +8.2 ps    same path
clock slew TT              34.7 ps    ``cap_wr_addr[6]`` (at most 60)
IR drop                    1.11% VDD, 1.05% VSS, at ``u_score_table``
drc, lvs, routing          clean      22,508 stock-rule markers, 38 of 187 windows
rtl                        4,576 of 5,053 registers proved, 0 differences in 64 random runs
coverage                   99.2% lines, 97.9% branches
mutants                    29 of 30, control 16 of 20
========================== ========== ======================================

The sign-off figures of shift hold match the single-corner trial on F05's
database (+2.1, +8.2 and +14.4 ps at FF, TT and SS). The worst paths are in
``runs/excerpts/so7_*``, written by ``make excerpts RUN=so7`` from SO7's
timing reports, and the verdict lines in ``runs/excerpts/so7_verdict.txt``.
The own scripts all pass (``runs/excerpts/f07_*``): stage use 93.6 to 96.3%
of the period, latencies 3 and 2 edges in every lane, 22 sinks at most, 80
clones inside their lanes, SLVT 17.9% of 53,445 cells, starting utilization
53.5%, 16 chains of 4,799 flops shifted, no unknown control output after
reset in 2,091 samples, idle power 11.6% (2.3908 of 20.5339 mW).
SO8 is ``signoff run signoff/cde.toml --release -j 8`` on F07's checkout
(commit 1d2f2df, clean) and build folder, with its own ``--out``. It applies
the release bars, under which an open item fails, and ends in ``SIGNOFF PASS
cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
its ``record`` check passing 20 of 20 items against that commit's
``runs/signoff.csv``.

The bank read-path report joined ``make reports`` after F07 and ran on F07's
final database by ``make report-banks-ss report-banks-ff``: the worst read
path of each bank meets setup with 42.9 to 177.3 ps at SS and 278.0 to 350.1
ps at FF (``runs/excerpts/f07_banks_*``).

What is open
------------

The hold margin of the shift stage before routing (10 ps) was smaller than
what the reroute took, and the ECO's hold repair does not look at shift mode,
so shift hold after the ECO rests on Vt swaps, which need no new wire but move
only a few ps. About 2,100 hold buffers go in
after the clock tree in functional mode. The registers' clock insertion spans
274 to 380 ps at SS in F03 (make reports, clock skew), and the root gates'
subtrees are balanced only coarsely against each other, which costs area and
power and puts some hold buffers on setup paths.
