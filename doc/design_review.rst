Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below comes with a failing case, and the plan carries every fix.
Delay figures in the failing cases are hand estimates from the SS Liberty,
not results of runs. The section *Status* gives what each covering test or
run has shown so far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With an uncentered chirp (phase h t^2), T = 64 and h = 256 put every
       tap in one half of the band (power gain 0.03 against 2.11), so each
       lane scored a half-band copy of the block.
     - serious
     - Centered chirp, phase(t) = h (t - c)^2 - h c^2 with c = floor(T/2),
       generated from phase 0 and ``delta0`` = h (1 - 2c).
     - the model's known-dispersion check, bench runs ``dispersed`` and
       ``workload``
   * - 2
     - A capture completing during a sweep or a round's divisions swapped the
       banks, so one estimate mixed two blocks.
     - serious
     - The read bank is fixed for a whole estimate and changes only on
       ``SWEEP`` or ``SEARCH`` with ``NEW_BLOCK``.
     - bench run ``recheck``
   * - 3
     - The kit's SRAM models OR each write into the stored word, so a second
       capture or estimate read stale bits in the banks and both tables.
     - serious
     - The project's own models: a write replaces the word, and read data is
       valid only in the cycle after a read. Every simulation uses them.
     - bench run ``recheck``
   * - 4
     - At power-up every root gate's enable was itself in reset, so the gated
       units never saw their synchronous reset and started on random state.
     - serious
     - Every clock gate passes the clock while its domain's synchronized
       reset is asserted, and the minimum reset length covers it.
     - bench runs ``reset_core`` and ``reset_min``, the four-state reset
       simulation
   * - 5
     - A lane with zero summed power divided by zero, and an all-zero block
       left a drifted center as a normal result.
     - serious
     - A zero sum scores all ones, an all-zero round sets ``NO_SIGNAL``, and
       a start with N = 0 or T = 0 is refused with ``BAD_SHAPE``.
     - bench runs ``zero`` and ``errors``
   * - 6
     - A core reset just after the acknowledge cleared the read data, so the
       access ended OKAY with zero data, and an open request could be served
       twice.
     - serious
     - The read data holding register has no reset, an unacknowledged access
       ends with ``apb_pslverr``, the core waits for the request to fall, and
       ``BRIDGE.CORE_RESET`` reports the reset.
     - bench runs ``reset_core`` and ``reset_min``
   * - 7
     - The fused multiply-accumulate had no stated budget, and its upper
       estimate missed the period once clock-to-output was counted.
     - serious
     - Budget of (888.9 - 26.7 - setup) / 1.05, about 790 ps, with
       clock-to-output and setup inside. The estimate is 605 to 665 ps.
     - the stage-balance report at synthesis and after placement
   * - 8
     - Bank B's read-data pins faced the south edge, so its 128 read-data
       wires ran the length of its channel and the banks differed in read
       timing.
     - minor
     - Bank B is mirrored about the x axis (``u_bank_b0`` R180,
       ``u_bank_b1`` MX), and R0, MY, MX and R180 are allowed.
     - ``flow/check_floorplan`` in CI, and the read-path slack of both banks
       in the placed timing report
   * - 9
     - Scoring stage 1 used 49% of the period and stage 2 needed 871 ps
       derated, over the 862 ps that the uncertainty leaves.
     - serious
     - Stage 1 rounds, forms the partial products and reduces each square to
       two rows. Stage 2 adds the four rows, compares the peak in carry-save
       form and updates peak and sum.
     - the stage-balance report at synthesis and after placement
   * - 10
     - The pipeline left out the macro's own address edge, so the accumulator
       loads three edges after the read address and the clones would have
       arrived a cycle early.
     - serious
     - The read address register is the origin, the address and read-data
       stages are exempt, and the roots load so that their clones land with
       the sample (restart at E0, clear and enable at E1).
     - the stage-balance report at synthesis and after placement, and the
       bench's comparison with the model, which fails on a misaligned clear
   * - 11
     - Hold buffers were planned on the read-data pins, which have about
       110 ps of hold slack, while inputs from ungated registers are about
       30 ps short at FF.
     - minor
     - Hold buffers go only on macro inputs launched from ungated registers.
     - hold at FF in the sign-off timing check, and the read-data stage figure
       in the stage-balance report
   * - 12
     - The coefficient restart loaded 32 bits from one register, or 39 sinks
       if it shared a clear clone.
     - minor
     - Restart roots for phase and for delta, with one phase clone and two
       delta clones in each lane. The clear is split the same way, two clones
       for each accumulator half behind its own root, because a half's 23
       mask gates with the scan-in and the score strobe exceed 24 sinks. A
       root drives at most 20 clones at 10 lanes.
     - the fanout and clone report

