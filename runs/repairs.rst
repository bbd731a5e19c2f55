Functional repairs: RTL, tests and new layouts of both levels
=============================================================

Simulation against the interface found five functional faults in the
RTL of release 1.2: one in the port counters, one in the B2 check, two in
the APS controller and one in the APB bridge. Each was repaired at its
cause (3055cc1, 37fe5d1), and each has a test that fails on the RTL of
release 1.2 (bdaea67) and passes on the repair. The specification's
section RTL freeze lists the repairs. The RTL reaches both levels, so both
were laid out again from synthesis on, with the flow and settings of
release 1.2, and both whole sign-off runs were made again::

    make THREADS=4 SIGNOFF_FLAGS=--record signoff-port
    make THREADS=4 SIGNOFF_FLAGS=--record signoff-top
    make THREADS=4 own-checks-layouts
    make THREADS=4 own-checks-signoff

No ECO or metal change was made, so no ECO script or patch is left over.

Faults and tests
----------------

==================  ====================================================  ==========================================
fault               cause and repair                                      test, and what it read on bdaea67
==================  ====================================================  ==========================================
counter 62 counts   the counter's frame accumulator had the default       run ``counts``: both DCC buffers of ports
a dropped section   width of 2 bits and saturated at 3, where two         0 and 1 made full, counters 62 and 63
DCC word that       section words (four bytes) are dropped in every       checked byte for byte each frame;
spans two frames    other frame; it is 3 bits wide now                    ``counter 62 rose by 3, expected 4``
as one byte
B2 of the frame     the sums were cleared, and a frame marked complete,   run ``counts``: errors on both sides of
after the one in    only at an in-frame word 0, which the frame in        the rule after framing and after a
which OOF clears    which OOF clears never has; the sums now restart at   reframe, every frame's rise of counters
is lost             every word 0 of the framer's count, and a frame is    48, 49 and the STS-1s with errors, and of
                    complete when every word that B2 covers arrived in    the BER window count; ``counter port 0
                    frame                                                 index 5 rose by 0, expected 1``
a new hold-off      ``fail`` and ``degrade`` were recomputed each cycle   run ``aps_holdoff``: a hold-off of five
time drops a fail   from a count that had stopped at the old hold-off;    ticks written while the reset's fails
or degrade that     one that is passed on now holds itself until it       and LOS on both working lines are acted
is acted on         clears                                                on; ``group 0 outputs changed 3 times``.
                                                                          ``make sim-aps-direct``: the same for a
                                                                          fail and a degrade; ``group 0 left SF-W
                                                                          in 33 of the 80 cycles``
APS_STATUS bit 23   the 1+1 far-end decode set no error for WTR and       run ``aps_holdoff``: K1 0x40 and 0x60 on
misses two codes    EXER off channel 1                                    group 0, 0x11 and 0x40 on group 1;
                                                                          ``read APS_STATUS0 = 00400440, expected
                                                                          00800040``. ``make sim-aps-direct``: 28
                                                                          received K1 values
a core reset that   the pclk status synchronizer was cleared by the core  ``make sim-bridge``: core resets at nine
meets an APB        reset between pclk edges and drove the state          phases of eight pclk periods of a write,
access can hang     machine directly, so ``apb_state`` and ``request``    and the split of ``apb_state`` and
the bus             could take the fall at different edges; both          ``request`` forced at the accepting edge,
                    synchronizers that the state machine reads are now    in APB_REQUEST and in APB_WAIT; ``no
                    reset by presetn alone, and ``request`` is cleared    pready after 2002 pclk cycles`` in all
                    in every state without a request in flight            eight forced cases
==================  ====================================================  ==========================================

The same causes were looked for elsewhere:

* Every other counter width was held against the most that one
  accumulation (a frame, or a 32,768-cycle move out of frame) can collect:
  B1 8, B2 384, REI 255, the pointer counts 48, line DCC 12 bytes (three
  words), events at most 2. All hold.
