Power fixes of release 1.1
==========================

Release 1.0 drew 130.0 mW on the bench's workload at the typical corner:
four partitions at 22.09 mW and 41.7 mW in the top's own cells. The goal
for release 1.1 is at most 117.0 mW for the die, with every target of the
specification held. The run record Power breakdown of release 1.0 found
the causes: in each partition the registers took 12.6 mW and the clock
network 8.0 mW, against 1.5 mW of logic. Most of it went to registers that
are clocked every cycle and change a few times a frame, to the main tree
that clocks them, and to the D pins of gated banks whose inputs toggled
every cycle. This record gives each fix, what it gained on its own, and
the result of all of them together.

Every power figure is the sign-off's power check (``power_mw``, typical
corner, the ``+test=workload`` run on the final netlist with its
extraction), run with ``--only power`` on a layout of the change, unless a
row names a whole run.

Fixes and their gains
---------------------

Each change was laid out and measured alone against release 1.0, so the
gains overlap where two changes act on the same clock tree. The RTL
changes are listed by unit in the specification, section RTL freeze.

=============================================  ====================  ==============  ================
fix                                            where                 partition       top's own cells
=============================================  ====================  ==============  ================
release 1.0                                                          22.09 mW        41.68 mW
clock tree built to 125 ps in place of 100 ps  layout, both levels   20.47 mW        40.47 mW
pointer capture, lanes and merge               partition RTL         16.31 mW
BIST, DCC, counters, events, registers,        partition RTL         18.15 mW
outputs
receive path (framer, B1, B2, descrambler)     partition RTL         20.29 mW
BIST, capture registers, APS first stage,      top RTL                               34.57 mW
counter engine, register file
framer region as one unit (with the 125 ps     layout, partition     21.04 mW
tree)
=============================================  ====================  ==============  ================

Clock tree. The tree builder sizes its leaf drivers to the clock slew that
the flow asks for. At 100 ps 229 of the partition's 274 leaf drivers on the
ungated tree were ``buf_8`` for at most eight sinks. At 125 ps most are
``buf_2`` and ``inv_4``, and the leaves took 3.1 mW in place of 4.6 mW. The
worst clock pin of the die then read 124.5 ps at the slow corner
(``make check-clock-slew``), against the 150 ps limit, and the sign-off's
slack stayed at +0.415/+0.057 ns (partition) and +0.431/+0.069 ns (top).
Two other settings of the tree were tried and not taken. Cells every
320 um in place of 160 um in the partition gave 22.35 mW, more than
before, because the tree builder then used ``buf_16`` at the leaves. The
cluster size stays at 8, the cells' fanout limit. The non-default rule was
left as the tree builder sets it (about 1% of the partition's clock wire
and 45% of the top's), and its effect on power was not measured.

Pointer. ``capture_data`` loaded the word stream in every cycle, so the
D pins of the lanes' 2,496 bank registers toggled though their gates were
open in 0.1% of cycles. It now loads only with the H1 and H2 words. A bank
gate per lane, open during a capture or a walk, and one over the merge
stop those trees as a whole, and take 312 gate clock pins off the main
tree.

BIST and the rest of the partition. One gate over both march engines
stops 144 registers that ran every cycle with the BIST idle. The DCC's
write data and addresses, the event unit's persistence copies, the port
registers' read data and the partition's counter and event outputs load
only when their value is used or changes, and a gate stops the event
FIFO's control between events. A split of the counters' idle timer, so
that its upper bits stepped on the carry alone, was measured in this row
and later taken back (see Mutants).

Receive path. The framer's 32-offset search ran on every valid word. It
now runs out of frame and at the word counts of the A1 and A2 bytes in
frame, and holds its window still otherwise. OOF and LOF are declared
exactly as before: the old and new receive paths were compared side by
side in the simulator over 40 seeds of 1.5 million cycles, with bit slips,
A1/A2 errors and runs of zeros, and no output differed in any cycle. B1
folds each word to a byte before it accumulates, and B1, B2, the
descrambler and the receive register load on valid words and at their
bytes only. ``word_data`` in the descrambler still loads in every cycle,
because ``dsc_data`` must not change in a gap.

Top. One gate stops the BIST controller and both march engines between
runs (217 registers). Synthesis infers no gate on the capture registers of
the partitions' outputs, because their enables come straight from the
partition pins, so 20 gates in the RTL load them with their valid bits.
The APS first stage, the counter engine's operands and the register file's
``defects_previous`` load only when they change or are used. The top's
figure was measured with two more gates in the APS groups, which were
then taken out again (see Mutants), so the final RTL gives the top about
1 mW more than this row.

SRAMs. The kit's SRAM models draw no clock power while MEN, WEN and REN
are low, and the wrappers hold them low between accesses. The SRAMs took
0.3 uW per partition on the workload, so nothing was changed there.

The framer region is not a power fix (run record Framer region). On the
same RTL and tree, the partition drew 0.57 mW more with it, all of it in
the ungated tree's leaves, where the tree builder chose 77 ``buf_8`` in
place of 3.

Together
--------

All the fixes together were laid out at both levels with
``make THREADS=4 finish-top`` and measured by the partition's whole
sign-off run with ``--record`` (``make THREADS=4 SIGNOFF_FLAGS=--record
signoff-port``) and the top's power and slack checks (``signoff run
signoff/ohp_top.toml --only power,ir`` and ``--only slack``, with the
partition's routed views). The top's whole sign-off run has not been made
on these layouts yet.

======================================  ================  ================
figure                                  release 1.0       release 1.1
                                                          candidate
======================================  ================  ================
partition, ``power_mw``                 22.09 mW          10.60 mW
partition, clock network                8.01 mW           4.30 mW
partition, registers                    12.56 mW          4.94 mW
partition, logic                        1.52 mW           1.35 mW
top's own cells                         41.68 mW          34.71 mW
die, ``power_mw`` of ``ohp_top``        130.03 mW         77.09 mW
top IR drop, VDD / VDD_SW / VSS         0.57 / 0.11 /     0.37 / 0.05 /
                                        0.64%             0.59%
partition setup / hold, sign-off        +0.455 / +0.079   +0.406 / +0.091
top setup / hold, sign-off              +0.428 / +0.066   +0.349 / +0.101
======================================  ================  ================

The die's goal of 117.0 mW, set in the top's sign-off configuration, is
met with 39.9 mW to spare: the die draws 40.7% less than release 1.0. A
partition saves 11.5 mW, four times over, and the top's own cells
6.97 mW. The largest single gain is the pointer's (5.8 mW a partition
alone), and the clock tree's leaf sizing adds to every other fix, because
each of them removes sinks from the ungated tree.

