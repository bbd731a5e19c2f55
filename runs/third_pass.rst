Third pass: timing ECO, shared layout procedures and the strict antenna check
=============================================================================

The second pass signed off both levels. This pass changed no RTL. It added
the timing ECO stage to both levels' flows, moved the procedures that the
two levels' layout scripts repeated into shared files, made the partition's
nominal SPEF independent of the order in which make builds the views, added
a strict antenna check of the merged top to ``make signoff``, and gave the
testbench a race that the partition's last surviving control mutant could
not pass. The whole sign-off of both levels then ran again::

    make THREADS=4 finish-port views-port finish-top
    signoff run signoff/ohp_port.toml -j 4 --out build/signoff/ohp_port.full --record
    signoff run signoff/ohp_top.toml -D partition_views=build/ohp_port/layout/routed \
        -j 4 --out build/signoff/ohp_top.full --record
    make THREADS=4 own-checks

The partition's run used the files of commit acc6c52 and the top's those of
c8720d2, which differ from acc6c52 only in the top's ECO margin and the
specification.

Layout unchanged
----------------

Both levels were rebuilt from synthesis after the layout scripts were
reorganized, and every DEF, netlist, LEF, Liberty, SPEF, guide and report
came out byte-identical at four threads, with the GDS files equal by stream
comparison. The first try did not: the partition found 7 setup violations
after the clock tree where it had found 4. The constraints set their own
``setup_margin`` each time they are read, and the moved repair code read
the flow's margin after a constraints read had overwritten it, so repair
ran at 0.25 ns instead of 0.05 ns. The flow's margins now have names of
their own.

The one file that changed is the partition's nominal SPEF, which flat
timing reads. Every corner's view session wrote it, and the extraction
differs in a few values with the corner loaded, so the file depended on
which session make ran last. Only the slow session writes it now.

The ECO stage judged both levels clean and passed the routed databases
through unchanged (the run record "Timing ECO, repair path" has its repair
path on a copy of the partition):

==========  =======================  =======================
level       flow setup, slow corner  flow hold, fast corner
==========  =======================  =======================
ohp_port    +0.206 ns (margin 0.05)  +0.093 ns (margin 0.03)
ohp_top     +0.513 ns (margin 0.1)   +0.083 ns (margin 0.03)
==========  =======================  =======================

Whole runs
----------

Both runs gave SIGNOFF PASS, the partition with 28 checks in 41 minutes and
the top with 30 in 52 minutes. The figures equal the second pass's, but for
the partition's control mutants::

    PASS  mutants      2 of 2 items passed, 2480 s
    SIGNOFF PASS ohp_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ======================  ======================
figure                              second pass             third pass
==================================  ======================  ======================
partition setup / hold              +0.299 / +0.092 ns      +0.299 / +0.092 ns
partition IR drop                   0.048% at 21.06 mW      0.048% at 21.06 mW
partition coverage                  98.1% lines,            98.1% lines,
                                    96.5% branches          96.5% branches
partition mutants                   28 of 30, 19 of 20      28 of 30, 20 of 20
top setup / hold                    +0.438 / +0.065 ns      +0.438 / +0.065 ns
top IR drop, VDD / VDD_SW / VSS     0.90 / 0.11 / 0.85%     0.90 / 0.11 / 0.85%
top coverage                        96.0% lines,            96.0% lines,
                                    93.6% branches          93.6% branches
top mutants                         27 of 30, 19 of 20      27 of 30, 19 of 20
top power (workload, typical)       139.9 mW                139.9 mW
top DRC (862 rules), LVS            clean                   clean
==================================  ======================  ======================

The partition's twentieth control mutant, ``line_commit`` stuck at 0 in the
line DCC buffer's arbitration, lets a register read through in the cycle of
a capture write. The sram run now finds the edge of each line capture write
from the pins and sets window reads up on it (Top-level testbench, section
Line DCC race), and the mutant's reads return the word being written.

Own checks
----------

``make THREADS=4 own-checks`` ran its 14 steps on the same layouts. Twelve
passed with the figures of the second pass: scan shift through all 11
chains, the reset and unpowered simulations, flat timing (+0.210 ns setup at
the slow corner, +0.065 ns hold at the fast one), clock slew, TopMetal2
spacing (closest 5.000 um), floorplan figures, the UPF and clamp checks,
the hand-off views and every fault target but one. The new strict antenna
check failed, and so did its fault target::

    FAIL no antenna report at build/checks/antenna/strict.lyrdb

The deck had run to its end in 28 minutes but saved its report relative to
the GDS's folder, which a relative build folder does not survive, and the
layout tool still exited 0. The parser failed on the missing report, as it
must. With absolute paths (commit 991e2a8) the fault target passed in
3 minutes and the check in 38, with another sign-off running beside it::

    strict antenna deck on ohp_top: 2257 s
    no antenna marker on ohp_top in 31 rules

Clean checkout
--------------

From a clean checkout of c8720d2, ``make THREADS=4 signoff`` rebuilt both
levels from the RTL and ran everything again. Commit 991e2a8, which
touches only the antenna check's make rules, was pulled into the checkout
before its own checks began. It took 158 minutes::

    SIGNOFF PASS ohp_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ohp_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS check-antenna-strict (2260 s)
    14 passed, 0 failed

The record check passed at both levels, so each figure lies within 2% of
runs/signoff.csv.

CI
--

``.ci/run`` on a clean checkout of 991e2a8 passed its 10 steps in 20 minutes
39 seconds, with a sign-off and the antenna check running beside it; the two
levels' bench, coverage and mutant runs, now side by side, took 18 minutes
of that. At 96143a3, with less beside it, CI took 17 minutes 38 seconds,
against 36 minutes for the same runs one after the other in the second pass.
