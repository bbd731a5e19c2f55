APS mode change: RTL repair and a new top layout
================================================

A write to APS_CFG that changes the mode while a command is in effect
made the group act on that command for one cycle under the new mode. The
interface says that such a write clears the command in effect and any
wait-to-restore. A ring node with FS-R on its east span, made
non-revertive unidirectional 1+1, ended on the protection line sending
DNR with no request behind it; a revertive group switched traffic for one
cycle. This record gives the cause, the repair (65b6c4a), the tests, and
the new top layout with the change to the timing ECO that it needed
(203fcf5). The partition did not change.

Cause and repair
----------------

``mode_changed`` in ``ohp_aps_group`` is true in the cycle after the
write. The registers ``command``, ``command_side``, ``rejected`` and
``wtr`` were cleared at the edge that ends that cycle, so in that cycle
``u_linear`` and ``u_ring`` still read the old mode's command, span and
wait-to-restore, and the outputs registered at that edge were the new
mode's answer to them. In non-revertive 1+1 the selector came back as
``selected``, and DNR held it there.

In that cycle the two units now see no command, no span and no
wait-to-restore, and ``last_fail`` reads 0 to them, so no wait-to-restore
starts at the edge that clears it. The status word takes the same cleared
values for bits 16 to 20. Synthesis gives 12,805 cells, 32 more than
release 1.3, and equivalence checking proves the netlist equal to the
RTL.

Tests
-----

=====================================  ======================================================
test                                   what it read on 93bf768, before the repair
=====================================  ======================================================
``make sim-aps-direct``, 8 new tests   8 of 11 failed, each at the first edge that acts on
                                       the new mode: ``switch 01 ... k1 e1e1 ... status
                                       ca050e`` for FS-R to 1+1, then DNR (``k1 1111``) for
                                       the rest of the 300 edges in non-revertive 1+1;
                                       ``k1 d0d0 k2 1911`` from a 1+1 forced switch to a ring
bench run ``aps_mode``                 3 of 37 checks failed: ``2 changes of group 0
                                       outputs``, ``read APS_STATUS0 = 00c00501, expected
                                       00c00400`` and ``2 changes of group 1 outputs``
=====================================  ======================================================

After the repair ``make sim-aps-direct`` passes 11 of 11 tests (150
checks), ``make sim-aps`` 20 of 20 and ``make sim`` all 12 bench runs.
``make sim`` had stopped on the kit's cell models in every run, because it
did not read their UDP file; it now reads the same model list as the
gate-level checks (3190dab).

New top layout
--------------

The RTL reaches the top alone, so the top was laid out again from
synthesis with the flow of release 1.3. The tree builder made a different
trunk: ``clknet_1_0_0_clk_core``, a ``buf_16``, drives two ``buf_16`` 422
and 540 um away, where release 1.3's trunk net was 102 um long. The tree
stage's scaled estimate put it at 121.3 ps, and the ECO's wires at
150.3 ps, 29 ps above the estimate, where the specification's section
Clock slew had found at most 20 ps. The ECO also read 195 ps on the net
from ``clockgate$_67`` to its ``buf_8``: the router had taken that 11 um
connection round 143 um of Metal1 and Metal2, and the net alone, routed
again, read 88.6 ps. Neither driver has a larger size, so the ECO left
both over its 145 ps aim, and the trunk over the 150 ps limit.

The ECO now splits a size 16 driver's net with a ``buf_16`` halfway to
each load over 250 um away, as the tree stage does, and routes a clock
gate's net again. Its first round did both, and the second judged the top
clean.

=====================================  ===================  ===================
top, slow setup / fast hold, ns        release 1.3          new layout
=====================================  ===================  ===================
ECO round 1, before repair             +0.068 / +0.038      +0.114 / +0.067
ECO round 2, before repair             +0.254 / +0.096      +0.421 / +0.103
ECO, after round 2                     +0.322 / +0.116      (clean)
final stage, sign-off's constraints    +0.450 / +0.120      +0.490 / +0.101
flat timing                            +0.322 / +0.092      +0.421 / +0.092
worst clock-tree pin, slow             126.3 ps             142.6 ps
die-wide clock skew, slow              0.553 ns             0.458 ns
=====================================  ===================  ===================

The die's registers now lie 2.97 to 3.43 ns after the pin at the slow
corner. The worst clock-tree pin is a leaf driver of the new tree
(``clkbuf_17_25__f_clk_core``) with 7.4 ps in hand, and the views'
largest optimism without the guard band is 1.6 ps.

