First placement at LANES 8
==========================

Run P01 took the first full RTL at ``LANES`` 8 through the flow to detailed
placement: 46,157 standard cells and 2,264 taps, 58.4% utilization on a
154.3 x 102.9 um core, 23.7% SLVT.

The worst paths at SS, ideal clocks::

   -67.8  g_lane[4].u_lane.coef_real_negative -> g_lane[4].u_lane.acc_real[22]
   -64.1  g_lane[0].u_lane.coef_real_negative -> g_lane[0].u_lane.acc_imag[22]
   -55.6  u_delay_tap.window[0][43] -> u_delay_tap.imag_high[16]

Both kinds were RTL faults. The lane encoded the coefficient's Booth digits
inside the multiply-accumulate stage, so the digit select and its fanout to
16 partial-product inputs sat in front of the compressor tree. The
delay-tap unit selected four samples out of its 40-sample window with a
40:4 multiplexer in front of the products.

The fix moved the Booth encoding into the coefficient register at E2, which
is inside the exempt read-data stage, and replaced the 40:4 select with a
nine-word delay line whose entry point follows k, so the products see a
fixed 8:4 rotation. The delay-tap unit fell from 10,585 to 7,931 cells.

========================= ============== ==============
figure                    P01 (LANES 8)  P02 (LANES 10)
========================= ============== ==============
setup WNS (ps)            -67.8          -5.4
setup TNS (ps)            -1,594.0       -65.5
standard cells            46,157         48,667
utilization               58.4%          57.0%
SLVT share                23.7%          17.4%
========================= ============== ==============

P02 also carries the change of ``LANES`` to 10, so the columns differ by
more than the fix. Hold was not judged, because the clocks are ideal.
