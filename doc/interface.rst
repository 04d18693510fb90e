Willet-CDE interface
====================

Willet-CDE (top module ``cde``) estimates the chromatic dispersion of a received
block. You capture a block from the snapshot port, run a delay-tap sweep whose
table helps you choose a starting hypothesis, and then start a search. The
search runs up to eight rounds of ``LANES`` trial filters and sends the winning
hypothesis out on the result port, with an interrupt. This document gives
everything that is seen at the ports and registers. The arithmetic of every
result is defined in the plan (section *Arithmetic*), and the reference model
follows it bit for bit.

Ports
-----

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.
``clk`` and ``pclk`` run at their rated periods, with any phase between them.

=============================== ====== ===== ======= ====== =====================
port                            dir    width clock   edge   budget in ``func``
=============================== ====== ===== ======= ====== =====================
``clk``                         in     1             south  888.889 ps period
``rst_n``                       in     1     async   south  active low
``snap_i``, ``snap_q``          in     32    clk     west   input 400 ps
``snap_valid``, ``snap_start``  in     1     clk     west   input 400 ps
``res_data``                    out    16    clk     east   output 440 ps
``res_valid``                   out    1     clk     east   output 440 ps
``res_ready``                   in     1     clk     east   input 440 ps
``pclk``                        in     1             north  5 ns period
``presetn``                     in     1     async   north  active low
``apb_psel``                    in     1     pclk    north  input 2.0 ns
``apb_penable``                 in     1     pclk    north  input 2.0 ns
``apb_pwrite``                  in     1     pclk    north  input 2.0 ns
``apb_paddr``                   in     12    pclk    north  input 2.0 ns
``apb_pwdata``                  in     32    pclk    north  input 2.0 ns
``apb_prdata``                  out    32    pclk    north  output 2.0 ns
``apb_pready``                  out    1     pclk    north  output 2.0 ns
``apb_pslverr``                 out    1     pclk    north  output 2.0 ns
``irq``                         out    1     pclk    north  output 2.0 ns
``test_mode``                   in     1     static  south  held 0 in operation
``scan_en``                     in     1     both    south  held 0 in operation
``scan_in``                     in     16    both    south  shift mode only
``scan_out``                    out    16    both    south  shift mode only
=============================== ====== ===== ======= ====== =====================

In the ``shift`` mode both clocks run at 5 ns and every port is budgeted at
2.0 ns in and out. Chains 0 to 13 (``scan_in[13:0]``, ``scan_out[13:0]``)
are clocked by ``clk`` and chains 14 and 15 by ``pclk``. In the ``func`` mode
the scan ports carry the same budget and are cut by a false path, because
``scan_en`` is held 0 there.

Snapshot port
-------------

A beat carries four complex samples, 8-bit signed I and Q each. Sample j of a
beat is ``snap_i[8j+7:8j]`` and ``snap_q[8j+7:8j]``, and sample 0 is the first
in time. A beat is taken at a rising edge of ``clk`` where ``snap_valid`` is
high. ``snap_start`` marks the first beat of a block and is read only with
``snap_valid``. The port has no back-pressure.

Once armed, the capture waits for a beat with ``snap_start`` and writes it as
beat 0 of the block. It then writes every valid beat, with ``snap_start``
ignored, until ``CAP_LEN`` beats are stored. Sample n of the block is sample
``n mod 4`` of beat ``n / 4``, so a block holds ``L = 4 * CAP_LEN`` samples.

Result port
-----------

``res_data`` holds the winning 16-bit hypothesis while ``res_valid`` is high.
The word is accepted at the first rising edge of ``clk`` at which both
``res_valid`` and ``res_ready`` are high, and ``res_valid`` falls after that
edge. ``res_data`` does not change while ``res_valid`` is high. When a search
ends while an earlier word still waits for ``res_ready``, the new word is held
back, and the search stays busy until the earlier word has been accepted. ``res_valid``
is then low for exactly one cycle, and the new word is presented from the
next rising edge, so no result is lost or overwritten. ``RESULT``,
``STATUS.NO_SIGNAL`` and ``INT_STATUS.RESULT`` change in the cycle in which a
word is presented on ``res_data``, so a held-back word changes none of them
until then.

A search that ends with ``NO_SIGNAL`` presents no word, and ``res_valid``
stays low. It updates ``RESULT``, ``STATUS.NO_SIGNAL`` and
``INT_STATUS.RESULT`` in the cycle in which its word would have been
presented. Behind a waiting word it therefore stays busy until that word is
accepted, and ``res_valid`` stays low after the acceptance.

APB port
--------

