Lane-control fanout and the split clones
========================================

Run P03 placed the RTL of the first ten-lane design, and the fanout and
clone report (``make reports``) failed on it::

   clear_real_clone, lanes 0-9   39 38 35 37 34 36 39 39 41 41   fail
   clear_imag_clone, lanes 0-9   33 33 34 32 32 31 35 31 34 33   fail

Each clone masked a whole 23-bit accumulator half. With the scan-in and the
score strobe that is already 25 sinks, and synthesis folded some of the mask
gates into adder cells that read the clone directly, which added more. The
restart delta clone stood at 20 to 23.

The fix gave each accumulator half two clear clones (bits 14:0 and 22:15),
each half its own clear root, and split the delta restart clone and its root
in the same way. The clones lost their synchronous reset, so each root now
drives its clones directly instead of through one shared reset gate. The
score strobe moved to the lightest clone. The design grew by 102 cells.

Run P04 is the flow of the CI script on a fresh clone at commit d8e4816:

========================== ============== ==============
figure                     P03            P04
========================== ============== ==============
synthesized cells          47,229         47,331
placed cells               48,629         49,238
utilization                57.0%          57.3%
SLVT share                 16.3%          17.1%
setup WNS (ps, SS)         +0.04          0.0
worst clone (sinks)        41             22
worst root (sinks)         20             21
stage use, lowest          94.2%          93.9%
stages over the period     13 (P02)       0
latency                    3 and 2        3 and 2
========================== ============== ==============

Every register now passes the limit of 24 (excerpt in
``runs/excerpts/p04_fanout.txt``). The report still fails on clone
placement: two delta clones lie just outside their lane's bounding box, by
0.2 um (lane 1) and 0.1 um (lane 8). The floorplan gives the lanes no
placement region, so the placer spreads them across the core and the box is
the only bound there is. A region per lane is the planned fix; the miss
stands in ``signoff/pending``.

The stage-balance report passes at P04 (excerpt in
``runs/excerpts/p04_stages.txt``): every checked stage uses 93.9 to 97.0% of
the period and meets setup, and the latencies are 3 and 2 edges in every
lane. All figures rest on ideal clocks, placement parasitics and the
typical-only SRAM views.

Run S03 ran the same stage-balance report on the floorplan database of P04,
which holds the synthesized netlist before placement (excerpt in
``runs/excerpts/s03_stages.txt``). Every checked stage uses 88.8 to 94.2% of
the period, with the multiply-accumulate at 93.1% in lane 0, and the
latencies are the same.

