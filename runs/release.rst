Release 1.0: views at least as pessimistic as flat timing, and the release runs
=================================================================================

The closure pass left one own check failing: the partition's timing views
read one pin 2.0 ps optimistic against flat timing, over the check's 2 ps
allowance. This pass gave the views a guard band, laid the top out again
on them, recorded its whole sign-off, and then made the release runs from
a clean checkout of commit f9092a0::

    make THREADS=4 views-port abstract-port finish-top
    make THREADS=4 SIGNOFF_FLAGS=--record signoff-top
    make THREADS=4 own-checks
    # clean checkout of f9092a0, empty build folder:
    make THREADS=4 SIGNOFF_FLAGS=--release signoff

The layouts come from the files of commit cbfee63; the later commits up to
f9092a0 change only documents, generated tables and the run record. No
file under ``rtl/`` changed.

Views against flat timing
-------------------------

A timing model takes its output slew from the driving cell's own table
and leaves out the wire from that cell to the partition's pin. Flat timing
sees that wire, and read the slew 3.3 ps higher on ``u_port0``
``pm_index[5]`` at the slow corner, which left the views 2.0 ps optimistic
on that setup path and up to 2.0 ps on 341 others; hold was never
optimistic. A Liberty table serves late and early paths alike, so the
guard is written as parallel arcs (``flow/guard_views.py``, run at the end
of each view's session): each clock-to-output arc gets a copy 5 ps later
and a copy 5 ps earlier, and each setup and hold check a copy 5 ps larger.
The timer takes the latest of parallel arcs for late paths and the
earliest for early ones, so setup reads the later copy and hold the
earlier one. A trial on the closure layouts' views, before the top was
laid out again, read every pin at or below flat timing; with a late copy
alone hold was left where it was, at most 0.0 ps from flat timing.

``make check-views-timing`` now allows no optimism at all, where it
allowed 2 ps. On the new layouts, every mode:

======  ==============  ====  ========  ========  ===================
corner  path            pins  views     flat      views below flat,
                                                  least to most
======  ==============  ====  ========  ========  ===================
slow    out, setup      424   2.704 ns  2.709 ns  3.3 to 6.6 ps
slow    out, hold       424   0.524 ns  0.529 ns  4.9 to 6.4 ps
slow    in, setup       124   4.754 ns  4.759 ns  4.8 to 4.9 ps
slow    in, hold        124   0.866 ns  0.871 ns  5.1 to 5.3 ps
fast    out, setup      424   5.573 ns  5.579 ns  4.5 to 5.7 ps
fast    out, hold       424   0.203 ns  0.208 ns  4.8 to 5.6 ps
fast    in, setup       124   6.325 ns  6.330 ns  4.9 to 5.0 ps
fast    in, hold        124   0.266 ns  0.271 ns  5.0 to 5.1 ps
======  ==============  ====  ========  ========  ===================

The table is the functional mode; BIST setup into the partitions is up to
6.5 ps below flat timing, and the shift mode agrees with the functional
one. ``make check-views-timing-fault`` still fails, with 556 pin checks
optimistic, on partition wires at 1.5 times their slow capacitance.

The top laid out again
----------------------

The new views changed the top's timing-driven placement, so the top's
layout moved, though no path across a partition's edge is near its limit.
The partition's layout did not change.

============================================  ==============  ==============
top                                           closure         release
============================================  ==============  ==============
setup slack, slow corner                      +0.716 ns       +0.428 ns
hold slack, fast corner                       +0.025 ns       +0.066 ns
worst setup path                              --              ``u_regs``
                                                              ``access_word[4]``
                                                              to
                                                              ``top_value_q[21]``
workload power, typical corner                130.3 mW        130.0 mW
IR drop, VDD / VDD_SW / VSS                   0.55 / 0.11 /   0.57 / 0.11 /
                                              0.67%           0.64%
cells placed                                  22,579          22,915
wire length                                   4.27 m          4.23 m
clock-path slew, worst, slow / fast           130.4 / 49.9    112.7 / 48.4
                                              ps              ps
die skew, slow corner                         0.325 ns        0.255 ns
tree levels, top                              21              20
flat timing, setup / hold                     +0.305 /        +0.305 /
                                              +0.067 ns       +0.061 ns
Metal3 density on the die                     36.87%          36.95%
============================================  ==============  ==============

Setup fell by 0.29 ns on a path inside the top's register file, the one
that had been the top's worst at placement (run "register file fixed");
it keeps 0.43 ns in hand. The worst hold path is now into the event-log
SRAM's BIST data input (``A_BIST_DIN[1]``, +0.066 ns); the counter SRAM's
address, the closure's worst at +0.025 ns, no longer leads.

Whole run of the top
--------------------

``make THREADS=4 SIGNOFF_FLAGS=--record signoff-top`` on the files of
cbfee63 gave SIGNOFF PASS with 30 checks in 50 minutes, and
wrote the top's figures to runs/signoff.csv (commit f9092a0). The
partition's figures stayed those of its closure run.

Release run from a clean checkout
---------------------------------

A clean clone of commit f9092a0, with an empty build folder and an empty
home folder, ran ``make THREADS=4 SIGNOFF_FLAGS=--release signoff``: both
levels from the sources to GDS, the partition's release run, the top's
release run, then the project's own checks. It ended with exit status 0
after 120 minutes. Its layouts were the same as the ones above, file for
file (the top's final DEF and the partition's views have the same
SHA-256), and both release runs' record checks matched every figure in
runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ohp_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ohp_top: 31 passed; not applicable: frozen, rebuilt, faults

"levels" does not apply to the partition, which holds no level of its
own; no ``[[fault]]`` is listed in either configuration, so "faults" does
not apply; "frozen" and "rebuilt" list nothing. signoff/pending is empty.

=======================================  ===================  ===================
figure                                   ohp_port             ohp_top
=======================================  ===================  ===================
sign-off time (slowest check)            37 min (mutants)     40 min (mutants)
setup slack, slow corner                 +0.455 ns            +0.428 ns
hold slack, fast corner                  +0.079 ns            +0.066 ns
IR drop                                  0.036% VDD,          0.57% VDD,
                                         0.037% VSS           0.11% VDD_SW,
                                                              0.64% VSS
workload power, typical corner           22.09 mW             130.0 mW
die area (goal)                          1,151,672 um2        6,443,551 um2
                                         (1,152,000)          (6,444,000)
coverage, lines and branches             98.1%, 96.5%         96.0%, 93.6%
mutants, all and control                 28 of 30, 20 of 20   27 of 30, 19 of 20
DRC                                      590 rules            862 rules and the
                                                              density rules
LVS                                      clean                clean
=======================================  ===================  ===================

Own checks
----------

All 15 steps passed in the release run, in 37 minutes:

=========================  ========  =============================================
step                       time      result
=========================  ========  =============================================
gatesim                    114 s     scan shift through 11 chains, reset, and the
                                     unpowered runs: 4,434 of 4,434 top registers
                                     known, unpowered and powered alike
gatesim-faults             289 s     every fault case fails as it must
check-flat-timing          50 s      no negative slack: setup +0.305 ns (slow),
                                     hold +0.061 ns (fast)
check-clock-slew           3 s       112.7 ps worst (slow), 48.4 ps (fast),
                                     against 150 ps
check-views-timing         86 s      no view optimistic at any pin
check-tm2-spacing          6 s       closest pair 5.000 um
check-antenna-strict       1,322 s   no marker in 31 rules
check-floorplan-figures    5 s       52.5% start, channels 20.16, 19.68,
                                     20.16 um, die skew 0.255 ns (slow)
layout-checks-faults       261 s     every fault case fails as it must
check-upf, -fault          1 s       passes, and fails on its fault
check-clamps, -fault       1 s       passes, and fails on its fault
handoff                    85 s      the hand-off folder and manifest; 18 plain
                                     SDCs give the project's slack at every
                                     endpoint
check-handoff-fault        3 s       fails on a dropped constraint
=========================  ========  =============================================

Not done or still weak
----------------------

- The guard band is a fixed 5 ps, set against the largest optimism that
  the check measured without it (2.0 ps). A later layout of the partition
  with a longer wire from an output's driving cell to its pin could need
  more; the check would fail then.
- The fill is floating metal that the sign-off's own extraction appears
  not to count. Metal3 clears its 35% floor on the die by 1.95 points.
- No die-wide skew bound is specified; the die's skew is 0.255 ns at the
  slow corner.
- The TopMetal2 straps keep exactly the 5 um of TM2.bR.
- In the unpowered simulation 72 flops without a reset in ports 0 and 1
  stay unknown, and the clamps' opening at power-up is not simulated.
- The BIST survivors need a failing SRAM, which the bench can't make.
