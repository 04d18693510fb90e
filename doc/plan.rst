Willet-CDE plan
===============

Willet-CDE estimates the chromatic dispersion of a received block for the
metro coherent receiver DSP. It captures up to 2,048 samples, correlates them
at 32 spacings so that firmware can center the search, and then runs up to
eight rounds of trial filters. Each round tries one dispersion hypothesis per
lane, scores each by peak over mean output power, and centers the next round
on the lowest score at half the step. The winner leaves on the result port
with an interrupt.

The block is hardened flat on ASAP7 as the level ``cde`` at 1.125 GHz
(888.889 ps), with six SRAM macros. ``cde`` is one flat level, so no flat
timing script across levels is needed. The ports and registers are specified
in the interface document (*Willet-CDE interface*). This plan is the
specification of everything inside.

Fixed names
-----------

============================ ================================================
item                         name
============================ ================================================
level                        ``cde`` (top module, ``signoff/cde.toml``)
clocks                       ``clk`` (core, 888.889 ps), ``pclk`` (APB, 5 ns)
modes                        ``func``, ``shift`` (both clocks at 5 ns)
resets                       ``rst_n`` (core), ``presetn`` (APB), active low
sizing parameter             ``LANES``, 6 to 10
============================ ================================================

Arithmetic
----------

This section defines every result bit for bit. The reference model in
``model/`` and the RTL follow it, and the testbench compares the two.

Samples
~~~~~~~

A block holds ``L = 4 * len`` complex samples ``x[n] = xi[n] + j xq[n]``, with
``xi`` and ``xq`` 8-bit signed, where ``len`` is the block's length in beats.
In the bank, beat w is word w, and sample j of the beat is word bits
``[16j+7:16j]`` (I) and ``[16j+15:16j+8]`` (Q). Words 0 to 255 are in the
bank's macro 0 (``u_bank_a0`` or ``u_bank_b0``) and words 256 to 511 in
macro 1, at address ``w mod 256``.

Delay-tap table
~~~~~~~~~~~~~~~

For each spacing k from 1 to 32, over the whole block::

    RI(k) = sum over n = 0 .. L-1-k of  xi[n] xi[n+k] + xq[n] xq[n+k]
    RQ(k) = sum over n = 0 .. L-1-k of  xq[n] xi[n+k] - xi[n] xq[n+k]

which is ``x[n]`` times the conjugate of ``x[n+k]``. The sums are exact (28
bits hold them) and each is then saturated to 23-bit signed, from -4,194,304
to 4,194,303. Entry k - 1 holds ``{RQ, RI}`` as bits ``[45:23]`` and
``[22:0]``.

Hypotheses
~~~~~~~~~~

All hypothesis arithmetic is modulo 2^16. In a round with center ``C`` and
step ``S``, lane i (0 to ``LANES - 1``) takes::

    h[i] = C + (i - floor(LANES / 2)) * S      (mod 2^16)

The first round takes ``CENTER`` and ``STEP``. After each round the center
becomes the winning lane's ``h`` and the step is shifted right by one bit
(``S >> 1``, unsigned).

Coefficients
~~~~~~~~~~~~

Lane i's coefficient for tap t (0 to ``T - 1``) is ``exp(j 2 pi phase(t) /
2^16)``, quantized through a quarter-wave table, with::

    c = floor(T / 2)
    phase(t) = h (t - c)^2 - h c^2  =  h t^2 - 2 h c t      (mod 2^16)

The lane generates it without multiplying. At the start of each output it
takes ``phase = 0`` and ``delta = h (1 - 2c)``, and after each tap it adds
``delta`` to ``phase`` and ``2h`` to ``delta``, both modulo 2^16.

The table has 64 entries of 8-bit values::

    Q[i] = round(127 * sin(2 pi (i + 0.5) / 256)),   i = 0 .. 63

rounded to nearest (no entry is a tie). Entries run from 1 to 127. With
``p = phase[15:8]``, quadrant ``q = p[7:6]`` and index ``a = p[5:0]``, the
coefficient ``cr + j ci`` is:

== ============ ============
q  cr           ci
== ============ ============
0  Q[63 - a]    Q[a]
1  -Q[a]        Q[63 - a]
2  -Q[63 - a]   -Q[a]
3  Q[a]         -Q[63 - a]
== ============ ============

