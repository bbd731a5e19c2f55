Pielinen-OHP specification
==========================

Pielinen-OHP is the receive-side section and line overhead processor of a
four-port OC-48 add-drop multiplexer, with automatic protection switching
(APS). Each line arrives from its SerDes as 32-bit words on ``clk_core``. A
port partition (``ohp_port``, placed four times) frames the line at any of 32
bit offsets, descrambles it, checks B1 and the 48 B2 bytes, accepts K1/K2 and
S1, interprets the pointers of all 48 STS-1s and captures the section and line
DCC into two SRAMs. The top (``ohp_top``) runs the APS controller for two
protection groups, one B2 BER monitor a port, the performance counters and an
event log (each in an SRAM), the APB3 registers and the memory BIST
controller, and carries the neighbouring cross-connect's 272-bit bus through
exactly three register stages. The block is built in IHP SG13G2 for 133 MHz
at the slow corner (1.08 V, 125 C).

Pins, registers and the exact detection rules are in the interface
description (Pielinen-OHP interface). This page covers how the design works
and why it is sized as it is.

Function
--------

Port partition
~~~~~~~~~~~~~~

Data flows south to north through the partition, one word a cycle while
``rx_valid`` is high. At OC-48 that is 9,720 words in 125 us, or 58% of
the cycles, and the partition accepts a word in every cycle.

1. The receive register sits at the pins. LOS is declared when no good word
   (valid and not all zero) has arrived for 10,000 cycles (75 us, inside the
   2.3 to 100 us that GR-253 allows), and cleared after two good framing
   patterns. LOS is a signal fail like LOF, so a fibre cut that stops
   ``rx_valid`` still reaches the selector.
2. The framer compares the last two valid words (a 64-bit window) with
   F6F62828 at all 32 bit offsets. The hit vector is registered and then
   encoded, the frame state machine (OOF, in frame, LOF) owns the offset, and
   a 64-to-32 barrel shifter aligns the data one stage later. A word counter
   runs from 0 to 9,719 from the frame start.
3. B1 is taken over the aligned scrambled frame, and then the frame-synchronous
   descrambler (x^7 + x^6 + 1) removes the scrambling 32 bits a cycle.
4. 48 BIP-8 accumulators (four updated each word) check B2 per STS-1. M1
   gives REI-L.
5. K1/K2 are accepted after three equal frames and S1 after eight. AIS-L and
   RDI-L come from K2 bits 6 to 8 over five frames.
6. H1 and H2 of every STS-1 are captured into a buffer banked by lane. H3 is
   not needed for interpretation and is not stored. After the last H2 byte,
   ``POINTER_LANES`` interpreter lanes walk the 48 channels. Lane ``l`` owns
   channels ``l``, ``l + lanes`` and so on, with its own bank and per-channel
   state, so each lane has one read port and the lanes share nothing. A merge
   step then builds a 48-bit concatenation map in STS-1 order, copies each
   master's pointer, AIS-P and justifications to its slaves, and turns any
   slave's LOP-C into LOP-P of the whole group. Each lane takes about four
   cycles a channel, so the pointers settle about 200 / lanes cycles after
   the last H2 byte reaches the pins.
7. Section DCC (D1 to D3) is packed into 16-bit words and line DCC (D4 to
   D12) into 32-bit words, written as circular buffers into a 256x16 and a
   256x32 SRAM with an overflow flag. Capture writes have priority over
   register reads of the same SRAM.
8. The descrambled words leave on ``dsc_`` with frame markers, registered at
   the north pins.

The partition also holds its register slice, the counter-increment stream
(``pm_``), the event stream (``ev_``), the status outputs to the top (``st_``)
and a BIST engine for its two SRAMs.

Counters and events
~~~~~~~~~~~~~~~~~~~

Per-STS-1 B2 errors and justifications could give 48 counter updates a port
in about 100 cycles, which no single-port SRAM absorbs. Each port therefore
accumulates its 64 counters over a frame and drains the non-zero ones to the
top at most once in 16 cycles. The top's counter SRAM runs a fixed schedule
of 16 cycles: each port has a read and a write slot (cycles 2p and 2p+1), and
cycles 8 to 15 are kept for register accesses. Four ports with aligned frames
then use half the SRAM's cycles, software reads always find a free slot, and
no update waits behind a read. A port's 64 updates take 1,024 cycles against
at least 9,720 cycles a frame.

Per-STS-1 pointer changes are summarized once per frame per port (the number
of STS-1s whose AIS-P or LOP-P changed), so a port sends at most a dozen
events a frame, and the log's write rate is never the limit. The log and both
DCC buffers have overflow flags.

APS
~~~

The APS controller serves two protection groups: ports 0 and 1, and ports 2
and 3. Each group is configured as 1+1 linear (working and protection line)
or as a two-fiber ring node (west and east span). A signal fail is LOS, LOF,
AIS-L or the BER monitor's signal fail; signal degrade comes from the BER
monitor alone. The controller takes the accepted K1/K2 of each port and sends
K1/K2 to transmit for each port, four pairs, because a ring node sends
different bytes on its two spans. With the hold-off time at zero, a signal
fail declared at any port changes the selector command within 5 cycles. The
path is short: the partition's ``st_sf`` register, a capture register in the
top, and at most three stages in the controller, whose outputs are the pin
registers. In ring mode the bound covers the outgoing bridge request and the
local actions that the protocol allows without the far end's answer.

The K1/K2 protocol was model-checked before the controller was written. The
models and what they found are described in the section APS protocol model.

BER monitor
~~~~~~~~~~~

Each port's B2 error count per frame is summed over a programmable window of
frames and compared with programmable set and clear thresholds for signal fail
and signal degrade. The registers are in the interface description.

Clocks
------

=========  ====================================  ==========================
clock      period                                domain
=========  ====================================  ==========================
clk_core   7.5 ns (func, mbist), 50 ns (shift)   everything but the APB side
pclk       20 ns (func, mbist), 50 ns (shift)    APB slave and ``irq`` only
=========  ====================================  ==========================

The two clocks are asynchronous. Partitions see only ``clk_core``. The APB
bridge crosses between them with a four-phase level handshake (request high,
acknowledge high, request low, acknowledge low) through two-flop
synchronizers. Its address and data holding registers have no reset, and they
are stable whenever the other side samples them, because the request is only
raised after they are loaded and they only change after the acknowledge has
fallen. ``irq`` is built in ``clk_core`` and passes a synchronizer and a
register in the ``pclk`` domain.

Clock slew
~~~~~~~~~~

Every pin of the clock trees is held to 150 ps of slew (20 to 80%): the
clock ports, the tree's buffers and inverters, the clock gates, and the
register and SRAM clock pins. The limit is the same for ``clk_core`` and
``pclk``, in every mode and at every corner, and each mode's SDC of both
levels sets it with ``set_max_transition -clock_path 0.15``. The slow corner
binds, because slews there are about 2.5 times those at the fast corner.

