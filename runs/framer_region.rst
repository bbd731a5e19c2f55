Framer region: the framer placed as one unit
============================================

The partition's framer sits at the south centre, over the receive pins. In
release 1.0 its placement region was a fixed 400 x 300 um box that held the
framer's 325 registers and nothing else. The placer keeps other cells out of
a region, so the framer's compare and shift logic landed outside it and
about 100,000 um2 of rows inside it stayed empty (17% full against 56% in
the rest of the core).

The placement script now puts the framer's registers, its logic and its
clock gates into the region's group, and sizes the region at run time from
their cell area at the placement's target density. Nothing in it is a fixed
cell count, so the region follows the framer RTL as it changes. The
partition's utilization (52.3% at the start), outline and pins are
unchanged. The region is removed again before the clock tree is built,
because tree cells and repair buffers join no group and the placer keeps
them out of a region: on a first trial the framer's gates drove their
registers from outside it, five gated nets read 0.155 to 0.171 ns of slew
at the estimate and the tree came out with 231 ps of skew. The figures
below come from the whole sign-off run of the partition with the power
changes of release 1.1 (``make THREADS=4 SIGNOFF_FLAGS=--record
signoff-port``).

How the cells are chosen
------------------------

Registers are found by name (``u_rx_path.u_framer.*``). Synthesis leaves
the framer's logic cells anonymous, so we find them by structure on the
scan-swapped netlist. A cell counts as a register when it has a clock pin
and no gated clock output, which makes a clock gate a logic cell. We walk
backwards through logic cells from the input pins of every register and
SRAM and from every output port, stopping at registers, SRAMs and input
ports. A logic cell that is reached from framer registers and never from
anything else belongs to the framer. This picks up the search and shift
logic between framer registers, the logic from the ``rx_`` pins into them
and the framer's 20 clock gates with their enables. The 81 cells that also
feed another unit stay out.

The script stops when no framer register matches, when no logic cell is
found, when the framer takes over a quarter of the partition's cell area,
or when the region would not fit in the south half of the core. The first
three were each seen to stop a run, with patterns that matched nothing,
only ``release_q`` and all registers.

Region size
-----------

On the partition of this run the framer is 294 registers and 905 logic
cells, 27,726 um2 at placement. At the target density of 0.59 the region
is 301.9 x 155.0 um on the core's south edge::

    Placement: rows 49.3% full, target density 0.59
    Placement: framer 294 registers and 905 logic cells, 27726 um2, region 301.9 x 155.0 um at 59%

The region is twice as wide as it is high, so that it lies along the south
edge over the receive pins.

``make check-floorplan`` now also checks that every framer register and
some logic are in the group, that every group cell lies in the region, and
that the region is at least as full as the rows outside it. On the release
1.0 placement it fails::

    FAIL  framer region 17.4% full, rows outside it 55.9%

Results
-------

Framer figures are taken from the final database by the same structural
rule, which on the routed netlist also takes in the repair buffers and the
clock tree cells that feed framer registers only. Wire length is the
routed length of signal nets. Framer slack is the final stage's timing on
paths ending at framer registers. Release 1.0's figures were read with the
flow's extraction of that time (2 ohm vias, fill counted), this run's with
the sign-off's way of extracting (run record Timing correlation), and the
framer's RTL changed in between (power changes of release 1.1: 294
registers in place of 325), so the slack rows compare layouts, not the
region alone. Power is the sign-off's on the workload at the typical
corner, summed over the framer's instances.

============================================  ==============  ==============
figure                                        release 1.0     release 1.1
                                                              candidate
============================================  ==============  ==============
region                                        400.0 x 300.0   301.9 x 155.0
region fill, final cells                      17.3%           63.7%
cells inside the region (framer's own)        352 (349)       1,433 (1,337)
framer cells, final netlist                   1,456           1,367
framer cells outside the region               1,107           30
wire, nets among framer cells alone           64,050 um       48,741 um
wire, all nets touching the framer            102,258 um      86,566 um
framer worst setup, slow corner               +2.044 ns       +1.765 ns
framer worst hold, fast corner                +0.144 ns       +0.128 ns
framer power                                  3.194 mW        2.461 mW
partition power                               22.086 mW       10.595 mW
============================================  ==============  ==============

The framer's worst hold is a scan path into ``u_rx_path.u_framer``'s
aligned words, because the chains are stitched by location. On the same
RTL of release 1.0 and the 125 ps clock tree, the region raised the
partition's power from 20.47 to 21.04 mW, all of it in the leaves of the
ungated tree, where the tree builder chose 77 ``buf_8`` in place of 3
(run record Power fixes of release 1.1). That cost is not understood yet.

Placement seeds
---------------

No path through the framer limits the partition. Its worst paths moved by
up to 0.24 ns from one placement seed to the next, so the spread was
measured, with the flow's extraction of that time, on the release 1.0 RTL.
Final setup slack at the slow corner:

========  ==============  ==============  ==============  ==============
seed      release 1.0     4:3 region      2:1 region      3:1 region
========  ==============  ==============  ==============  ==============
1         +0.479          +0.326          +0.337          +0.307
2         SRAM clock      +0.164          +0.334          +0.303
3         +0.392          +0.352          +0.204          +0.423
4         +0.235          +0.277          +0.432
5         SRAM clock                      +0.311
6         +0.395                          +0.356
7 to 12                                   +0.248 to
                                          +0.395
========  ==============  ==============  ==============  ==============

"SRAM clock" marks runs that stopped at the clock tree stage, because the
SRAMs' clock pins came out 0.153 to 0.156 ns from the registers' mean
arrival, over the 0.15 ns bound. Release 1.0's +0.479 ns was the best of
its own draws. The flow keeps the placer's default seed, and no seed is
picked for its result: a seed that wins on one netlist says nothing about
the next one.

Open points
-----------

- The region costs about 0.6 mW in the ungated tree's leaf drivers, whose
  cause was not found.
- The script's stop for a region that does not fit the core was never
  triggered.
