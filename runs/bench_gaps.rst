Bench gaps: three faults that passed every test
===============================================

Three one-line faults in the RTL, each visible at the ports of ``ohp_top``,
passed every CI step on cb9e132. No RTL changed. The bench gained a test
for each (467126b, 674eead), and CI now runs the top's testbench in the
simulator as well as in the sign-off's Verilator (91a1a3e). The layouts
are those of release 1.4, byte for byte.

The faults
----------

=========================================  ============================================
fault                                      why every test passed
=========================================  ============================================
``ohp_pointer_lane.sv:69``, the majority   every justification in the pointers run
vote counts bit 1 twice and not bit 0      inverted all five I or D bits, so no vote
                                           came near its threshold
``ohp_aps_group.sv:305``, the status       bits 31:24 of the status word are then
word's default assignment removed          never driven. APB reads of them are
                                           undefined, but the change flag compares
                                           the whole word, so in four states it and
                                           IRQ_STATUS bits 5:4 are unknown almost
                                           every cycle. Verilator holds the bits at
                                           0, and CI ran the top's bench only there
``ohp_march.sv:49``, the ascending         the SRAMs start all zero in two states and
elements stop at word 254                  unknown in four, where a compare flags
                                           nothing, and the descending elements still
                                           leave word 255 at 0
=========================================  ============================================

The tests
---------

The pointers run sends close votes on 20 single STS-1s of port 0 at frames
where an adjustment is allowed. Each of the ten patterns of two inverted I
bits and of two D bits must leave the pointer where it is, and in the next
frame each of the ten patterns of three I bits and of three D bits must be
taken. A channel pairs an I pattern with a D pattern, so that a false
adjustment and a missed one cannot cancel, and the 20 channels are read
every frame.

The mbist run times its first BIST run from the start write to
``mbist_done`` (2,559 cycles), and cuts the next with a core reset at six
tenths of that time, between March C-'s two descending elements, when the
upper words hold ones. The run after the cut must test all ten SRAMs with
none failed.

The direct APS testbench watches every test for an unknown change flag,
selector output, K byte or status bit 23:0, and requires each group's flag
to rise within three edges of a change and to be low after four steady
edges. The aps_mode run clears IRQ_STATUS bits 5:4 while neither group
moves and requires them to stay 0 with ``irq`` low, and each mode change
to set exactly its own group's bit.

Each test was run on the RTL and on a copy with one fault, from a clone
with the new tests, in ``make sim-aps-direct``, ``make sim`` and the
sign-off's bench (``signoff run --only bench``):

=============================  ====================  ============================  =====================
fault                          ``make sim``          ``make sim-aps-direct``       sign-off bench
=============================  ====================  ============================  =====================
majority vote                  pointers fails,       passes                        pointers fails
                               26 of 932 checks
status word default            aps_mode fails,       11 of 11 tests fail           passes (two states)
                               8 checks
march stops at 254             mbist fails, all ten  passes                        mbist fails
                               SRAMs failed
none                           12 of 12 pass         11 of 11 pass, 3,944 checks   12 of 12 pass
=============================  ====================  ============================  =====================

Typical lines on the faulty copies::

    check 618 frame 13 word 5000: read port 0 STS1 34 = 00000202, expected 00000201 mask 00001fff: FAIL
    check 3056 frame 18 word 2000: counter port 0 index 56 rose by 25, expected 26: FAIL
    check group 0 FS-R held: no group change flagged: read IRQ_STATUS = 000004Xf, expected 00000000 mask 00000030: FAIL
    ERROR [...] cycle 8: unknown output: change xx switch 0000 bridge 0101 pass 00 k1 00000000 k2 04040404 ...
    check all ports enabled, after the cut run: tested SRAMs 3ff (expected 3ff), failed 3ff: FAIL

The second fault shows only in four states, so ``make sim`` is now a CI
step (about 2 minutes).

Recorded runs
-------------

Both whole runs were made in the flow's order by ``make THREADS=4
SIGNOFF_FLAGS=--record signoff`` on the files of 91a1a3e (90 minutes), on
layouts built again in an empty build folder. The final DEFs are byte-identical to release 1.4's, and
every recorded figure came out as release 1.4's, so runs/signoff.csv did
not change.

=================================  ==============================  ==============================
figure                             ``ohp_port``                    ``ohp_top``
=================================  ==============================  ==============================
verdict                            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, slow / hold, fast           +0.573 / +0.085 ns              +0.549 / +0.100 ns
DRC                                862 rules, no marker            862 rules and density, no
                                                                   marker
LVS                                clean                           clean
mutants                            27 of 30, 19 of 20              26 of 30, 19 of 20
coverage, lines / branches         98.8% / 97.6%                   96.6% / 94.9%
bench, 12 runs in Verilator        37.9 s                          44.1 s, beside the own checks
=================================  ==============================  ==============================

The top's bench printed the note "the runs took 44 s in all; over 40 s
makes gatesim and mutants slow". The runs shared the machine with the own
checks. Run one after another on an idle machine, the twelve runs took
31.2 s before the new tests and 32.2 s after. The 15 own-check steps
passed beside the top's run, and flat timing (+0.421 / +0.092 ns) and the
layout fault cases after it.

The sign-off's mutant draws hold none of the three faults. The
partition's holds another one on line 49 of ``ohp_march.sv``
(``address == 8'd255`` stuck at 1), which the mbist run catches.

Not checked
-----------

* The cut leaves ones in the upper half of each SRAM only, so an
  ascending element that misses a word of the lower half would pass.
* The quiet window of the aps_mode run reads APS_STATUS at its two ends
  only; a status change and its return inside the window would not show.
* The close votes invert I bits alone or D bits alone, so the rule's
  condition on the other vote is not tried, and they run on single STS-1s,
  not on a concatenated master. The eight justifications in frame 17 are
  read once.
* The reference model lets a new pointer end a run of invalid pointers
  toward LOP-P, where the RTL counts it as one of the eight. No run mixes
  the two, so the difference is neither tested nor settled against GR-253.
