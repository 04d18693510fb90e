Access time and sweep time at the ports (runs M03 and M04)
==========================================================

The interface document gave an APB access as four to six ``pclk`` cycles and
no sweep time at all. Both were measured at the ports in RTL simulation of
commit ba10c97, with a scratch copy of the testbench that adds probes and
runs of its own; the scratch copy is not part of the project. The simulated
``clk`` period is 0.888 ns, because the bench's 1 ps precision rounds the
half period.

Access time (M04)
-----------------

Seeds 1 to 12, every access of the scratch runs, counted in ``pclk`` cycles
from the setup phase to the cycle in which ``apb_pready`` is high, both
included. The number of accesses is in parentheses.

================== ================== ==================
access             after an idle      back to back
                   ``pclk`` cycle
================== ================== ==================
register read      5 (1,260)          6 (576)
register write     5 (1,452)          6 (288)
``DTAP`` read      6 (1,728)          7 (1,776)
``SCORES`` read    6 (3,168)          7 (8,928)
================== ================== ==================

A table read waited for a datapath write in 1,154 accesses, and the count in
``pclk`` cycles did not change in any of them. The crossing wires, each
bounded to one core period in the functional constraints, can add one cycle
to a register access in the layout; zero-delay simulation cannot show it.

Sweep time (M03)
----------------

Seeds 1 to 30, blocks of 1, 2, 16, 100 and 512 beats: every one of the 150
sweeps ended 32 ``len`` + 165 ``clk`` cycles after the ``pclk`` edge that
sampled the setup phase of its ``CTRL`` write, at the ``clk`` edge at which
``SWEEP_BUSY`` fell and ``INT_STATUS.SWEEP_DONE`` rose. A 512-beat sweep
therefore ends 16,549 cycles after that edge. The exact edge came from
probing the register block. Polling ``STATUS`` at the ports brackets it
(145 < c <= 187, or 149 < c <= 167 with each read taken as sampled four
``clk`` edges after its setup phase), and ``irq`` rose 9 to 14 ``clk``
cycles after it. The plan's section *Sweep time* derives the count term by
term.

Interrupt and reset delays
--------------------------

The same seeds 1 to 30 counted ``irq`` and ``CORE_IN_RESET`` in ``pclk``
edges. ``irq`` changed at the second edge after the ``clk`` edge that
changed ``ERROR`` or ``INT_ENABLE`` in every case, and at the second (254)
or third (46) after a sweep's end. ``CORE_IN_RESET`` rose at the second edge
after ``rst_n`` fell in all 1,620 cases and fell at the second (1,553) or
third (67) after it rose. The third edge on rising and the fourth on falling
need a metastable first stage, which simulation does not model. Every access
refused because of a core reset returned read data zero.