The number comes from the kit's slow Liberty (1.08 V, 125 C) for the cells
that the tree builder uses (``sg13g2_buf_1`` to ``_16`` and ``sg13g2_inv_1``
to ``_16``), the scan register ``sg13g2_sdfrbpq_1``, the clock gate
``sg13g2_slgcp_1`` and the two SRAMs, ``RM_IHPSG13_1P_256x16_c2_bm_bist``
and ``RM_IHPSG13_1P_256x32_c2_bm_bist``.

What the tables cover. The cells' delay and transition tables are indexed at
input slews of 18.6, 96.6, 174, 329, 641, 1,263 and 2,507 ps. The setup, hold
and pulse-width tables of the register and the clock gate have only 18.6,
516, 1,263 and 2,507 ps, so the timer reads any clock slew below 516 ps off a
straight line between the first two points. The SRAMs' clock pins are
characterized from 8 to 595 ps (8, 29, 62, 107, 192, 350 and 595 ps), and
595 ps is also their ``max_transition``. The libraries' own limits of 2,507
and 595 ps therefore mark the edge of what was measured. They are no target
for a clock.

What slew costs at the sinks. Each figure below is read at a clock slew of
50 ps, about what a well-sized leaf gives (``sg13g2_inv_8`` or
``sg13g2_buf_8`` gives 56 to 57 ps into eight registers and 20 fF of wire),
and at 150 ps. Data pins are taken at 100 ps of slew.

====================  ======================  =======  =======  ======
sink                  figure                  50 ps    150 ps   per ps
====================  ======================  =======  =======  ======
``sg13g2_sdfrbpq_1``  CLK to Q, 10 fF         344 ps   394 ps   +0.50
``sg13g2_sdfrbpq_1``  D hold, falling         -250 ps  -220 ps  +0.30
``sg13g2_sdfrbpq_1``  D setup, falling        359 ps   325 ps   -0.34
``sg13g2_slgcp_1``    CLK to GCLK, 30 fF      265 ps   307 ps   +0.42
SRAM                  A_ADDR hold, rising     792 ps   886 ps   +0.94
SRAM                  A_WEN hold, rising      316 ps   410 ps   +0.94
SRAM                  A_DIN hold, rising      661 ps   690 ps   +0.29
SRAM                  A_CLK to A_DOUT         5.04 ns  5.07 ns  +0.29
====================  ======================  =======  =======  ======

The timer follows all of these, but they move with the edge alone, so a leaf
that is resized or rerouted late in the flow shifts them without any change
in the tree's arrival times. The SRAMs' address and control hold is the most
sensitive at 0.94 ps per ps, and hold into the SRAMs is also the project's
tightest hold, for which the flow keeps 0.1 ns in hand. That part of
the SRAM hold may range over no more than the 0.1 ns, counted from a 50 ps leaf,
which puts the limit at 50 + 100 / 0.94 = 156 ps.

What the sign-off asks. The sign-off holds clock pins to 150 ps at the
typical corner. At a leaf load, the tree cells' slews at the slow corner are
1.27 (``sg13g2_inv_16``) to 1.54 (``sg13g2_buf_1``) times their typical
ones. A slow-corner limit above 150 x 1.27 = 190 ps could pass a tree that
the sign-off fails at the typical corner.

What the cells can drive. With 150 ps at its input, each tree cell reaches
150 ps at its output at the loads below. A leaf of eight registers is 22 fF
of pins.

==================  ===========  ====================  ==================
cell                input        load at 150 ps        slow / typical
==================  ===========  ====================  ==================
``sg13g2_inv_1``    2.7 fF       20 fF                 1.51
``sg13g2_inv_2``    5.3 fF       40 fF                 1.43
``sg13g2_inv_4``    10.6 fF      81 fF                 1.38
``sg13g2_inv_8``    21.1 fF      161 fF                1.33
``sg13g2_inv_16``   41.1 fF      over 300 fF           1.27
``sg13g2_buf_1``    2.1 fF       22 fF                 1.54
``sg13g2_buf_2``    2.5 fF       43 fF                 1.54
``sg13g2_buf_4``    3.5 fF       82 fF                 1.51
``sg13g2_buf_8``    8.0 fF       170 fF                1.48
``sg13g2_buf_16``   15.9 fF      over 300 fF           1.44
``sg13g2_slgcp_1``  4.6 fF       21 fF                 1.54
==================  ===========  ====================  ==================

The limit is 150 ps. It lies under both bounds above (156 ps from the SRAMs,
190 ps from the sign-off), and it is met with room by every cell of size 2 or
more at the loads that the fanout limit of 8 allows. At the same time it
fails the two weak spots that the tree builder leaves without a limit. The
clock gate exists in size 1 only and reaches 150 ps at 21 fF, so it can
drive one tree cell and a short wire, no more. A size 1 inverter reaches
150 ps at 20 fF, so one that drives an ``sg13g2_inv_8`` (21 fF and its wire)
fails. Such an inverter at the root of a gated clock gave 205 ps in the
partition before the limit was set.

For the registers, 150 ps lies in the first 27% of the straight line from
18.6 to 516 ps on which their setup and hold are read. Their clock-to-Q grows
by 50 ps and their hold by 30 ps against a 50 ps leaf, less than the SRAMs'
94 ps.

The layout flow builds both trees to 125 ps at its placement estimate, and
then sizes up any buffer or inverter of the tree whose net passes that, once
after the tree and once after the repair that follows it. The 25 ps between
125 and 150 ps are left for the routed wires and the corner extraction,
which at the slow corner scales capacitance by 1.12 and resistance by 1.17.
Release 1.0 built to 100 ps, because a long leaf net of an earlier top went
from 117 ps at the estimate to 157 ps once routed. The tree builder sizes
its leaf drivers to the aim, and at 100 ps most of them were ``buf_8``
driving eight sinks. At 125 ps they are ``buf_2`` and ``inv_4``, which took
1.6 mW off each partition and 1.2 mW off the top's own cells on the
workload (run record Power fixes of release 1.1). On the first release 1.1
layouts a trunk net of the top read 153.6 ps in flat timing, with the fill
and the scaled resistance, so the timing ECO now also upsizes the driver
of any tree net that its slow-corner wires read over 145 ps. The worst
clock pin of the die then reads 136.6 ps at the slow corner (run record
Release 1.1).

The 25 ps cover short nets only. The placement estimate has no via
resistance, no metal fill and no corner scaling, and the ECO's wires add
to a net's slew roughly in step with its length. On the release 1.1 top
they added 3.7 ps on average to the nets whose loads lie within 100 um of
the driver, and 33 ps to those over 400 um, with 1.31 times the
estimate's wire capacitance and 2.5 times its resistance. The top
therefore sizes its tree drivers on the estimate scaled by these two
factors, still to 125 ps. Scaled so, the estimate came within 20 ps of the
ECO on every net that it put over 110 ps. A net that a size 16 cell drives
cannot be mended by sizing, and on the top's trunk half of the resistance
is in the vias, at the LEF's 20 ohm per cut. The top's nets of size 16
drivers are routed under a trunk rule of twice the width on Metal4 and
Metal5 and twice the spacing, which halves the metal's part. The trunk
``clknet_1_0_0_clk_core`` then reads 141.8 ps in place of 154.8 ps, and the
ECO finds no tree net over 145 ps. The partition keeps the plain estimate,
because its worst clock pin reads 127.2 ps on the same kind of wires (run
record Clock trunk of the top).

