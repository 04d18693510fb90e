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

Status
------

============ ==================================================================
finding      what the covering test or run has shown
============ ==================================================================
1            results 1 and 3 from the true dispersion, final steps 4 and 8
             (runs ``workload`` and ``dispersed``, record *bench*)
2, 3         run ``recheck`` passes
4            runs ``reset_core`` and ``reset_min`` pass; the four-state reset
             simulation is not written yet
5            runs ``zero`` and ``errors`` pass
6            runs ``reset_core`` and ``reset_min`` pass, with a reset in every
             clk cycle of a register read, a register write and a table read
7, 9, 10     stage-balance report: 88.8 to 94.2% at synthesis (run S03) and
             93.9 to 97.0% after placement (run P04), latencies 3 and 2
8            floorplan check passes in CI; the banks' read-path slack is to be
             read from the routed timing report
11           not yet run: needs hold at FF after the clock tree
12           fanout report: 22 sinks at most (run P04); two clones lie just
             outside their lane's box
============ ==================================================================

