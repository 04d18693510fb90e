Register names through synthesis (run S04)
==========================================

The rtl check of sign-off run SO1 failed on 86 registers of the delay-tap
unit, while equiv (final netlist against the synthesized one) and the gate
simulations passed.

::

    registers  86 of 5054 registers' next states differ from the RTL:
               u_delay_tap.imag_pair[0][19], u_delay_tap.imag_pair[0][20], ...

Only the carry half of pair 0 and the two pass totals that read it were
listed. The synthesis log of F01 shows what the memory passes inside ``synth``
did with the two arrays, which the SystemVerilog front end reads as memories.

::

    cde_delay_tap.real_pair: removing const-0 lane 18
    Widening base width of memory real_pair in module cde_delay_tap by factor 2.

Bit 18 of each pair (the carry row's low bit, always 0) was dropped, the two
35-bit words were joined into one, and the flops were named by their place in
the joined word. From bit 19 up, ``real_pair[0][n]`` of the netlist held RTL
bit n + 1, and ``real_pair[0][35]`` held ``real_pair[1][0]``. The check matches
registers by name, so these names met the wrong RTL bits. Pair 1 and the other
arrays came out under names that the RTL lacks, and were matched by function.

The delay-tap unit alone was synthesized with the flow's script and each
register's next state proved against the RTL with a shared present state. With
the netlist's names, 84 of the 180 pair and total bits failed. With the names
corrected by hand, and again with the arrays mapped to flops before ``synth``,
every register passed.

Fix
---

``flow/synth.tcl`` now runs ``proc``, ``memory_collect``, ``memory_map`` and
``opt_clean`` right after reading the RTL, so ``synth`` finds no memory to
reshape. The log has no widening or lane removal, and the netlist names
``real_pair[1][20]`` and ``real_pair[0][20]`` as the RTL does.

================== ============ ============
synthesis          F01          S04
================== ============ ============
cells              47,223       47,118
flops              4,803        4,803
chip area (um2)    9,271.2      9,262.8
================== ============ ============

The RTL did not change. The rtl check of the rebuilt flow's sign-off run
decides the fix.