Clock tree
~~~~~~~~~~

``clk_core`` has one tree across the hierarchy. The top's tree runs from
the die's ``clk_core`` pin on the north edge, at (2,206, 1,425) um, to the
top's registers, the clock pins of its two SRAMs and the four partition
clock pins. Each partition has its own tree from its ``clk_core`` pin to its
5,908 clock pins. The top's tree is built with the partition's routed timing
view, which gives the partition's insertion (``max_clock_tree_path`` and
``min_clock_tree_path``), so the partition pins are balanced that much
earlier than the top's registers. ``pclk`` clocks 99 registers of the APB
side and has a tree of its own.

``make report-clock-tree`` measures the tree on the flat die: both routed
netlists with corner extractions, the functional mode, a walk from the die
pin to every sink, and the routed wire of every tree net. Times are the
rising edge, midway between the early and late arrival, so the 5% derates
are taken back out. The figures below are from the release layouts (files
of commit cbfee63, run "release 1.0" in the run table).

=================================  ============================  ============================
figure                             top                           partition
=================================  ============================  ============================
levels                             20                            20
tree cells                         1,406, of which 263 clock     2,192, of which 586 clock
                                   gates                         gates
cells of size 1 and 2              317                           580
root chain before the first        3 cells (``buf_8``,           5 cells (``buf_8``, 3
branch                             ``inv_8``, ``inv_16``),       ``inv_8``, ``inv_16``),
                                   291 um, 0.272 ns              590 um, 0.340 ns
clock wire                         143.8 mm, Metal1 to Metal5,   159.2 mm, Metal1 to Metal5,
                                   45% under the tree's          1% under the non-default
                                   non-default rule              rule
=================================  ============================  ============================

No clock net uses TopMetal1 or TopMetal2, which carry the supply grid. The
kit's largest drivers (``inv_16``, ``buf_16``) already drive the trunks.
From release 1.2 the top routes the 60 nets of these drivers under its
trunk rule (section Clock slew), which puts 54% of its clock wire under a
non-default rule on the layouts of that fix.

========  ========  ================  ================  ===================
corner    pins of   partition pins    partition's own   registers and
          the die   (from die pin)    insertion         SRAMs, whole die
========  ========  ================  ================  ===================
slow      --        0.878 - 0.899 ns  1.303 - 1.434 ns  2.183 - 2.441 ns
fast      --        0.358 - 0.361 ns  0.545 - 0.603 ns  0.904 - 0.994 ns
========  ========  ================  ================  ===================

The four partitions' own insertion agrees within 5 ps. The way from the die
pin to a partition pin takes 2.7 to 3.0 mm of wire for 0.8 to 2.0 mm of
distance, because the tree builder delays the partition pins by the
partition's insertion less the top's.

The 5% derates cost a path the derated part of its uncommon clock path. On
the worst paths between the partitions and the top's registers:

======  =====  ========  ===========  ========  ==================================
corner  check  slack     uncommon     derate    path
======  =====  ========  ===========  ========  ==================================
slow    setup  2.709 ns  4.028 ns     201 ps    ``u_port0`` ``pm_index[3]`` to
                                                ``cap_pm_index[3]``
slow    hold   0.529 ns  2.928 ns     146 ps    ``u_port3`` ``pm_delta[9]`` to
                                                ``cap_pm_delta[57]``
fast    setup  5.579 ns  1.650 ns     82 ps     as at the slow corner
fast    hold   0.208 ns  1.202 ns     60 ps     as at the slow corner
======  =====  ========  ===========  ========  ==================================

Setup paths out of the partitions part at the end of the top's root chain,
so nearly the whole tree on both sides is uncommon.

How the tree got shorter. Up to the third pass the top's tree put a cell
at least every 160 um, close to the tree builder's floor of 151 um, and
each such stage added 45 to 60 ps at the slow corner. The top's tree had 49
levels, a root chain of 8 inverters over 1.28 mm (0.475 ns), and clocked
the die's registers 3.77 to 4.09 ns after the pin. The worst boundary setup
path paid 332 ps of derate, and the worst hold path 159 ps. The cause was
cheap to remove: on the same placed top, a spacing of 320 um gave 25
levels, 480 um 19 and 640 um 15, but 640 um needed 57% more tree cells and
gave the highest slew at a register (115 ps against 101 ps). The top now
uses 480 um, together with the clock-path slew limit above. Against the
third pass the die was clocked about 1.6 ns earlier at the slow corner on
the closure layouts, and the worst boundary setup path paid 188 ps of
derate in place of 332 (201 ps on the release layouts). The partition keeps
160 um: at 320 um a trial gave 11 levels and 0.30 ns less insertion, but
took 11 ps more from the die's worst fast hold (into the top's event-log
SRAM), whose margin is kept.

A still shorter tree would need a trunk on a higher metal, which here is
TopMetal1 and carries the supply grid, or partitions with less insertion
of their own, which takes a larger spacing in the partition too.

Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously and released
through a synchronizer wrapper. The core release is pipelined: each partition
and each region of the top band has a release register, so that about 20,000
registers over 4 mm do not leave reset from one synchronizer in one cycle.
Each partition gets its own ``rst_n``, the synchronized core reset combined
with that port's software reset bit. In test mode each ``rst_n`` comes from
the ``rst_core_n`` pin alone, and the software reset bits and the clamp
enables are ignored, so that shifting scan data through those registers
cannot reset a port or close a clamp.

No port accepts a transfer while the logic behind it is in reset: receive
words are dropped, bus words are not captured (the pipeline is held at zero),
and an APB access to ``clk_core`` logic in reset has no effect while the
reset lasts.

============  ========  =========================================================
reset         minimum   why this length, and what this reset alone does
============  ========  =========================================================
rst_core_n    4         Assertion is asynchronous, so every ``clk_core`` register
              clk_core  clears at once, and four cycles cover every flop's reset
              cycles    pulse width with margin. Ports, top registers (the
                        clamps close), APS, BER, log pointers and the bus
                        pipeline are cleared, and the counter SRAM is cleared
                        in 256 cycles after release before anything is served.
                        An APB access that meets the reset is never served
                        during it. It ends with ``apb_pslverr``, or is served
                        after the release when the reset ends early in the
                        access, by the rule of the interface description
                        (Requests that meet).
presetn       4 pclk    The APB slave and ``irq`` clear. Four ``pclk`` cycles
              cycles    (80 ns, ten core cycles) let the core side's
                        synchronizer see the request fall, so the core side
                        drops a request whose ``pclk`` side was reset before
                        its acknowledge. No ``clk_core`` register changes.
port          one APB   That port is held in reset until the bit is cleared.
software      write     Its outputs read as signal fail with invalid K bytes,
reset                   the top ignores its streams, and APB accesses to it
                        complete with ``apb_pslverr``.
============  ========  =========================================================