The APB port is an APB3 slave at 200 MHz. Addresses are byte addresses and
registers are 32 bits wide. An access with ``apb_paddr[1:0]`` not zero, to an
unmapped address, or a write to a table window ends with ``apb_pslverr`` high
and has no effect, and a read of that kind returns zero. Writes to read-only
registers are ignored and end with OKAY.

Every access but one to ``BRIDGE`` is forwarded to the ``clk`` domain, so
``apb_pready`` stays low for several ``pclk`` cycles. A register access takes
five ``pclk`` cycles, setup phase included, and a read of a table window six.
Each takes one cycle more when its setup phase directly follows another
forwarded access (run M04). In the layout, the delay of the crossing wires can
add one more cycle to a register access. A table read takes one more ``clk``
cycle when the datapath writes the table in the cycle in which the read would
be issued (see *Access conflicts*), which leaves these counts unchanged.

Register map
------------

======= ============== ====== ==============================================
offset  name           access contents
======= ============== ====== ==============================================
0x000   ``ID``         RO     [31:16] 0xCDE0, [15:8] version 0x01,
                              [7:0] ``LANES``
0x004   ``CTRL``       WO     command bits, read as zero (below)
0x008   ``STATUS``     RO     state of capture, banks, sweep and search
0x00C   ``INT_STATUS`` W1C    [0] ``RESULT``, [1] ``SWEEP_DONE``,
                              [2] ``CAPTURE_DONE``; [3] ``ERROR`` is RO
0x010   ``INT_ENABLE`` RW     [3:0], one bit for each ``INT_STATUS`` bit
0x014   ``ERROR``      W1C    error bits (below)
0x018   ``CAP_LEN``    RW     [9:0] capture length in beats, reset 512
0x01C   ``SHAPE``      RW     [11:0] ``N`` outputs, [22:16] ``T`` taps,
                              [27:24] ``ROUNDS``; reset 0, 0 and 8
0x020   ``CENTER``     RW     [15:0] first round's center hypothesis
0x024   ``STEP``       RW     [15:0] first round's step
0x028   ``RESULT``     RO     [15:0] result of the last search that ended,
                              [16] ``NO_SIGNAL`` of that search
0x02C   ``BLOCK``      RO     [9:0] read bank's block length in beats
                              (0: no block), [25:16] length of the waiting
                              capture (0: none)
0x0FC   ``BRIDGE``     mixed  [0] ``CORE_RESET`` (W1C, a write of 1 has no
                              effect while ``CORE_IN_RESET`` is high),
                              [1] ``CORE_IN_RESET`` (RO); kept in the
                              ``pclk`` domain
0x400   ``DTAP``       RO     delay-tap table window, 32 entries of 8 bytes
0x800   ``SCORES``     RO     score table window, 128 entries of 8 bytes
======= ============== ====== ==============================================

Bits not listed read as zero and are ignored on writes. Every register
without a stated reset value resets to zero.

``CTRL`` command bits, each acting in the cycle that the write reaches the
``clk`` domain:

=== ============= ===========================================================
bit name          action
=== ============= ===========================================================
0   ``ARM``       arm a capture into the fill bank
1   ``SWEEP``     start a delay-tap sweep of the read bank
2   ``SEARCH``    start a search on the read bank
3   ``NEW_BLOCK`` with ``SWEEP`` or ``SEARCH``: first make the waiting capture
                  the read bank
=== ============= ===========================================================

``STATUS`` bits:

======= ================ ====================================================
bit     name             meaning
======= ================ ====================================================
0       ``CAP_ARMED``    armed, waiting for ``snap_start``
1       ``CAP_BUSY``     writing beats
2       ``CAP_WAITING``  a completed capture waits in the fill bank
3       ``READ_BANK``    0: bank A is read, 1: bank B
4       ``SWEEP_BUSY``   a sweep runs
5       ``SEARCH_BUSY``  a search runs, or its result is held back
6       ``RES_PENDING``  ``res_valid`` is high
7       ``NO_SIGNAL``    of the last search that ended
10:8    ``ROUND``        round in progress, or the last one run
======= ================ ====================================================

A capture, sweep or search leaves one state and enters the next at a single
rising edge of ``clk``, so a ``CTRL`` write or a register read meets exactly
one of them in any cycle. ``CAP_WAITING`` and ``INT_STATUS.CAPTURE_DONE`` rise
at the edge at which the capture stops being armed or busy,
``INT_STATUS.SWEEP_DONE`` at the edge at which ``SWEEP_BUSY`` falls, and
``INT_STATUS.RESULT`` at the edge at which ``SEARCH_BUSY`` falls.

``ERROR`` bits. A command that sets one is refused whole and changes nothing
else. ``INT_STATUS[3]`` is the OR of these bits.