Not every target holds on these layouts yet. Flat timing (``make
check-flat-timing``) reads +0.247 ns of setup at the slow corner, under
the +0.30 ns to keep, on a reset recovery path inside the top from
``region_release[3]`` to the counter engine's ``pend_base`` registers,
which the sign-off's slack check reads at about 0.1 ns more because it
does not scale the wires' resistance. The worst clock pin reads 140.9 ps
of the 150 ps limit. The smaller cell area narrowed both dies (section
Open points). All 15 steps of the own checks passed.

Open points
~~~~~~~~~~~

- The floorplan sizes each die from its cells, so the partition is
  0.96 um and the top 3.84 um narrower than in release 1.0, and the top's
  supply taps moved. The feed points of the top's IR check were read again
  from the grid stage.
- The top's whole sign-off run was not made on these layouts.
- Flat timing misses its setup margin, as above. The run record Release
  1.1 gives the fix and the release layouts' figures.

Mutants
-------

The changes add clock gates and enables that the locked bench sees only
through their outputs. The sign-off replaces a mutant that a proof shows
to change no output, which covers most stuck gate enables. Two changes
left mutants that change an output the bench never observes, and both were
taken back, because no test can be added to the locked bench:

- the counters' idle timer split: its carry term inverted keeps the
  timer from ever forcing a transfer, which needs the line out of frame
  for 32,768 cycles (survivor 8 of the top's draw, which then caught 25 of
  30, under the bar of 26);
- two gates in each APS group, on ``status_previous`` and the clear of
  ``wtr_count``, whose compares left survivors that brought the top to 25
  of 30.

On the final RTL the partition's draw catches 27 of 30 and 19 of 20 in
control logic, and the top's 26 of 30 and 20 of 20; coverage is 98.2%
of lines and 96.9% of branches in the partition and 96.1% and 94.2% at
the top. The survivors, none of them a target miss:

=========  ===========================================  =================================================
level      survivor                                     why the locked bench does not catch it
=========  ===========================================  =================================================
partition  ``u_bist.section_fail`` stuck at 0           needs a failing SRAM (as in release 1.0)
partition  ``u_b1_check.previous_complete`` stuck at 1  the first in-frame frame after a reframe, whose
                                                        B1 the interface leaves open (as in release 1.0)
partition  ``u_rx_path.good_frame`` never reset         unchanged code, newly drawn: the register loads
                                                        before anything reads it
partition  the merge gate's reset term stuck at 0       power and simulation only: the bench's reset has
(control)                                               a falling edge, so the registers behind the gate
                                                        take it without the gate
top        a march engine's ``second_op`` stuck at 1    the engine then only writes, which a good SRAM
                                                        never shows
top        ``u_regs.defects_previous`` never reset      as in release 1.0
top        the APB request and reset synchronizers'     as in release 1.0
           first stages never reset
=========  ===========================================  =================================================