The top gates each port's ``st_``, ``pm_`` and ``ev_`` streams with that
port's registered reset and clamp bits before using them, because a port
reset clears those registers through their reset arcs in the very cycle the
top samples them.

Modes
-----

=======  =================================================================
mode     setting
=======  =================================================================
func     ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
shift    ``test_mode`` = 1, ``scan_en`` free, both clocks at 50 ns (20 MHz)
mbist    ``mbist_en`` = 1, functional clocks
=======  =================================================================

Modes change only with both clocks stopped or under reset, because each
SRAM's BIST port select also switches its clock mux and could otherwise give
an extra edge. In ``shift`` the shift paths and the slow capture paths (reset
bypass and open clamps included) are timed at 50 ns.

Every register is a scan register (``sg13g2_sdfrbpq_1``), and clock gates are
``sg13g2_slgcp_1`` with the test enable driven from ``scan_en``. Each
partition has two chains kept inside it, and the top has three (two on
``clk_core``, one on ``pclk``), 11 chains in all. No chain ends on a
synchronizer's first stage.

Memory BIST runs March C- on each SRAM through its BIST port. BIST runs only
in the ``mbist`` mode and starts by a register write, which software issues
after enabling every powered port. A port whose clamp is closed at the start
is counted as done and not failed, and the status register marks its SRAMs as
not tested, so a two-port card finishes its self-test, while production test
and four-port cards check that all ten SRAMs were tested.

Power domains
-------------

========  ==========================================  =============================
net       feeds                                       taps (TopMetal2)
========  ==========================================  =============================
VDD       top, ports 0 and 1, bus pipeline            three north, three south below
                                                      ports 0 and 1
VDD_SW    ports 2 and 3                               four south below ports 2 and 3
VSS       everything                                  one beside each supply tap
========  ==========================================  =============================

Every output of ports 2 and 3 passes an always-on AND clamp, or an OR clamp
where the safe value is 1 (the active-high fail flags), in the top. The
clamps reset closed: the register holds the inverse, ``port_enable[3:2]``,
which resets to 0. An unpowered port therefore never reaches a top register,
and software opens a clamp only after powering and resetting the port. A
clamped or reset port reads as signal fail with invalid K bytes, so the APS
sees it as a failed span. In test mode the clamps are held open (the tester
powers VDD_SW).

Floorplan
---------

The die is one row of four partitions along the south edge with a band of top
logic above them::

   north:  dsc0   dsc1    sel   clk   dsc2   dsc3
   +------------------------------------------------------------+
   | R1  band: APB, registers, APS, BER, counter and log SRAMs   |  bus_out
   |bus_in ==== R2 ==================================== R3 ====> |  east
   |-------+ +--------+ +--------+ +--------+ +--------+ ---------|
   | west  | | port 0 | | port 1 | | port 2 | | port 3 |          |
   | APB,  | |  VDD   | |  VDD   | | VDD_SW | | VDD_SW |          |
   | test  | +--------+ +--------+ +--------+ +--------+          |
   +------------------------------------------------------------+
   south:   rx0          rx1          rx2          rx3

Inside a partition the receive pins and the framer are at the south centre
and the pipeline runs north. Both SRAMs sit in the north corners with their
pins (all on the bottom edge) facing south into the logic, so the framer's
32-offset search lies far from their Metal1 to Metal4 blockage. The ``dsc_``,
``st_``, ``cfg_``, ``pm_`` and ``ev_`` pins use the north edge between the
two SRAMs.

The top band holds the bus channel, the clamps for ports 2 and 3 directly
above their pins, the APS logic at the centre and the top's two SRAMs away
from the ``dsc`` pin columns. The bus is placed first: its three stages sit
near the west edge, the middle and the east edge, about 2 mm apart.

Sizes and margins
-----------------

Partition area. The partition holds about 4,400 registers, all scan
registers of 63.5 um2, which is 0.28 mm2, and about 13,600 other cells of
about 11 um2 on average, 0.15 mm2. The two SRAMs are 236.8 x 118.8 um and
416.6 x 118.8 um, 0.078 mm2 together. At 52% utilization (cells and macros
over the core) the core needs (0.43 + 0.078) / 0.52 = 0.98 mm2, so the
partition is about 990 um square. The first synthesis sets the real size
(see the run record First synthesis of both levels).

Die. Four partitions and three 20 um channels take 4 x 990 + 60 = 4,020 um.
A west strip for the APB and test pins and an east margin for the VDD_SW
straps bring the die to about 4.15 mm. The band is 250 to 300 um high, so
the die is about 1.35 mm high.

Fixed outline. The chip's floorplan is built on the block's outline, pins
and supply taps, so both outlines are fixed at release 1.0's and written as
plain figures in the floorplan scripts. The partition's core is the square
that release 1.0's netlist filled to 52%, on whole sites of 0.48 um and rows
of 3.78 um: 2,193 sites and 278 rows, 1,052.64 x 1,050.84 um. Margins of
at least 10 um, also whole sites and rows (10.08 and 11.34 um), make the
partition 1,072.80 x 1,073.52 um. Across the top, the west strip, four
partitions, three channels and the east margin take 100 + 4 x 1,072.80 +
3 x 20 + 70 = 4,521.20 um, which whole sites round up to 4,521.60 um. Up
the die, the south margin, a partition, the band and the north margin take
40 + 1,073.52 + 280 + 30 = 1,423.52 um, and 373 whole rows between margins
of 7.56 um give 1,425.06 um. The netlist of the current RTL fills the same
core to 52.0% at the start. The pins and taps that these outlines give are
those of release 1.0's hand-off LEFs, and ``make check-floorplan-figures``
holds every one of them to a table generated from those LEFs
(``checks/layout/outline_1_0.tsv``).

Pins. A partition has 33 receive pins on its south edge and about 200 others
on its north edge between the SRAMs, where 980 um less the two SRAMs and
their halos leaves about 300 um, a pitch of 1.5 um on two vertical layers.
The top's west edge carries 272 bus inputs, 85 APB pins and 28 test and clock
pins over 1,350 um, and the east edge the 272 bus outputs.

Boundary budgets. Port delays count from the mean clock arrival at the port
registers, and 0.25 ns of setup uncertainty is reserved on every path.

===============================  ==================  =========================
path                             partition           top
===============================  ==================  =========================
``rx`` pin to receive register   3.8 ns (input       0.45 ns of buffer and
                                 delay 3.45 ns)      wire after the 3.0 ns
                                                     input delay
``dsc`` register to die pin      1.2 ns              2.65 ns, clamp and wire
``st_``, ``pm_``, ``ev_``,       2.0 ns              5.25 ns, up to 2 mm of
``cfg_rdata`` to top register                        wire
top ``cfg_`` register to         2.25 ns             5.0 ns
partition register
bus stage to stage                                   7.25 ns over about 2 mm
===============================  ==================  =========================

With the budgets, ``rx`` leaves 7.5 - 0.25 - 3.0 = 4.25 ns to the first
register, ``bus_in`` and ``bus_out`` 3.15 ns, and ``dsc`` 3.85 ns from clock
to pin, so first and last registers sit beside their pins. Scan adds about
0.18 ns to each path at the slow corner. The SRAM read (clock to A_DOUT 5.1
to 5.3 ns at the slow corner) is the tightest path inside a level, so each
SRAM's read data is registered next to the macro before any logic.