=== ================ ========================================================
bit name             set by
=== ================ ========================================================
0   ``BAD_LENGTH``   ``ARM`` with ``CAP_LEN`` 0 or over 512
1   ``BAD_SHAPE``    ``SEARCH`` with ``N`` 0, ``T`` 0 or over 64, ``ROUNDS``
                     0 or over 8, or ``N + T - 1`` over the block's samples
2   ``BUSY``         ``SWEEP`` or ``SEARCH`` while ``SWEEP_BUSY`` or
                     ``SEARCH_BUSY`` is set, or ``ARM`` while a capture is
                     armed or busy
3   ``NO_BLOCK``     ``NEW_BLOCK`` with no capture waiting, or ``SWEEP`` or
                     ``SEARCH`` without it while the read bank holds no block
=== ================ ========================================================

The checks are made in the order ``BUSY``, ``NO_BLOCK``, ``BAD_SHAPE``, and
only the first failure is recorded. ``BAD_SHAPE`` is judged against the block
that the search would read, so after a ``NEW_BLOCK`` swap it is the new one.
``ARM`` is checked for ``BUSY`` and then ``BAD_LENGTH`` on its own, even when
the ``SWEEP`` or ``SEARCH`` of the same write is refused, and its error is
recorded besides any error of theirs. When ``ARM`` comes in the same write as
``SWEEP`` or ``SEARCH`` with ``NEW_BLOCK``, the swap is made first, so the
waiting block becomes the read bank and the capture is armed into the other
bank. When that ``SWEEP`` or ``SEARCH`` is refused, no swap is made, and the
``ARM`` discards the waiting block. ``NEW_BLOCK`` without ``SWEEP`` or
``SEARCH`` has no effect. ``SWEEP`` and ``SEARCH`` together set ``BUSY``.

Table windows
-------------

Entry k - 1 of the delay-tap table (spacing k, 1 to 32) is read at
``0x400 + 8 (k - 1)`` (I, 23 bits sign-extended to 32) and at
``0x404 + 8 (k - 1)`` (Q, 23 bits sign-extended to 32). A sweep runs the
passes in order of k and writes entry k - 1 at the end of pass k.

Entry a of the score table (0 to 127) is read at ``0x800 + 8a`` (bits 31 to 0)
and ``0x804 + 8a`` (bits 63 to 32). Lane i of round r writes entry
``16 r + i``:

====== ===============================================================
bits   field
====== ===============================================================
23:0   score, peak over mean power with 12 fraction bits (all ones for
       a lane with zero summed power)
39:24  hypothesis h
42:40  round r
46:43  lane i
47     zero summed power
63:48  zero
====== ===============================================================

An entry that no search has written since power-up reads as whatever the
memory holds.

Banks and estimates
-------------------

Two banks of 512 words hold the blocks. One is the read bank, which sweeps
and searches read, and the other is the fill bank, which captures write. A
capture never writes the read bank. The read bank changes only when you give
``SWEEP`` or ``SEARCH`` with ``NEW_BLOCK`` while a completed capture waits.
The waiting block then becomes the read bank with its length, and
``CAP_WAITING`` falls. An ``ARM`` while a capture waits discards the waiting
block, so ``CAP_WAITING`` falls at the ``ARM`` and rises again only when the
new capture completes. A ``NEW_BLOCK`` given while that capture fills sets
``NO_BLOCK``. You can arm and complete a capture while a sweep or search runs.
It has no effect on that run.

Sweeps and searches read only the ``L`` samples of the read bank's own block.
A bank that held a longer block keeps its older words beyond the new one, and
neither the delay-tap sums nor the trial filters use them.

After reset, bank A is the read bank and neither bank holds a block, so the
first sweep or search needs ``NEW_BLOCK``.

A sweep computes all 32 entries of the delay-tap table from the read bank and
then sets ``SWEEP_DONE``. A search runs ``ROUNDS`` rounds of ``LANES``
hypotheses, writes each lane's score to the score table, sends the winning
hypothesis on the result port, copies it to ``RESULT`` and sets
``INT_STATUS.RESULT``. A search without signal sends nothing (see below). A
round of ``N`` outputs and ``T`` taps takes ``N * T`` cycles plus an overhead
of under 320 cycles. The overhead is derived in the plan (section *Round
overhead*). A sweep of a block of ``len`` beats takes 32 ``len`` + 165 cycles,
from the ``pclk`` edge that samples the setup phase of its ``CTRL`` write to
the ``clk`` edge at which ``SWEEP_BUSY`` falls and ``SWEEP_DONE`` rises. It
can take one cycle more, depending on when the write's request reaches the
``clk`` domain, and up to six more when its setup phase directly follows
another forwarded access. The count is derived in the plan (section *Sweep
time*); run M03 measured it on writes that followed an idle ``pclk`` cycle.