The review did not estimate the static IR drop or the idle power, because the
plan gave no grid geometry then. The plan now derives both (sections *Power
grid and IR drop* and *Idle power*), and the sign-off IR check and the
idle-power script measure them. A later change to the architecture is
reviewed in the same way and added to this table.

Second reading
--------------

A second reading of the plan worked six more cases through it. Five held
against the plan as it was then written, and one did not.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - With a core reset of only its own synchronizer and two ``clk`` edges
       (about 3.6 ns), ``rst_n`` could fall and rise between two ``pclk``
       edges. The bridge kept an unacknowledged request open and the core
       waited for it to fall, so ``apb_pready`` stayed low and
       ``BRIDGE.CORE_RESET`` stayed clear.
     - serious
     - The minimum length counts the other domain too: 1 + 2 ``pclk``
       edges, 15 ns for either reset. The bridge then always sees the reset,
       ends the open access with ``apb_pslverr`` and drops the request.
     - bench run ``reset_core`` (a 15 ns reset at ten offsets in the
       ``pclk`` period of an open request, alone and with ``presetn``) and
       ``reset_min``
   * - 14
     - An ``ARM`` while a completed capture waited left ``CAP_WAITING`` set,
       so a ``NEW_BLOCK`` start during the new fill made the bank being
       written the read bank.
     - serious
     - ``ARM`` discards the waiting block and clears ``CAP_WAITING``, which
       rises again only on completion. ``NEW_BLOCK`` with nothing waiting
       sets ``NO_BLOCK``.
     - bench run ``recheck`` (``SEARCH`` and ``SWEEP`` with ``NEW_BLOCK``
       during the fill, then the old read bank and the new block against
       the model)
   * - 15
     - The 10-bit rounding was read as keeping the top ten bits of 23, which
       would leave about 1.2 LSB rms at T = 16 with 20 rms samples.
     - did not hold
     - None needed. The plan drops 10 bits, which gives 9.9 LSB rms at
       T = 16 and 19.8 at T = 64, and blocks near full scale saturate.
     - the model's output-level check (9.95 and 19.52 LSB rms on Gaussian
       samples) and the ``fullscale`` case
   * - 16
     - A start was refused only for N = 0 or T = 0, so a short capture over
       a bank that held a longer block let the last outputs read the older
       samples, and the delay-tap sums had no stated end.
     - serious
     - ``BAD_SHAPE`` refuses ``N + T - 1`` over the block's samples, judged
       against the block that the run reads. The delay-tap sums pair only
       samples inside the block.
     - bench run ``recheck`` (case ``seam``, 32 beats over 128, at
       ``N + T - 1 = L`` and ``L + 1``), ``errors`` and the model's
       block-bounds check
   * - 17
     - An APB read of a table and a datapath write on the same single-port
       macro in one cycle had no order, so either the score was lost or the
       read returned the wrong word with OKAY.
     - serious
     - The datapath write goes first. The register block holds the read
       unacknowledged until a cycle without a write and returns the entry as
       stored then.
     - bench run ``tables`` (back-to-back reads during a sweep and a search,
       and no word that returns to its old value)
   * - 18
     - A search with ``NO_SIGNAL`` sent its drifted hypothesis with
       ``res_valid``, and the loader cannot see the bit in the 16-bit word,
       so a recheck during a loss of signal replaced a good filter setting.
     - serious
     - A search that ends with ``NO_SIGNAL`` presents no word. ``RESULT``
       takes its hypothesis with bit 16 set, and ``STATUS.NO_SIGNAL`` and
       ``INT_STATUS.RESULT`` are set. Behind a waiting word it stays busy
       until that word is accepted.
     - bench run ``zero`` (alone and behind a waiting word) and the model's
       zero-sum check

Hand-off and recovery plans
---------------------------