IR drop. The limit is 2% (24 mV) of the 1.2 V supply at 1.25 times the peak
workload power. Drop is linear in current, so at the workload's own power the
levels together may drop 2% / 1.25 = 1.6%. Nearly all of it lies in the top's
long runs, so the top gets 1.35% (about 16 mV, taps to partition pins) and
the partition 0.25% (about 3 mV, pins to cells). The partition's TopMetal1
VDD and VSS straps run its full height with at least 25 um of width per net,
because VDD_SW reaches the north half of ports 2 and 3 only through them.
The south margin's always-on rows lie below the partitions, and below ports
2 and 3 the south edge has only VDD_SW taps, so each channel carries a 10 um
TopMetal1 VDD strap over the full die height, which feeds those rows from
the band every partition pitch.

APS protocol model
------------------

The K1/K2 protocol of the APS controller was model-checked in Murphi before
``ohp_aps`` was written, and the RTL follows the models' rules. The models are
in ``model/aps`` and ``make model`` runs them (rumur, C verifiers built with
``-O2 -mcx16``, two threads each). They are not part of CI.

Models
~~~~~~

=========  ==============================================  =========  ========
model      scope                                           states     time
=========  ==============================================  =========  ========
linear     bidirectional 1+1, two ends, revertive and      2,635,190  95 s
           non-revertive, four local events
ring       two-fibre ring of three nodes, three events     607,529    120 s
ring4      the same rules with four nodes, two events      213,319    40 s
=========  ==============================================  =========  ========

Each end or node holds its local conditions (fail and degrade of each line,
or fail of each span, the external command, wait-to-restore), its outputs
(selector, bridge, switch, pass-through, squelch) and the K bytes that it
sends and has accepted on each port. A link holds the last value accepted at
its far end, and a rule copies the sender's current bytes to it at any time.
A change that is overwritten before it is accepted is never seen, which is
what three-frame persistence does, and changes can be in flight on both
directions of every link at once. An event is a fail or repair of a line (in
the ring, of one direction of a span or of both at once) or an external
command. Each run allows a fixed number of events, so requests from both ends
or from two spans collide in every order.

In the 1+1 model an end evaluates its rules as a step of its own, interleaved
with every other step. In the ring models a node evaluates at once after each
event or accepted K byte, until its outputs stop changing. That matches the
RTL, which reacts within two cycles while a K byte takes at least three
frames to be accepted. The first event of a ring run is placed at node 0's
east side, because the ring looks the same from every node and both ways. An
early three-node run without these two reductions had not finished after 15
minutes, at 7.2 million states.

What they check
~~~~~~~~~~~~~~~

A settled state is one in which every link holds what its far end sends and,
in the 1+1 model, no end would change on evaluation. In every settled state:

* 1+1: both ends select the same line, the one that the higher of the two
  local requests asks for; a reverse request answers the other end's request
  on the same channel; the received K2 channel equals the K1 channel sent; a
  working fail or degrade is protected unless a lockout or a fail or degrade
  of the protection line outranks it.
* Ring: a switched node takes the protection channels of a node that bridges
  towards it, and squelches exactly when that node is not its neighbour on
  the failed span; every bridge has a request on its span; a node bridges
  towards a neighbour that does not bridge back only when no K bytes from that
  neighbour can reach it, directly or round the ring; a single failed span
  with no command is bridged and switched at both ends without squelch; an
  idle ring has no bridge or pass-through; a reverse request answers a
  request.