* The B1 check marks a frame complete only when every word from word 0 on
  arrived in frame. That is the rule the interface now gives (B1 from the
  frame after B2's first), so it was left as it was.
* The bridge's second synchronizer, of the ``rst_core_n`` pin, had the same
  structure at the ``apb_pslverr`` decision. It now reads the release of
  the core reset synchronizer through a two-flop synchronizer reset by
  presetn. The raw pin as its data input would have been an endpoint with
  no clocked arrival, which the floorplan stage's constraint check
  stopped on::

      Warning: There is 1 unconstrained endpoint.
        u_apb_bridge.u_core_pin_sync.meta$_DFF_PP0_/D

* The wait-to-restore count is compared with the time in force, so a
  shorter time written while it runs ends it sooner. It acts on no
  standing condition, so it was left as it was. The ring's far-end decode
  flags every code that a ring never sends and needed no change.

The crossing entry that argued for the core reset clearing the pclk
status synchronizer went, since no pclk register is reset by that reset
now, and the release of the core reset synchronizer into pclk is listed
as a two-flop synchronizer. Its first entry was limited to the functional
and BIST modes, and the shift mode's crossings check found it unlisted;
it now holds in every mode.

What failed on the way
----------------------

* The partition's first whole run failed its lock check: the APS tests
  had been added to the APS unit testbench, which is a locked file. They
  moved to a unit testbench of their own (tb/ohp_aps_direct_tb.sv), and
  the locked file is as it was.
* The top's first whole run caught 25 of 30 mutants (83.3%, bar 85%). The
  mutant draw follows the RTL, and this one drew DNR's error stuck at 1 in
  group 1's 1+1 decode, which no run could see. The ``aps_holdoff`` run
  now reads group 1's status with DNR on channel 1; with that mutant put
  into a copy of the RTL it fails::

      read APS_STATUS1 = 00c00511, expected 00000010 mask 008000f0: FAIL

Recorded runs
-------------

Both whole runs were made with ``--record`` and without ``--only`` on the
files of a4ab74f. The layouts are those of the RTL of 37fe5d1: the later
commits change the testbench, the model and the documents, and the final
DEFs came out byte-identical each time the layouts were built again.

=================================  ==============================  ==============================
figure                             ``ohp_port``                    ``ohp_top``
=================================  ==============================  ==============================
verdict                            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, slow / hold, fast           +0.573 / +0.085 ns              +0.462 / +0.119 ns
DRC                                862 rules, no marker            862 rules and density, no
                                                                   marker
LVS                                clean                           clean
IR drop                            VDD 0.041%, VSS 0.039%          VDD 0.39%, VDD_SW 0.05%,
                                                                   VSS 0.68%
workload power, typical            10.27 mW                        76.65 mW, the die
mutants                            27 of 30, 19 of 20              26 of 30, 19 of 20
coverage, lines / branches         98.8% / 97.6%                   96.6% / 94.9%
DRC time                           20 min                          29 min
=================================  ==============================  ==============================

``make own-checks-layouts`` passed all 15 steps on these layouts. The
worst clock-tree pin of the die reads 131.0 ps at the slow corner, and the
timing ECO's slew repair found nothing to do in either round. The views'
largest optimism without the guard band is 1.4 ps, inside the 4 ps guard.
``make own-checks-signoff`` passed the layout fault cases and failed flat
timing (next section).

Flat timing
-----------

On the first layouts of the repairs (37fe5d1) flat timing read +0.011 ns
of setup (+0.010 ns in the BIST mode) at the slow corner, against the
specification's bar of +0.30 ns, and +0.067 ns of hold at the fast
corner. The check held only 0 until then and passed it; it now holds the
bars (6a88dfd)::

    func   slow      0.011    0.464    0.261    0.350  u_port1/u_rx_path.u_b2_check.parity_previous[6][11]$_DFFE_PP0P_/CLK
    FAIL setup slack func slow: +0.011 ns, 0.289 ns short of +0.30 ns

Every path under +0.30 ns runs from a clamp enable, ``u_regs.enable_high``,
through the clamps of port 2 or 3 to their ``dsc`` outputs. The register
sits beside the register file, 1,200 to 2,200 um west of the clamps, with
16 cells on the path, five of them hold buffers of the output, and its
clock arrives at 3.421 ns. Flat timing takes the output budget from a
register near the mean arrival of the whole die (2.974 ns here), and the
top's sign-off from one near the mean of the top's own registers, so the
same path reads +0.464 ns there. The tree builder balances each partition
pin by its view's longest clock tree path, which left the partitions'
registers 0.17 ns ahead of the top's on the routed wires (3.106 against
3.274 ns), against 0.11 ns in release 1.2 (2.588 against 2.702 ns), and
the die about 0.5 ns later in all:

======================================  ====================  ====================  ========================
clock tree, slow corner                 release 1.2           first layouts         partition pins delayed
======================================  ====================  ====================  ========================
partition tree at its own tree stage    1.54-1.68 ns          1.71-1.85 ns          1.71-1.85 ns
top tree at its tree stage (estimate)   0.69-2.51 ns          1.14-3.16 ns          1.14-3.16 ns
top tree cells                          1,149                 876                   876, and 4 delay buffers
registers of the die after the pin      2.49-2.88 ns          2.99-3.57 ns          3.09-3.55 ns
mean, partitions / top                  2.588 / 2.702 ns      3.106 / 3.274 ns      3.192 / 3.266 ns
skew over the die's registers           0.392 ns              0.572 ns              0.455 ns
flat timing, setup / hold               +0.340 / +0.082 ns    +0.011 / +0.067 ns    +0.164 / +0.087 ns
======================================  ====================  ====================  ========================

The release 1.2 figures are from its layouts built again from 243090f in
this session, which reproduced its skew exactly. The last column is the
trial of the partition pins below.

A trial of the tree stage delayed each partition's clock pin with buffers
beside it until the pin lay no more than the view's middle clock path
(1.831 ns) ahead of the top's registers' mean on the stage's estimate
(e1bad9a). One ``buf_8`` at each pin took them from 1.87-1.94 to
1.77-1.83 ns ahead. The trials, each a full top layout:

==================================  ============  ============  ================  ==========
top layout                          flat setup    flat hold     worst clock pin   die skew
==================================  ============  ============  ================  ==========
first layouts (37fe5d1)             +0.011 ns     +0.067 ns     131.0 ps          0.572 ns
clamp enables fenced                +0.207 ns     +0.028 ns     165.5 ps, root    0.508 ns
partition pins delayed (e1bad9a)    +0.164 ns     +0.087 ns     136.3 ps          0.455 ns
both                                +0.248 ns     +0.070 ns     164.8 ps, root    0.359 ns
==================================  ============  ============  ================  ==========

Flat setup is the worse of the functional and BIST modes. Holding each
clamp enable register in a 40 um box above the middle of its port's clamp
rows shortened the path to 9 cells, but both times it moved
the tree's root so far from the ``clk_core`` pin that the port's net read
165 ps, over the 150 ps limit, and the ECO cannot size a port. It was not
kept. With the partition pins delayed alone, flat setup still missed the
bar by 0.136 ns on the same paths, and the top's whole sign-off run on
that layout failed its electrical check on one net, which the layout's
repair had left::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_event_log.u_sram.u_macro/A_DIN[23] 0.9176 ns (at most 0.5952)

That net was not traced, so the trial was taken back (3da76de), and the
layouts stay those of 37fe5d1, with flat setup at +0.011 ns. The ECO
judges port paths on the top's own references and does not see the miss. The
top's flow was then changed to judge its port budgets as the die reads
them, and the top laid out again (run record Port budgets of the top's
flow).

Against release 1.2
-------------------

=================================  ==============================  ==============================
figure                             release 1.2 (243090f)           these layouts
=================================  ==============================  ==============================
partition setup / hold             +0.411 / +0.099 ns              +0.573 / +0.085 ns
top setup / hold                   +0.821 / +0.109 ns              +0.462 / +0.119 ns
flat timing setup / hold           +0.340 / +0.082 ns              +0.011 / +0.067 ns (missed)
worst clock-tree pin               147.4 ps                        131.0 ps
views' largest optimism            0.9 ps                          1.4 ps
die power / partition              76.82 / 10.38 mW                76.65 / 10.27 mW
top IR drop, VSS                   0.73%                           0.68%
partition cells after synthesis    18,095                          18,134
top cells after synthesis          12,784                          12,767
=================================  ==============================  ==============================

Not checked
-----------

* RTL simulation gives every register the same edge, so the bridge's
  split can only be forced. The bridge testbench forces it by the names
  of the state register, ``request`` and the state enumeration.
* The top bench reads B1 and B2 through the counters and the BER window
  count; ``st_b2_errors`` lies inside the die, where the sign-off keeps
  the testbench out.
* A degrade with a hold-off is tested in the unit testbench only, not
  through the BER monitor at the pins.