A reading of the plans for the hand-off views and for leakage recovery,
against the block as released in 1.2, found five more cases. The IR figure
of finding 19 is a hand estimate, not a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The integration guide connected each M9 strap at the north or south
       edge, while sign-off fed the straps over their whole length. Fed at
       its ends, a strap carries its rail's current along 110 um of M9,
       about 19 mV at mid-height against 12.6 mV for block and chip
       together.
     - serious
     - The guide prescribes a Pad grid with V9 at every crossing of a
       stripe with a strap of its net, sign-off measures the drop from
       those crossings alone, and the guide gives the block's share of the
       2%.
     - the ``ir`` check with ``[power] sources`` (runs U01, U02 and the
       release run), the trial's supply check
   * - 20
     - With pins every 0.096 um on 0.048 um tracks, an opening wider than
       the spacing rule frees a track that the block's own wire may use in
       the core margin, and a trial routed on the abstract alone cannot see
       it.
     - serious
     - Openings are cut from the routed block's shapes grown by each
       layer's spacing rule, and the trial is checked again with the
       block's GDS over the four edge bands.
     - the abstract check of ``make handoff`` (runs L01 to L03), the
       trial's edge-band DRC (runs I01 to I03)
   * - 21
     - A recovery guard band equal to the flow's correlation with sign-off
       (0.5 ps) would leave endpoints near +1 ps against a +5 ps target,
       and recovery placed before ``eco_vt`` and ``eco_shift`` is taken back
       by their swaps, while after them it could undo ``eco_shift``'s fix.
     - serious
     - Recovery runs after the shift-mode hold stage and before fill, and
       accepts a swap only with setup of 5 ps plus the correlation and hold
       of 4 ps plus the correlation in both modes at SS and FF, leaving the
       clock tree and ``eco_shift``'s buffers alone.
     - sign-off's slack check and the recovery log, once the recovery is
       in the flow
   * - 22
     - The idle split put the register file ``cde_regs``, on ``clk``, under
       the APB bridge's unit, whose ``pclk`` domain has only 88 register
       clock pins.
     - minor
     - The idle report splits that unit by clock, and the threshold plan
       treats ``cde_regs`` as a ``clk`` unit.
     - the idle-power report, once it splits the unit
   * - 23
     - A link "with no missing arc" cannot hold, since six budgeted inputs
       have no arc by design and the scan ports none in the functional
       models. A one-third leakage cut on both windows gives 9.995%, the
       floor of the 10% idle target rather than its size.
     - minor
     - The trial checks each mode against a list of expected arcs, and the
       leakage third is stated as a floor.
     - the trial's timing step (runs I01 to I03), the idle-power report
       once the recovery is in the flow

Release 1.2 views
-----------------

Read as chip integration reads a block's views, the views of release 1.2
had three more defects, besides findings 19 and 20.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The abstract obstructed M1 to M9 over the whole outline, the 204
       signal pins and the 16 M9 supply straps included, and the six
       threshold-voltage implant layers as well, so no top-level router
       could reach a pin legally and no grid could join a strap.
     - serious
     - Pins open on their own layer, M9 and V9 open over the straps, the
       implant layers left out, and the abstract check fails on a pin or
       strap under an obstruction of its layer.
     - the abstract check (runs L01 and L03), the trial's pin, obstruction
       and supply checks (runs I01 and I03)
   * - 25
     - Each model held one clock-to-output table with the late value, so a
       top-level hold check on the block's outputs was optimistic by the
       block's early-to-late spread, about 25 ps at FF on a 263 ps arc.
     - serious
     - An early and a late model at each corner, read as the min and max
       library of one instance, and the views excerpt sets the early arcs
       beside sign-off's hold timing.
     - the model checks of ``make handoff`` (runs N01 and N02), the views
       excerpt (N02)
   * - 26
     - The models held the functional mode only, so ``scan_in`` and
       ``scan_out`` carried no arc and chip-level scan shift at 200 MHz
       could not be timed at the top.
     - serious
     - Early and late models of the shift mode at SS and FF, each checked
       as it is written.
     - the shift models' checks and excerpt rows (N02), the trial's shift
       arcs (I03)

Status
------

============ ==================================================================
finding      what the covering test or run has shown
============ ==================================================================
1            results 1 and 3 from the true dispersion, final steps 4 and 8
             (runs ``workload`` and ``dispersed``, record *bench*)