The 1+1 model also fails if the ends take more than 60 steps to settle after
the last event, which excludes cycles. The ring models check that a settled
state can be reached from every state (rumur's liveness). Covers show that
the runs reach protection, reverse requests, do-not-revert, wait-to-restore,
pass-through, squelched and unsquelched switches, switches on two spans and
node isolation.

There is no second, cycle-by-cycle model of a pipeline. ``ohp_aps`` registers
its inputs in a first stage that holds no protocol state (hold-off counts,
the K bytes and the command word), and each group's state is read and
written in the same cycle, so no stale state is ever acted on.

What they leave out
~~~~~~~~~~~~~~~~~~~

* Hold-off and persistence times, the tick and the length of wait-to-restore.
  A hold-off only delays a local event, and wait-to-restore may end at any
  time in the models.
* 1+1: unidirectional mode and mode mismatch, because a unidirectional end
  ignores the far end. Both ends are provisioned alike.
* Ring: SD-R, MS-R and EXER-R, command acceptance and the dropping of a
  manual switch or exercise. The model's commands are FS-R and LP-S only.
  RDI-L and AIS-L in K2 are not modelled.
* Ring: rings of five or more nodes, and three events at four nodes. That
  run is too long for ``make model``. It found the last two ring
  counterexamples below in under two minutes. After the fixes, one run of it
  on two threads explored all 14.7 million states in 22 minutes with no
  invariant broken, but its liveness check had proved almost none of its
  14.7 million constraints after a further nine minutes and was stopped, so
  liveness at four nodes and three events is unchecked.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below is a test of the controller's unit testbench
(tb/ohp_aps_tb.sv, run by ``make sim-aps``), which wires two controllers
back to back, or three and four controllers as a ring, through K-byte delay
lines. With each rule undone in the RTL, its test fails; the
one exception is noted.

=========================================  =======================================  =====================================
counterexample                             rule adopted                             bench test
=========================================  =======================================  =====================================
1+1: manual switch to protection at one    of two equal priorities, the request     1+1 manual switch to protection and
end and manual switch to working at the    for channel 1 wins                       to working at once
other, at once: each end keeps its own
and the ends settle on different lines
(found with the tie-break removed)
1+1: a protection fail clears at end A     a manual switch or exercise is dropped   1+1 manual switch meets a stale
while its SF on channel 0 is in flight;    by any higher served request, even a     protection fail
end B's manual switch is written           stale one; the ends still agree
meanwhile and is then cancelled
ring: a node entering pass-through         short-path bytes count only when         ring pass-through forwards a
forwards its other neighbour's short-path  addressed to this node by the            neighbour's short-path bytes
bytes, so a node receives short-path       neighbour on that span; others are
bytes for another node                     ignored, not flagged
ring: node 0 has a forced switch on one    every span whose request coexists with   ring forced switch and signal fail at
span and a failed span on the other; it    the node's highest is served             one node
serves only the forced switch, and the
failed span's far end bridges alone
ring: lockout on a span that has failed    the far end's long-path request counts   ring lockout on a failed span, then
both ways, then cleared: the two ends      only while the short path is down, and   cleared
echo each other's lockout on the long      a request known only from the far end's
path and it never goes                     long path is not sent back
ring: after the previous rule, node 2      the long path carries the highest        ring lockout and forced switch on one
sends its own forced switch on the long    request known from local conditions and  span
path in place of the lockout it heard on   the short path
the short path, so node 1 never learns
of the lockout and keeps its bridge
ring: a lockout is cleared while its       long-path bytes with this node's own     ring lockout cleared with a failure
long-path bytes circulate through nodes    ID as source are ignored                 elsewhere (passes without the rule
that are all in pass-through; the ring                                              now, because the next rule drops
stays locked out                                                                    such bytes first)
ring of four: the same circulation when    a pass-through node does not forward     ring of four, lockout cleared while
the node that cleared its lockout is       its own long-path bytes; it sends its    another span fails
itself in pass-through for another span    own request for that side instead
and forwards its own bytes
ring: a node that hears neither            the agreement check excuses a node that  ring lockout with a node cut off;
neighbour keeps its bridges; in a ring     no K bytes from its neighbour can reach  ring of four, lockout that cannot
of four, a lockout at node 0 cannot        (the check was too strict, no rule of    reach the far end
reach node 1 once another span fails       the node changed)
=========================================  =======================================  =====================================

The bench found one more fault, which the models could not see because they
judge settled states only. At the change from SF-R to WTR the two ends of a
span move at different times, and a switch that required the far end's
long-path code to equal its own dropped for a K-byte round trip. A switch now
holds on any bridging code with status bridged, or bridged and switched, on
the long path (bench test: ring span fail on each port, bridge within 3
edges, switch, WTR), and the ring models were run again with this rule.

Other decisions
~~~~~~~~~~~~~~~

* Signal fail of the protection line outranks a forced switch, and signal
  degrade of protection outranks degrade of working.
* A non-revertive 1+1 end sends DNR on channel 1 while it is on protection
  with no other request, so that both ends stay there.
* In 1+1 the head end bridges permanently, so the selector moves as soon as
  the served request changes, and K2 bits 1-4 return the received K1
  channel. Wait-to-restore starts only at an end whose own fail or degrade
  cleared.
* FS-R and SF-R coexist, and so do equal codes. Two such ring switches
  segment the ring, and the switching nodes squelch.
* A ring node bridges at once for a request of its own spans, and switches
  when the far end's long path shows a bridge. Squelching is flagged in
  APS_STATUS and done by the cross-connect from its ring map.
* A ring lockout (LP-S) travels like a ring request and puts every other
  node that it reaches into pass-through, so no node bridges while it stands,
  except one that it cannot reach.
* A command is taken one cycle after its ``cmd_write`` pulse, so that the
  register file may update APS_CMD on either edge of the pulse.

Unit bench
~~~~~~~~~~

The unit testbench has 20 tests and 340 checks, and passes in Verilator and
in the simulator, in four states and from a random two-state start. It covers a fail on each port in unidirectional and
bidirectional 1+1 and in a ring, the counterexamples above, commands,
degrade and wait-to-restore. From a change of ``sf`` at the controller's
input the selector outputs change at the second edge (the limit is three),
and a command at the fourth edge after ``cmd_write`` rises. A second unit
testbench (tb/ohp_aps_direct_tb.sv, ``make sim-aps-direct``) drives one
controller's port inputs directly and checks a hold-off written while a
fail or degrade is acted on, and the far-end codes of 1+1 against status
bit 23 (3 tests, 93 checks). A first
synthesis of ``ohp_aps`` alone at the slow corner gives 2,604 cells, 420 of
them registers, and meets 7.5 ns. Built for speed it would leave about
3.3 ns, by an estimate without loads.

Pointer lanes
-------------

``POINTER_LANES`` sets the partition's size and its pointer settle time. It is
a default in ``ohp_port`` itself, because the top instantiates the hardened
block with no override. The value is chosen at the first synthesis to bring
the partition nearest the planned 18,000 cells (see First synthesis of both
levels, section Results).

Layout stages
-------------

Both levels run the same stages, one script each under ``flow/``, and each
stage saves its database, so a change reruns only the stages after it:
floorplan, macros, pins, scan register swap, power grid, global placement,
scan stitching by location, detailed placement, clock tree, global route
with timing and antenna repair, detailed route, timing ECO, then fill and
the final database. The partition's views for the top (abstract, Liberty
and SPEF at each corner, each corner in a session of its own) come from
its final database.

The timing ECO works on the routed database. It extracts the wires the
more pessimistic way for each check, because both the sign-off and flat
timing must keep the margins (run record Timing correlation, section Flat
timing). Vias take the technology LEF's resistance, as in the sign-off,
and resistance and capacitance are scaled by corner, as in flat timing.
The slow corner, where setup binds, is extracted with the final stage's
metal fill put in, and the fast corner, where hold binds, without it.
Where hold is under 0.06 ns or setup under 0.32 ns (the specification's
bars of +0.05 and +0.30 ns plus the largest optimism measured against the
sign-off), or a clock tree net reads over 145 ps of slew against the
150 ps limit, the ECO repairs timing and upsizes those tree drivers. A
size 16 driver gets a ``buf_16`` halfway to each load over 250 um away, as
in the tree stage, and a clock gate, which has one size, has its net routed
again. The ECO then lets
only new and resized cells move, and routes the nets on their pins again,
repeating antenna repair until the route is clean. Otherwise the routed
database passes through unchanged, because a session that has extracted
can no longer save the router's patches. The repair sees the nets that it
reroutes only as estimates, so the ECO runs twice, the second round
judging the first one's result on extracted wires. The stages before
routing repair setup with 0.45 ns in hand in the partition, 0.30 ns for
the bar and 0.15 ns for what the routed wires took from the worst path
that the ECO could not mend (run record Release 1.2), and 0.05 ns at the
top.

From the tree on, the top's stages also time its ``clk_core`` ports as
the die will. Flat timing takes the port budgets from the die's register
nearest the mean arrival, and that register lies in a partition. It is
clocked earlier than the top's own reference, and its clock path leaves
the top's registers near the root, so a top path to an output gets less
reconvergence credit there. On the first layouts of the functional
repairs this hid 0.35 ns from the top's repair on the clamp enables'
paths to the ``dsc`` outputs (run record Port budgets of the top's flow).
Each ``clk_core`` output therefore gets a second setup budget, counted
from each partition's clock pin plus the view's shortest clock tree path
at that pin, and each ``clk_core`` input's hold budget moves earlier by as
much as the earliest partition lies ahead of the SDC's reference at the
fast corner. The SDC's own budgets stay, so every repair meets both. The
timing ECO sets the second budgets again once it has read its extraction.
``make eco-port-demo`` runs the repair
path on a copy of the partition with a hold margin that the layout does not
meet. The final stage extracts as the sign-off does and times every mode
from its own constraints at both corners, each mode in a session of its
own, as the sign-off does, because the port references of a session with
several modes can come from a register that one of them gates off.

The metal layers are filled by the router in the final stage of each level
(``density_fill``), so the database and the DEF hold the fill. The final
stage's extraction leaves it out, as the sign-off's does. The rules files (``flow/ohp_*/metal_fill.json``) give squares and
strips of 5, 2 and 1 um on Metal1 to Metal5 and of 10 and 5 um on the top
metals, 0.42 um apart on the lower layers and 3 um on the top metals, and
keep them 0.42 um from other shapes on Metal1 to Metal3, 1 um on Metal4 and
Metal5 to add less coupling, and 3 um on the top metals. The partition
fills Metal1 to TopMetal1. The top fills Metal1 to TopMetal2; the
partitions' abstracts block every layer but TopMetal2, so the top fills
only that layer over them. The SRAMs draw on Metal1 to Metal4 only, and
their abstracts keep the fill off those layers.

Activ is not a layer of the database, so its fill is added to each level's
GDS after the stream-out, as plain shapes in the level's own top cell
(``flow/fill.py``). It works in tiles of 200 um and keeps 1.1 um from every
cell that draws a front-end layer and from the SRAMs. The same step prints
the density of every layer that the kit's density rules measure, over the
die and over every 800 um window, with the bounds that the rules set, and
at the top it fails if a layer misses them. The run record Closure gives
the figures.

Wires of the own checks
~~~~~~~~~~~~~~~~~~~~~~~

The project's own layout checks (flat timing, clock slew, the clock tree
record and the views against flat timing) read one extraction of both
levels' final databases, the one with which the timing ECO judges its
layouts, so the ECO and the checks agree on what a wire costs. Each choice
takes the side on which the check could only be too strict:

- Vias take the technology LEF's resistance, 20 ohm per cut on Via1 to
  Via4. The platform's 2 ohm is an estimate for placement, and with it the
  nets kept 29% of their resistance at the top and 22% in the partition,
  which hides delay on every path and slew on every clock net.
- At the slow corner capacitance is scaled by 1.12 and resistance by 1.17,
  the kit's max rule set against its nominal set. Scaling capacitance
  alone, as the sign-off does, leaves the resistance nominal and the wires
  faster than the corner's.
- At the fast corner the factors are 0.88 and 0.83 from the min rule set.
  Hold binds there, and the fastest wires give the data the least delay
  against the clock.
- The slow corner counts the metal fill as the final stage puts it. The
  fill adds 3.4% of wire capacitance at the top and 8.3% in the partition,
  which costs setup and slew, and the sign-off's extraction leaves it out.
- The fast corner leaves the fill out, because its capacitance slows the
  data and so helps hold.

Hold at the slow corner and setup at the fast corner are judged on the
same wires, although these are not their pessimistic sides, because they
do not bind there. The partition's timing views are written on the same
wires of the partition, one corner a session, and the views check must
show them at least as pessimistic as flat timing.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional fix after tape-out can
be made on the metal layers alone. The detailed placement stage adds them,
after global placement and the scan stitch, so that no spare flop is on a
chain and the global placer never sees them (``flow/spares.tcl``). A level
gets about 1% of its own placed cells in clusters of 16 gates, each cluster
enough for a small state machine or a compare:

==================================  =======
cell                                count
==================================  =======
``sg13g2_nand2_1``, ``nor2_1``      3 each
``sg13g2_inv_1``, ``inv_2``         1 each
``sg13g2_a21oi_1``, ``o21ai_1``     1 each
``sg13g2_mux2_1``, ``xor2_1``       1 each
``sg13g2_buf_1``, ``buf_2``         1 each
``sg13g2_dfrbp_1``                  2
==================================  =======

Every input is tied through a cluster's own tie cells, at most 8 pins on
each, and every output is left open. A spare flop has D and CLK low and
RESET_B high. The tie cells are spares too, since an ECO can take a
constant from them. The partition's 20,788 cells at the stitch give 13
clusters, and the top's 19,487 give 12.

Clusters sit where ECOs are likeliest: one on each pointer lane, on the
overhead bytes, on the events and on the port registers in the partition,
and on the APS controller, the register file and each BER monitor at the
top. A cluster's centre is the module's own cell nearest to the centroid
of its placed cells, so it follows the placement and never lands on an
SRAM or a partition. The remaining clusters are spread over the core, each
at the centre of a bin of placed cells, farthest first from those already
chosen. The cells start in three rows at the centre and the legalizer
moves them into the free sites nearby, which keeps a cluster within about
25 x 15 um. A centre inside the partition's framer region, which admits
only the framer's cells, leaves its cluster in a row along the region's
edge.

Once legal, the spares are locked (placement status LOCKED), so no later
legalizer moves them, and all but the flops are dont_touch with their tie
nets, so repair neither resizes nor removes them. A dont_touch flop would
stop the clock tree builder, so the flops are only locked. A DEF keeps
neither flag, so the top's clock tree stage, which starts from the placed
DEF, sets both again. The placed stage writes each spare's master, origin,
orientation, status, dont_touch and pin nets to ``spares.tsv`` in the
layout folder, and the final stage stops if a spare is gone, changed or
new, or if a spare's output drives a net. ``make check-spares`` repeats the
comparison on both final layouts, and ``make check-spares-fault`` shows it
failing on a moved and on a removed spare.

The spares serve ECOs and not the function, so they are counted apart:
the layout logs print them on lines of their own (``Spares:``), the scan
checks pass exactly the spare flops as flops without scan, the unpowered
simulation leaves them out of the top registers that must end known, and
the power breakdown gives them a role and a table of their own.

RTL freeze
----------

The RTL is frozen from the first full pass on: both levels went from the
RTL to GDS, through the whole sign-off run and the project's own checks
(the run record Top second pass). Any later change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its commit.

The outline at the freeze, as the floorplan stages of ``make finish-top``
measure it (run "second pass" in the run list, Runs):

======================  ============  ============  ==========
outline                 width         height        area
======================  ============  ============  ==========
``ohp_port`` die        1,072.80 um   1,073.52 um   1.152 mm2
``ohp_top`` die         4,521.60 um   1,425.06 um   6.444 mm2
======================  ============  ============  ==========

The partition's core starts at 52.3% utilization (cells and SRAMs over the
core), and the channels between the partitions are 20.16, 19.68 and
20.16 um wide, against at most 30 um. The die is larger than the first
estimate of about 4.15 x 1.35 mm, because the partition holds 5,904
registers where about 4,400 were planned.

Power changes of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The freeze was lifted once more for the workload power. Every change below
takes its reason from the run record Power breakdown of release 1.0, whose
tables give each unit's registers, gates and power, and keeps every output
and register read the same in every cycle. The gains are the sign-off's
power check on the workload at the typical corner, with one change against
release 1.0 at a time (run record Power fixes of release 1.1).

==================  ================================================  ===========================================  ==========
units               change                                            reason in the breakdown                      gain
==================  ================================================  ===========================================  ==========
pointer capture,    ``capture_data`` loads only with the H1 and H2    the lanes' 2,496 bank registers, behind      -5.78 mW
lanes and merge     words; a bank gate per lane and one over the      gates open 0.1% of cycles, drew 2.1 mW on
                    merge stop their trees outside a capture, walk    their toggling D pins, and the merge held
                    or merge                                          180 ungated registers
BIST, DCC,          one gate over both march engines from a start     the idle BIST's 162 registers took           -3.94 mW
counters, events,   to the end of the run; write data and addresses   1.29 mW; the DCC, counters, events,
port registers      load only when used; the idle timer steps on      registers and outputs held 573 ungated
and outputs         its carry; persistence copies load on a change;   registers that change a few times a frame
                    a gate stops the event FIFO's control between
                    events