A hypothesis h filters frequencies up to about ``h T / 2^16`` cycles per
sample. Above ``h = 2^15 / T`` the chirp sweeps past the band, so keep the
first round's hypotheses below that value and choose ``STEP`` no wider than
the dip of the score around the expected dispersion.

When every lane of a round has zero summed power, ``NO_SIGNAL`` is set for
that search. The search then ends without a word on the result port, so the
loader keeps its last setting. ``RESULT`` takes the search's last winning
hypothesis with bit 16 set, and ``STATUS.NO_SIGNAL`` and
``INT_STATUS.RESULT`` are set, so that firmware can retry, for example with a
new capture.

Interrupt
---------

``irq`` is high while any bit of ``INT_STATUS`` is high with its enable. It is
formed in the ``clk`` domain and passed to ``pclk`` through a two-stage
synchronizer, so it changes at the second or third ``pclk`` edge after the
``clk`` edge at which ``INT_STATUS``, ``ERROR`` or ``INT_ENABLE`` changes.

Access conflicts
----------------

============================================ ================================
meeting                                      outcome
============================================ ================================
APB read of ``DTAP`` while a sweep writes    the datapath goes first; the
the table                                    read waits for a cycle without
                                             a write and returns the entry
                                             as stored in that cycle
APB read of ``SCORES`` while a search writes the same rule as for ``DTAP``
APB write to ``CTRL`` while a run is busy    ``BUSY`` for ``SWEEP`` and
                                             ``SEARCH``; ``ARM`` is served
capture into a bank during a sweep or round  never meets: the capture writes
                                             the fill bank only
two beats of a capture                       one word each cycle; no limit
new result while ``res_ready`` is low        held back, as above
write to ``CENTER``, ``STEP``, ``SHAPE`` or  taken at the next start; a run
``CAP_LEN`` during a run                     uses the values read at its own
                                             start
============================================ ================================

Whether an APB read of a table entry returns the old or the new value, when
the write and the read come in the same few cycles, is free. Each entry is
written once by a run, so every read after ``SWEEP_DONE`` or ``RESULT`` returns
the final value.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are asserted asynchronously and released through a two-stage reset
synchronizer. Each must be held low for at least 15 ns, which is three
``pclk`` periods and 17 ``clk`` periods. This is long enough for the other
domain to see the reset through its two-stage synchronizer and for every gated
unit to see two edges of its synchronous reset.

From the first ``clk`` edge after ``rst_n`` falls until two ``clk`` edges
after it rises:

- beats on the snapshot port are ignored, and ``res_valid`` is low;
- every register of the ``clk`` domain returns to its reset value, an armed
  or running capture, sweep or search stops, and both banks are emptied
  (``BLOCK`` reads zero and bank A is the read bank); the memories keep their
  contents, but nothing reads them before they are written again;
- the APB bridge sets ``BRIDGE.CORE_RESET`` and ``CORE_IN_RESET``; an access
  that the ``clk`` domain has not yet acknowledged ends with ``apb_pslverr``,
  read data zero and no effect, and one that it has acknowledged ends with
  OKAY and its read data.

``CORE_IN_RESET`` rises at the second or third ``pclk`` edge after ``rst_n``
falls. An access whose setup phase is sampled at that edge or earlier ends
with ``apb_pslverr``, read data zero and no effect, or with OKAY if the
``clk`` domain acknowledged it before the reset. An access sampled at a later
edge, except one to ``BRIDGE``, ends at once with ``apb_pslverr``, read data
zero and no effect.

``CORE_IN_RESET`` falls at the second to fourth ``pclk`` edge after ``rst_n``
rises. An access whose setup phase is sampled at that edge or earlier, except
one to ``BRIDGE``, ends at once with ``apb_pslverr``, read data zero and no
effect, and one sampled at a later edge is served. From the fifth edge on,
every access is served. After its reset the ``clk`` domain waits until an open
request from the bridge has ended before it serves another, so no access is
performed twice.

From the first ``pclk`` edge after ``presetn`` falls until two ``pclk``
edges after it rises:

- ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` are low, and an
  access that starts in that time waits until the bridge leaves reset and is
  then served;
- ``BRIDGE.CORE_RESET`` is cleared, and a core reset still in progress when
  the bridge leaves its own reset sets it again;
- an access that was open when ``presetn`` fell may or may not take effect in
  the ``clk`` domain; the ``clk`` domain is not otherwise disturbed, and a
  run in progress goes on.

Test
----

``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``presetn`` reach the flip-flops directly. ``scan_en`` selects the scan path
of every flip-flop but those of the reset synchronizers and the first stages
of the other synchronizers, and opens every clock gate. Both must be low in operation.
