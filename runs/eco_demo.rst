Timing ECO, repair path
=======================

Both levels met timing at sign-off without an ECO, so the ECO stage passes
their routed databases through unchanged. Its judging session reads, with
the flow's extraction and the capacitance scaled by corner:

=========  ================  ===============  ===============
level      corner            worst setup      worst hold
=========  ================  ===============  ===============
ohp_port   slow              +0.206 ns        +0.264 ns
ohp_port   fast              +0.881 ns        +0.093 ns
ohp_top    slow              +0.513 ns        +0.249 ns
ohp_top    fast              +2.383 ns        +0.083 ns
=========  ================  ===============  ===============

To see the repair path work, ``make eco-port-demo`` copies the routed
partition and runs the ECO with a hold margin of 0.15 ns, which the layout
misses at 953 endpoints. The second session inserted 1,137 hold buffers,
found 1,375 cells new, resized or moved, and routed 2,703 nets again. The
first detailed route left 493 violations and seven antenna faults. Antenna
repair put in seven jumpers, and the second route ended clean::

    [INFO RSZ-0046] Found 953 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1137 hold buffers.
    ECO: 1375 cells new, resized or moved, 2703 nets routed again
    [INFO DRT-0199]   Number of violations = 493.
    [INFO GRT-0302] Inserted 7 jumpers for 7 nets.
    [INFO DRT-0199]   Number of violations = 0.

The fill stage then found no routing violation, and the sign-off's slack
check on the demonstration's final layout (``--only slack``, all three
modes at both corners) passed all 63 items:

==========================  ==============  ==============
figure                      routed layout   after the ECO
==========================  ==============  ==============
setup, sign-off             +0.299 ns       +0.300 ns
hold, sign-off              +0.092 ns       +0.143 ns
hold, flow, fast corner     +0.093 ns       +0.149 ns
components in the DEF       68,212          69,134
==========================  ==============  ==============

The demonstration ran at commit ed4ed42. Only the slack check was run on
it: the other checks, DRC and LVS among them, were not, and its layout is
not used by the top.