receive path        the framer's 32-offset search runs only out of    178 ungated framer registers and a search    -1.80 mW
                    frame or at the A1/A2 word counts in frame, its   on every valid word; B1, B2 and the
                    window held still otherwise; B1, B2, the          descrambler loaded data every cycle
                    descrambler and the receive register load on
                    valid words and at their bytes only
==================  ================================================  ===========================================  ==========

The gains are each partition's, one change set at a time against release
1.0, so they overlap in the clock tree that they share.

At the top:

==================  ================================================  ===========================================
units               change                                            reason in the breakdown
==================  ================================================  ===========================================
BIST                one gate over the march engines and the BIST      217 registers clocked every cycle with the
                    controller, open from a start in BIST mode to     BIST idle, 1.24 mW
                    the end of the run
capture registers   20 gates in the RTL: the K bytes load when they   372 ungated registers, 2.65 mW; synthesis
of the partitions'  change, the B2, counter, event and read data      infers no gate there, because the enables
outputs             fields with their valid bit on a live port        come straight from the partition pins
APS first stage     fail and degrade counts load on a tick or a       192 of its 214 ungated registers
                    clear; K bytes, configuration and wait-to-
                    restore time load when they change
counter engine,     the adder's operands load only in the phases      48 and 20 ungated registers
register file       that use the sum; ``defects_previous`` loads
                    when a defect changes
==================  ================================================  ===========================================

Together, on the RTL before two gates in the APS groups were taken out
again (each left a surviving mutant that the locked bench does not catch),
the top's own cells went from 41.7 to 34.6 mW.


Every gate in the RTL is ``ohp_clock_gate`` with its test enable on the
partition's ``scan_en``, and it also opens while the reset is low, because
a reset held from power-up has no falling edge in RTL simulation and the
registers behind a stopped gate would not take it. The gates that
synthesis infers stay as they were, and the bank gates above them make
nested gates, which the clock tree builds through.

Reset bypass as kit cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the top on the RTL of release 1.1 failed its
crossings check in the BIST mode: ``rst_core_n`` reached the capture
registers' clears as a raw reset, without a synchronizer. Synthesis had
built the test-mode bypass of the capture region, ``test_mode ?
rst_core_n : region_release[2]``, as an AND of the pin with the release
register ORed with the rest, which is the same function but leaves the
pin's path open when ``test_mode`` is 0. The new capture gates read that
region's reset too, so the logic was shared and restructured, where
release 1.0 had a plain multiplexer.

The bypass of every region and port is now ``ohp_reset_bypass``, one
``sg13g2_mux2_1`` from the kit a reset, instantiated as the clamps and
clock gates are, with ``test_mode`` on its select. Case analysis on
``test_mode`` then closes the pin's path in the functional and BIST modes.
The function is unchanged.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask for clock gating. Synthesis of the partition infers
586 gates over 4,557 of its 5,904 registers, but synthesis of the top
inferred none at all. The freeze was lifted for this finding alone, and
in the end the fix needed no change to ``rtl/``.

The cause is the way synthesis reads the reset pins, not the RTL. The
functional constraints give ``rst_core_n`` and ``presetn`` no clock. They are
asynchronous, so they carry only a delay limit of one core period, which is
right for sign-off. The test-mode bypass (``test_mode ? rst_core_n :
region_release`` for the regions and ports, and the AND-OR in each reset
synchronizer) carries ``rst_core_n`` into the clear of every top register.
Synthesis builds and times that logic whatever the case value on
``test_mode``, so it treats every clear in the top as untimed. Where a
register's clear is untimed, synthesis keeps the multiplexer on its enable
and does not gate it. The partition has the same bypass, but its ``rst_n``
has an input delay on ``clk_core``, so its clears are timed and its enables
become gates. It takes both the bypass and the untimed pin. In trial runs,
either taking the bypass out of the RTL or timing the pin on ``clk_core``
gave the top its gates, while an input delay with the delay limit still in
place did not.

The fix is made in synthesis alone. The top's synthesis now names each reset
pin together with the clock of its synchronizer (``rst_core_n`` with
``clk_core``, ``presetn`` with ``pclk``), and the synthesis script times that
pin from the clock edge instead of by the delay limit. Layout and sign-off
read the constraints unchanged. The RTL has not changed, and the
partition's netlist is the same as before. As in the partition, the inferred
gates are the plain latch gate, which the layout's scan step swaps for the
scan gate with its test enable on ``scan_en``.

==========================================  ============  ==================
top, own logic, from synthesis              before        after
==========================================  ============  ==================
clock gates                                 0             263
registers behind a gate                     0 of 4,171    1,879 of 4,171
share of registers gated                    0%            45.0%
cells                                       15,855        12,326
area                                        408,982 um2   384,037 um2
setup slack, synthesis layout estimate      +0.17 ns      +0.17 ns
worst setup slack, ideal clocks             -0.35 ns      -0.61 ns
==========================================  ============  ==================

Synthesis works to the layout estimate. The ideal-clock figure leaves out
the wires, clock tree and buffers that synthesis expects layout to add, and
in both runs its worst path lies in the APS group logic
(``u_aps.u_group1.command`` to ``command_side`` after the change). Of the
bits with an enable, 230 stay ungated because their enable is shared by
fewer than 8 bits, the smallest set that synthesis gates.

The new netlist is proved equal to the RTL by ``make equiv-top``, with the
partitions and SRAMs compared at their pins and ``scan_en`` held at 0.
Routed timing and power are in the run record Closure.

Functional repairs
~~~~~~~~~~~~~~~~~~

Six faults found by simulation against the interface were repaired in
the RTL, each with a test that fails on the RTL before the repair
(testbench README, Runs and unit benches).

======================  =====================================================  =====================================================
unit                    fault                                                  repair
======================  =====================================================  =====================================================
port counters           counter 62 saturated at 3 bytes a frame, where two     counter 62 is 3 bits wide; every other width holds
                        section DCC words drop four                            the most that one accumulation can collect
B2 check                B2 of the frame after the one in which OOF clears      the sums restart at every word 0 of the framer's
                        was never compared, because that frame's word 0        count, and a frame is complete when every word that
                        arrived out of frame                                   B2 covers arrived in frame
APS first stage         a hold-off time written while a fail or degrade was    a fail or degrade that is passed on stays passed on
                        acted on dropped it until the new time ran out         until it clears
1+1 far-end decode      WTR and EXER off channel 1 set no bit 23               both are flagged as a channel that 1+1 never sends
APS group               in the cycle after a write that changed the mode, the  in that cycle the units see no command, span or
                        units still saw the old command, span and              wait-to-restore and none starts, and the status
                        wait-to-restore, so a non-revertive 1+1 group was      word shows them cleared
                        left on protection sending DNR
APB bridge              a core reset cleared the pclk side's status            the status and the release of the core reset
                        synchronizer between pclk edges, so one state          synchronizer reach the state machine through
                        register could take the fall and another not, and      synchronizers reset by presetn alone; the request
                        leave a request raised that hung every later access    is cleared in every state that has none in flight
======================  =====================================================  =====================================================