Recorded runs
-------------

The top's first whole run, made alone on the files of 203fcf5 with
``make -k -j2 THREADS=4 SIGNOFF_FLAGS=--record signoff-top
own-checks-layouts``, passed its other checks but failed DRC, LVS
and the levels check: no run of the partition had judged its new GDS (the
partition's final stage had run again and written new dates into it), so
the top's DRC looked inside the partition's SRAMs and found 3,072
off-grid ``Metal1`` pin shapes in the kit's ``RM_IHPSG13_1P_BLDRV`` cells.
The runs below were therefore made in the flow's order, the partition
first, by ``make THREADS=4 SIGNOFF_FLAGS=--record signoff`` on the files
of 3293e53 (58 minutes). The partition's figures are those of release
1.3, to the digit.

=================================  ==============================  ==============================
figure                             ``ohp_port``                    ``ohp_top``
=================================  ==============================  ==============================
verdict                            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, slow / hold, fast           +0.573 / +0.085 ns              +0.549 / +0.100 ns
DRC                                862 rules, no marker            862 rules and density, no
                                                                   marker
LVS                                clean                           clean
IR drop                            VDD 0.041%, VSS 0.039%          VDD 0.42%, VDD_SW 0.05%,
                                                                   VSS 0.76%
workload power, typical            10.27 mW                        77.36 mW, the die
mutants                            27 of 30, 19 of 20              26 of 30, 19 of 20
coverage, lines / branches         98.8% / 97.6%                   96.6% / 94.9%
=================================  ==============================  ==============================

All 15 steps of the own checks passed beside the top's run, and flat
timing and the layout fault cases after it::

    mode   corner    setup sign-off     hold sign-off  reference pin
    func   slow      0.421    0.549    0.267    0.336  u_bus_pipe.stage_west[52]$_DFF_PN0_/CLK
    func   fast      2.375    2.290    0.092    0.100  u_port3/u_rx_path.u_framer.encoded_word[15]$_DFFE_PP0P_/CLK
    flat timing: setup at least +0.30 ns and hold at least +0.05 ns in every mode

The top's own cells draw 36.26 mW of the die's 77.36 mW (35.78 mW in
release 1.3). The worst VSS drop lies at an ECO hold buffer at the die's
east end (``hold12156``). CI (``.ci/run``) passed 13 of 13 steps in 19
minutes on a clean clone of 3293e53, with an empty home folder.

Release 1.4
-----------

Release 1.4 is commit ac989ea, whose files differ from 3293e53 only in the
records and generated tables. In a clean clone with an empty build folder
and home, ``make THREADS=4 finish-top views-port`` built both layouts (19
minutes, at 3293e53, while the recorded runs ran; the clone was then
brought to ac989ea, which changes no layout input), and::

    make THREADS=4 SIGNOFF_FLAGS=--release signoff

ended with exit status 0 after 47 minutes: ``ohp_port`` SIGNOFF PASS, 30
checks, record 17 of 17; ``ohp_top`` SIGNOFF PASS, 31 checks, record 18 of
18; the 15 own-check steps beside the top's run and flat timing and the
layout fault cases after it. The release runs' DRC ran 590 rules, since
the sign-off leaves the kit's extra rules out of a release over 10,000
cells; the whole runs above ran them. The final DEFs and the hand-off's
DEF, LEF and Liberty views came out byte-identical to those of the whole
runs.

Not checked
-----------

* A ring that is switched when the mode changes to 1+1 hands its
  ``sel_switch`` to the 1+1 unit as the selector's state; a non-revertive
  group then stays on protection with DNR if the ring was switched for a
  far end's request alone. The interface clears the command and
  wait-to-restore on a mode change, not the selector, and no test covers
  it.
* No test changes the mode with a lockout, an exercise, a manual switch
  to working or a ring pass-through in effect, or writes APS_CFG with bits
  2:0 unchanged; the IRQ_STATUS group bit is not checked across a mode
  change.
* The direct testbench takes the RTL's delay of two edges from the
  configuration to the outputs as given; the interface states no such
  delay.
* The partition's sign-off runs the top's bench with its own list of
  runs, which does not name ``aps_mode``.
* The tree stage's scaled estimate missed the new trunk by 29 ps; the
  ECO's split mended it, but the estimate's bound of 20 ps is not derived
  again.