``rtl/cde_qwave_table.sv`` is generated from this formula by
``scripts/gen_qwave.py`` and committed with its generator.

Trial filter and scoring
~~~~~~~~~~~~~~~~~~~~~~~~

Output m (0 to ``N - 1``) of lane i is::

    y[m] = sum over t = 0 .. T-1 of  x[m + t] * (cr(t) + j ci(t))
    yr = sum  xi cr - xq ci
    yi = sum  xi ci + xq cr

Each tap term is at most 32,512 in magnitude and the sums fit 23-bit signed
accumulators. Each component is then rounded to 10 bits by dropping 10 bits,
to nearest with ties away from zero, and saturated::

    v = sign(y) * floor((|y| + 512) / 1024),  clamped to -512 .. 511

The output power is ``p[m] = vr^2 + vi^2`` (20 bits). Over the N outputs the
lane keeps ``peak = max p[m]`` (20 bits) and ``sum = sum of p[m]`` (31 bits).

The score is::

    score = floor(peak * N * 4096 / sum)     when sum > 0
    score = 0xFFFFFF                         when sum = 0

Since ``peak <= sum`` and ``N <= 2,048``, a score fits 24 bits. The lane with
the lowest score wins, and on equal scores the lower lane index. A round in
which every lane has ``sum = 0`` sets ``NO_SIGNAL`` for the search. The
result is the winning ``h`` of the last round.

Units and data flow
-------------------

============== ===================== ==========================================
unit           module                job
============== ===================== ==========================================
APB bridge     ``cde_apb_bridge``    APB3 slave in ``pclk``; forwards each
                                     access by a four-phase handshake
registers      ``cde_regs``          configuration, status, commands, bank
                                     state and the two table ports
capture        ``cde_capture``       writes the beats of a block to the fill
                                     bank
bank read      ``cde_bank_read``     the four bank macros' ports: one read
                                     address a cycle, capture writes, sample
                                     and word select
delay-tap unit ``cde_delay_tap``     the 32 passes of the delay-tap table
trial lane     ``cde_lane``          coefficient generator, complex
                                     multiply-accumulate, rounding, power,
                                     peak and sum
sequencer      ``cde_sequencer``     rounds, hypotheses, lane control, score
                                     writes, lowest score, result
divider        ``cde_divider``       serial radix-2 divider for the scores
result         ``cde_result``        the valid/ready result word
wrappers       ``cde_clock_gate``,   ICG with test enable, two-stage
               ``cde_sync``,         synchronizer, reset synchronizer, and the
               ``cde_reset_sync``,   three macros with their simulation models
               ``cde_sram_*``
============== ===================== ==========================================

Unit timing
~~~~~~~~~~~

Edges are counted from the edge E0 at which the read address register in
``cde_bank_read`` loads the sample of one tap.

===== =======================================================================
edge  what loads
===== =======================================================================
E0    read address register; the sequencer's restart root
E1    the macro samples the address; the sample select register; the lanes'
      restart clones; the sequencer's clear and enable roots
E2    each lane's sample register (from the selected macro word); each
      lane's coefficient register, phase and delta; the clear and enable
      clones
E3    each lane's accumulator (the multiply-accumulate stage)
E3+1  scoring stage 1: rounding, partial products of both squares, and
      three 3:2 levels per square
E3+2  scoring stage 2: the last two 3:2 levels, the peak compare in
      carry-save form, and the peak and sum registers
===== =======================================================================

The restart clone selects phase 0 for the coefficient register and loads the
phase and delta registers with ``delta0`` and ``delta0 + 2h``, so that the
coefficient of tap 0 and the sample of tap 0 load at the same edge. The
coefficient path from the phase register through the table ends at E2, inside
the read-data stage.

The accumulator loads every cycle of a lane that is clocked: the product
alone where its clear clone is high, else the sum with the product. A lane
scores its accumulator at an edge where the clear clone is high and the
accumulator holds a complete output. After the last tap of the last output
the sequencer sends one cycle of clear without enable, which scores the last
output. The first score after a lane's hypothesis is loaded starts its peak
and sum afresh.