2, 3         run ``recheck`` passes; each finding planted again as a release
             fault fails ``bench`` (run B10, record *bench*, and the release
             runs SO11, SO14 and SO16)
4            runs ``reset_core`` and ``reset_min`` pass, and the four-state
             reset simulation (``make checks``) finds no unknown control
             output after reset
5            runs ``zero`` and ``errors`` pass; the planted fault fails
             ``bench`` (runs B10, SO11, SO14 and SO16)
6            runs ``reset_core`` and ``reset_min`` pass, with a reset in every
             clk cycle of a register read, a register write and a table read;
             the planted fault fails ``bench`` (runs B10, SO11, SO14 and SO16)
7, 9, 10     stage-balance report: 88.8 to 94.2% at synthesis (run S03) and
             93.9 to 97.0% after placement (run P04), latencies 3 and 2; on
             the routed database of the release 1.2 run F15, 91.1 to 95.0% of
             the period, latencies 3 and 2 edges in every lane, and setup at
             SS +8.3 ps in sign-off run SO15 (lane 0 multiply-accumulate)
8            floorplan check passes in CI and on the routed database of run
             F15; the bank read-path report (``make reports``) on F15 reads
             161.1 to 274.4 ps of setup slack at SS over the four banks and
             365.2 to 426.6 ps at FF, so every bank meets setup but the banks
             still differ in read timing by up to 113.3 ps at SS (F07: 42.9
             to 177.3 ps, 134.3 ps apart)
11           hold passes in sign-off run SO15 in both modes at every corner
             (+4.3 ps at FF in shift, from ``scan_in[4]`` to a lane 8 scan
             input; func +5.8 ps at FF, on a scan input in the delay-tap unit;
             shift +7.0 ps at SS, from ``scan_in[10]``), with the
             macros clocked from their own trunk (in release 1.0, run F12, 13
             to 36 ps before their launching registers, except the score
             table, +5.1 ps); in SO13 it was +5.6 ps at FF, in SO10 +2.4 ps in
             shift at SS, and in SO7 the worst func hold was +4.0 ps on a capture
             write address into ``u_bank_b0``
12           fanout report: 22 sinks at most and 80 clones inside their
             lanes on the routed database of run F15
13, 14, 16   runs ``reset_core`` and ``recheck`` pass; each new test failed
             on a broken copy (record *bench*), and finding 14 planted again
             as a release fault fails ``bench`` (runs B10, SO11, SO14 and SO16)
15           model output levels 9.95 and 19.52 LSB rms at T = 16 and 64
17           run ``tables`` passes, and fails when the read takes the port
             from a write
18           run ``zero`` passes after the fix, and failed on the old
             result port; the planted fault fails ``bench`` (runs B10, SO11,
             SO14 and SO16)
19           the block's drop fed at the Pad crossings alone is 1.12% on VDD
             and 1.25% on VSS at 57.8 mW (run U02), against 2.66% on VDD with
             the stripes twice as far apart (U01); the trial joins all 16
             straps by ten V9 arrays each (I03)
20           the abstract check fails release 1.2's abstract with 458 faults
             (L01) and passes the released one (L03); the first abstract with
             openings shut the pins to the router (I02), and the released one
             routes every pin with no violation and no new marker at the block
             in the four edge bands (I03)
21, 22       open; they belong to the leakage recovery, which is not in the
             flow of release 1.4
23           the trial links both modes at SS and FF with every expected arc
             present and the six unread inputs without one (I03, and F18's
             trial); the leakage part stays open with the leakage recovery
24           the abstract check fails release 1.2's abstract on 204 pins and
             48 strap shapes under obstructions (L01) and passes the released
             one (L03); the trial found 284 top-level shapes over release 1.2's
             obstructions (I01) and none over the released one's (I03)
25           64 of 64 excerpt arcs agree with SO15, early arcs against its hold
             timing (N02); at FF the early clock-to-output of ``res_valid`` is
             233.3 ps against 267.0 ps late; the check stops on an early
             model replaced by the late one (N01)
26           ``scan_in`` and ``scan_out`` arcs agree with SO15's shift timing
             (N02), and the trial finds all 316 expected shift arcs (I03);
             ``scan_en`` and ``test_mode`` carry no arc, because the shift
             constraints hold them constant
============ ==================================================================

