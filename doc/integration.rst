Pielinen-OHP integration notes
==============================

``ohp_top`` is placed on the chip as one hard block of 4,521.60 x 1,425.06 um
in IHP SG13G2. Four copies of the port partition ``ohp_port`` sit in a row
along its south edge, with 20 um channels between them, and a band of top
logic above them holds the APB registers, the APS controller, the BER
monitors, the counter and log SRAMs and the three stages of the 272-bit bus
pipeline. The block runs on two asynchronous clocks, ``clk_core`` (7.5 ns)
and ``pclk`` (20 ns), and three supplies: ``VDD`` for everything but ports 2
and 3, ``VDD_SW`` for ports 2 and 3, which the chip switches off on a
two-port card, and ``VSS``. This page is for the team that places the block on
the chip.

The figures on this page are those of release 1.4 (commit ac989ea, whole
sign-off runs on the files of 3293e53) and its hand-off, unless they name
another run. Section Release notes lists what changed since release 1.3
and the releases before it.

.. figure:: ../runs/ohp_top_gds.png
   :width: 100%

   The merged, routed top. Shades of grey give the density of logic cells,
   orange the SRAMs, green the channels and red the three bus stages. The
   pictures are drawn from the current layouts, whose framer region
   holds the framer as one unit (outlined in the partition's picture).

.. figure:: ../runs/ohp_port_gds.png
   :width: 60%

   One routed ``ohp_port``, with its two DCC SRAMs in the north corners, the
   framer region over the receive pins, and the pins (purple) on the north
   and south edges.

The functions, registers and timing at the pins are in the interface
description (Pielinen-OHP interface), and the reasons behind the floorplan
and the budgets are in the specification (Pielinen-OHP specification,
sections Floorplan and Sizes and margins).

Pins and routing
----------------

Every signal pin is a rectangle at the die edge, on Metal4 along the north
and south edges and on Metal3 along the west and east edges. The table is
read from the hand-off LEF.

.. include:: generated/pins.rst

The pins follow the interfaces. Each port's receive word enters from the
south, below its partition. The descrambled words and the selector outputs
leave on the north edge, where ``clk_core`` and ``rst_core_n`` also enter.
The APB, ``pclk``, ``presetn``, the test pins and ``bus_in`` use the west
edge, and ``bus_out`` leaves on the east edge.

The block routes its signals on Metal1 to Metal5 and its power grid on
TopMetal1 and TopMetal2, and its abstract closes all seven layers over the
whole die. The chip therefore routes nothing over the block. Signals and
supplies come round it and join it at the edge pins only.

Clocks
------

``clk_core`` clocks everything but the APB slave, which runs on ``pclk``
together with ``irq`` and scan chain 10. The two clocks have no phase
relation, and every path between them ends in a synchronizer or in a
holding register of the APB bridge. In the shift mode both clocks run at 50 ns.

.. include:: generated/clocks.rst

The chip's clock tree should balance each clock pin against the model's
clock tree path at the corner it closes timing at. The register figures
show the spread behind that path. No bound on the skew across the block is
specified, so the skew in the table is reported only. The
boundary budgets count from the mean arrival at the block's registers
(Pielinen-OHP specification, section Sizes and margins).

Timing models
-------------

The hand-off holds one Liberty model a corner, each with its SPEF. Each is
written from the final layout with the partitions' own views of the same
corner, the functional constraints without ``set_driving_cell``, and
propagated clocks. The wires' capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one, as the sign-off does.

.. include:: generated/models.rst

A model carries arcs and checks at the pins, so some of the exceptions in
the mode constraints cannot go into it. The constraints hold no multicycle
paths.

===================================  =========================================
constraint                           in the model
===================================  =========================================
``test_mode`` held at 0              kept, so ``test_mode`` has no arc at all
``scan_en``, ``mbist_en`` held at 0  freed before the model is written, so
                                     both have setup and hold checks
one core period from ``rst_core_n``  not carried. The model has setup checks
and ``presetn``, clock latency       of ``rst_core_n`` against ``clk_core``
ignored                              and ``pclk``, and of ``presetn`` against
                                     ``pclk``
no hold check from ``rst_core_n``    kept, so neither pin has a hold check
and ``presetn``
one core period between the clocks,  left out, because the model writer drops
and no hold check between them       exceptions with ``-to``. These paths
                                     stay inside the block.
the shift mode (50 ns, test mode)    not modelled. The plain constraints
                                     of the hand-off give it.
===================================  =========================================

The partition's own models in the hand-off (``ohp_port_slow.lib``,
``ohp_port_typ.lib``, ``ohp_port_fast.lib``) scale the wires' resistance
by corner as well as their capacitance, and take the technology LEF's via
resistance, on the same wires as flat timing: the metal fill is counted at
the slow and typical corners and left out at the fast one, the more
pessimistic side for setup and for hold (specification, section Wires of
the own checks). The session that
writes them frees ``scan_en`` and ``mbist_en``, so that the models keep
the checks of the shift and BIST modes. Flat timing counts two inputs of a
gate that carry one signal as switching together, which makes the early
delay shorter, and a model written with both pins free cannot see where a
mode's tied pins leave one signal. In the BIST mode ``mbist_start`` and
its copy gated by ``mbist_en`` meet at the march engines' next-state
gates, which flat timing reads 26 ps faster at the fast corner than the
model did. Each view therefore also holds, as parallel arcs, the arcs of
one model per mode (functional, shift and BIST) written with that mode's
``scan_en`` and ``mbist_en`` tied, wherever they differ from its own
(``test_mode`` stays at 0 in all of them).

Each model also carries a guard band of 4 ps. Every clock-to-output arc
has parallel copies 4 ps later and 4 ps earlier, and every setup and hold
check a copy 4 ps larger. A timer takes the latest of parallel arcs for
late paths and the earliest for early ones, so setup reads the later copy
and hold the earlier one, and the output slews are the model's own. The
guard covers the wire between a model's driving cell and the pin, which
the model's output slew leaves out.

``make check-views-timing`` times, for every partition pin, the worst
setup and hold path between the partitions and the band twice: once on
the models and once flat with the partition's netlist and wires, with the
same top wires in both, and fails if a model reads any pin's slack above
flat timing. It also prints the spread without the guard, which is the
view's slack minus flat timing's with the guard added back, as its largest
value over the pins of each mode, corner, direction and check. On the
layouts of commit d03d3d3 (the release 1.1 partition, the top laid out
again on these views), in the functional mode:

======  ==============  ====  ========  ========  ===============  ===========
corner  path            pins  models    flat      models below     spread
                                                  flat, at least   without the
                                                                   guard, at
                                                                   most
======  ==============  ====  ========  ========  ===============  ===========
slow    out, setup      424   2.826 ns  2.831 ns  2.7 ps           1.3 ps
slow    out, hold       424   0.683 ns  0.688 ns  3.7 ps           0.3 ps
slow    in, setup       124   4.592 ns  4.596 ns  3.5 ps           0.5 ps
slow    in, hold        124   0.943 ns  0.947 ns  4.3 ps           -0.3 ps
fast    out, setup      424   5.598 ns  5.603 ns  3.7 ps           0.3 ps
fast    out, hold       424   0.273 ns  0.277 ns  3.7 ps           0.3 ps
fast    in, setup       124   6.259 ns  6.263 ns  3.7 ps           0.3 ps
fast    in, hold        124   0.306 ns  0.310 ns  4.0 ps           0.0 ps
======  ==============  ====  ========  ========  ===============  ===========

The slack columns give the worst pin. The spread of the shift and BIST
modes is within 0.1 ps of these, and no model is optimistic at any pin,
in any mode or corner. The guard is derived from the spread. Its largest
value over every pin, mode and corner, on each layout measured since the
wires' resistance was scaled, is:

======================================================  ========  ============================
layouts                                                 largest   where
                                                        spread
======================================================  ========  ============================
release 1.0 closure layouts                             2.0 ps    out of ``u_port0`` at
                                                                  ``pm_index[5]``, slow setup
release 1.1, models without the mode arcs (9979df5)     15.8 ps   ``u_port1/mbist_start``,
                                                                  fast hold, BIST mode
release 1.1, the same, other pins (9979df5)             1.5 ps    out, fast hold
top laid out on the models with mode arcs (0493119)     1.5 ps    out, fast hold
the same with the LEF's vias (f45036c)                  1.7 ps    out, slow hold
the same with the 4 ps guard (d03d3d3)                  1.3 ps    out, slow setup
release 1.2 layouts, views on the own checks' wires     0.9 ps    out of ``u_port1`` at
(a19d3d3)                                                         ``st_k2[7]``, slow setup
layouts of the functional repairs (37fe5d1)             1.4 ps    out of ``u_port0`` at
                                                                  ``pm_delta[3]``, slow setup
top laid out with its second port budgets (834e034)     1.4 ps    out of ``u_port0`` at
                                                                  ``pm_delta[3]``, slow setup
top laid out for the APS mode change (203fcf5)          1.6 ps    out of ``u_port1`` at
                                                                  ``pm_delta[3]``, slow setup
======================================================  ========  ============================

With the mode arcs, the spread has stayed at or below 2.0 ps on every
layout. The guard is twice that, 4 ps, so that the next layout may move
the spread by as much again. The check prints how much of the guard is
left (2.7 ps on the layouts of d03d3d3, 3.1 ps on those of release 1.2,
2.4 ps on the current ones).
When the layouts or the flat
wires change, the guard is derived again from the same run, and it must
change if what is left falls below the largest spread. The guard costs the
top 4 ps on each path across a partition's edge, where it cost 30 ps in
release 1.1.

``test_mode`` is a static pin, and the chip must constrain it itself. The
sign-off gives it 3.75 ns of outside delay in the functional modes and
20 ns in the shift mode.

The hand-off also holds the constraints as plain SDC, one file a mode and
corner, and scan test is timed with the shift mode's files. Each port delay
in them counts from a named register clock pin near the mean clock
arrival, so the files hold for these netlists only (Power intent and
hand-off views, section Plain constraints).

Supplies
--------

Each supply enters at TopMetal2 taps on the north and south edges of the
die. A tap is a 12 um wide pin, 8 um deep, on a TopMetal2 stub that lands on
a TopMetal1 strap of its own net. ``VDD_SW`` has only south taps, below
ports 2 and 3, and every supply tap has a ``VSS`` tap beside it.

.. include:: generated/taps.rst

Inside, TopMetal2 runs in horizontal pairs of power and ground across the
die, and the power strap breaks with a 10 um gap at each end of the switched
domain. TopMetal1 straps run vertically in pairs, ten to a partition pitch,
and stop at the partitions, whose own TopMetal1 straps run their full
height. Each channel carries a 10 um ``VDD`` strap over the full height of
the die, which feeds the always-on rows of the south margin.

The sign-off's static IR analysis feeds each tap at three points across its
pin, 4 um apart, so the chip must connect every tap. With that, the drop of
the current layouts stays inside the block's 1.35%:

========  ==========  ======  ===========
rail      drop        limit   power
========  ==========  ======  ===========
VDD       0.42%       1.35%   56.8 mW
VDD_SW    0.05%       1.35%   20.5 mW
VSS       0.76%       1.35%   77.4 mW
========  ==========  ======  ===========

The figures are those of the top's whole run on these layouts (run record
APS mode change); the rail powers split the workload
power by domain, the two switched partitions at 10.27 mW each. The worst
VSS drop lies at a hold buffer at the die's east end.

Power intent and the switched domain
------------------------------------

The UPF of the hand-off declares the two domains and the isolation of the
switched ports' outputs. The block has no power switch, so ``VDD_SW`` is
switched on the chip, and the UPF declares none.

===============  ==========================  ==========  =======
domain           elements                    power       ground
===============  ==========================  ==========  =======
``PD_TOP``       the top                     ``VDD``     ``VSS``
``PD_SWITCHED``  ``u_port2``, ``u_port3``    ``VDD_SW``  ``VSS``
===============  ==========================  ==========  =======

Every output of ports 2 and 3 passes a clamp in the top, on ``VDD``. The
fail flags (``st_los``, ``st_lof``, ``st_oof``, ``st_sf``) clamp to 1 and
every other output to 0, so a clamped port reads as a failed span. The
clamps already exist in the netlist, and the UPF binds its strategies to
their kit cells. The inputs of ports 2 and 3, the receive buffers of
``rx2`` and ``rx3`` included, are driven from ``VDD`` and need no
isolation. The details are in Power intent and hand-off views, section
Power intent.

Software controls the clamps and the ports' resets through PORT_CTRL
(APB address 0x004). Bits 3:0 hold each port in software reset, bits 7:6
are ``port_enable[3:2]``, and a clamp is open while its enable bit is 1.
Bits 5:4 read as 1, and a core reset clears the register, so the clamps
close. Both switched ports share ``VDD_SW``, so both are clamped before it
goes off. The values below leave ports 0 and 1 running.

Power-down:

====  ===========================================  ===========================
step  action                                       PORT_CTRL write
====  ===========================================  ===========================
1     close the clamps of ports 2 and 3 and hold   0x0000000C
      both ports in reset
2     switch ``VDD_SW`` off, once step 1's write
      has completed (``apb_pready``)
====  ===========================================  ===========================

Power-up:

====  ===========================================  ===========================
step  action                                       PORT_CTRL write
====  ===========================================  ===========================
1     switch ``VDD_SW`` on and wait until it is
      stable
2     hold ports 2 and 3 in reset, clamps closed   0x0000000C
3     release both resets, clamps still closed     0x00000000
4     open both clamps                             0x000000C0
====  ===========================================  ===========================

Step 2 repeats the power-down write because a core reset while ``VDD_SW``
was off clears PORT_CTRL, which leaves the ports out of reset. Each write
must complete before the next step. The APB bridge raises ``apb_pready``
only after the core has taken the write, so the shortest wait between two
steps is one APB write. The interface sets no other waits. It gives no
settling time for ``VDD_SW`` before step 2, no time between closing the
clamps and switching the supply off, and no order of ``VDD`` and ``VDD_SW``
at the chip's own power-up. After step 4 the ports' registers hold their
reset values, and software sets them up again.

While a port is clamped or in software reset, the APS controller sees its
span as failed, APB accesses to it end at once with ``apb_pslverr``, and
memory BIST counts it as done and untested. In test mode the clamps are
held open, so the tester must power ``VDD_SW``.

Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously and released
through their own two-stage synchronizers. The interface describes each
alone and asks for no order between them.

=================  ====================  ==========================================
reset              shortest              after release
=================  ====================  ==========================================
``rst_core_n``     4 ``clk_core``        the top's registers first change at the
                   cycles                fourth edge and each partition at the
                                         fifth. ``bus_out`` is zero up to the
                                         sixth edge. The counter SRAM clears
                                         itself in 256 cycles before it serves
                                         updates and reads.
``presetn``        4 ``pclk`` cycles     the APB slave first changes at the third
                   (80 ns)               ``pclk`` edge
port software      one APB write         that port leaves reset, at an edge that
reset (PORT_CTRL                         the interface does not give
bits 3:0)
=================  ====================  ==========================================

An APB access during a core reset is never served. It ends with
``apb_pslverr`` and no effect, or, when the reset ends early in the access,
it is served after the release. The interface gives the deciding edges
(Requests that meet). Software therefore starts once both pins are
released. The software resets are APB writes, so they come after both, and
they reset that port alone. The interface does not say how soon after a
core reset the bridge takes its first access.

In test mode the synchronizers are bypassed. Each port's reset then
follows the ``rst_core_n`` pin, the software reset bits and the clamp
enables are ignored, and the tester drives both reset pins like the scan
pins.

Scan test
---------

The shift mode sets ``test_mode`` to 1 and ``mbist_en`` to 0, runs both
clocks at 50 ns (20 MHz) and shifts while ``scan_en`` is 1. Modes change only
with both clocks stopped or under reset. Every register is a scan register,
and each partition keeps its two chains inside it. The top adds two chains
on ``clk_core`` and one on ``pclk``. All scan pins are on the west edge.

.. include:: generated/chains.rst

The sign-off times the test pins and the shift mode's ports with these
outside delays, which the chip's test logic must meet:

.. include:: generated/budgets.rst

``make gatesim-scan`` shifts patterns through all 11 chains of the final
netlists, with 1s loaded into the software reset and clamp registers, and
every bit arrived where it should on the release netlists. The release holds no
test patterns.

Memory BIST
-----------

The BIST controller in the top runs March C- on the top's two SRAMs and on
the two SRAMs of every port that is open at the start. MBIST_STATUS
(0x014) numbers the SRAMs and reports each in a tested and a failed bit:

==========================  ======  ===========  ===========
SRAM                        number  tested bit   failed bit
==========================  ======  ===========  ===========
section DCC of port ``p``   2p      2 + 2p       12 + 2p
line DCC of port ``p``      2p + 1  3 + 2p       13 + 2p
counters                    8       10           20
event log                   9       11           21
==========================  ======  ===========  ===========

On a four-port card, and in production test, all ten SRAMs are tested as
follows:

====  ==================================================  ================================
step  action                                              register
====  ==================================================  ================================
1     with both clocks stopped or ``rst_core_n``
      asserted, set ``mbist_en`` to 1 and ``test_mode``
      to 0, then release the resets
2     power ports 2 and 3 and open their clamps, as in    PORT_CTRL (0x004) = 0x000000C0
      the power-up steps 2 to 4
3     to be told by ``irq`` at the end, enable the BIST   IRQ_ENABLE (0x00c) bit 12 = 1
      interrupt
4     start the run                                       MBIST_CTRL (0x010) = 0x00000001
5     wait for MBIST_STATUS bit 0, ``mbist_done`` or      MBIST_STATUS (0x014)
      IRQ_STATUS bit 12
6     read the result                                     MBIST_STATUS = 0x00000FFD
7     with the clocks stopped or under reset, set
      ``mbist_en`` back to 0
====  ==================================================  ================================

0x00000FFD is done, not running, all ten SRAMs tested and none failed, and
``mbist_fail`` then stays low. A port reports one fail flag, so a failing
port marks both its SRAMs as failed, and the port's BIST register (APB
address 0x4018 + 0x1000p) tells which one failed. A start while
``mbist_en`` is low does nothing. A two-port card, whose ports 2 and 3 stay
clamped, reads 0x00000C3D, which is done with SRAMs 0 to 3, 8 and 9
tested. While ``mbist_en`` is high, whether or not a run is going on, DCC
capture, counter updates and log writes are dropped, and APB accesses to the
SRAM windows end with ``apb_pslverr``. The interface gives no run time, so
software waits for done rather than for a fixed time.

Density, fill and antennas
--------------------------

The block is filled. The router fills the metal layers of each level, so
the DEF and database of the hand-off hold that fill, and in the GDS it sits
in a fill cell under each level's top cell. Activ fill, which the database
does not hold, is added to the GDS as plain shapes in each level's top
cell. The partition fills Metal1 to TopMetal1 and Activ inside its outline;
the top fills the rest of the die and TopMetal2 over the whole of it. No
fill lies on the SRAMs' layers over them, and Activ fill keeps out of every
cell. The kit's density rules run on the merged GDS at sign-off. The chip
needs no fill over the block, and its own fill must keep outside the
block's outline. On the release layouts (run "release 1.0" in the run
table) the merged die reads, against the kit's bounds on the whole die and on
every 800 um window:

===========  ==========  ===========  ===========  ============================
layer        die         die bounds   windows      window bounds
===========  ==========  ===========  ===========  ============================
Activ        37.18%      35 to 55%    35.8-38.5%   25 to 65%
GatPoly      22.93%      15% or more
Metal1       42.43%      35 to 60%    40.2-44.2%   25 to 75%
Metal2       38.75%      35 to 60%    34.0-42.9%   25 to 75%
Metal3       36.95%      35 to 60%    31.0-43.3%   25 to 75%
Metal4       40.39%      35 to 60%    32.2-47.1%   25 to 75%
Metal5       46.09%      35 to 60%    37.9-53.9%   25 to 75%
TopMetal1    49.92%      25 to 70%
TopMetal2    56.70%      25 to 70%
===========  ==========  ===========  ===========  ============================

The fill is floating metal. The flow's extraction of each level, and so
the timing models and SPEF of the hand-off, include its coupling.

The abstract gives the antenna data of every pin to the chip's antenna
check. An input carries the gate area that it drives, and an output or a
pin with an antenna diode carries its diffusion area. Each pin also carries
the largest area ratio that its net already reaches inside the block. The
kit's limit without a diode is 200.

.. include:: generated/antenna.rst

Inside the block, the strict antenna check of the merged GDS credits a
diode to a layer only where the net already reaches it on that layer. On
the last signed-off top it found no marker in any of its 31 rules (Layout
checks across the hierarchy, section Strict antenna rules).

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can
be made on the metal layers alone. A level holds about 1% of its own cells
as spares, in clusters of 16 gates: three 2-input NANDs and three NORs, two
inverters, an AOI21, an OAI21, a 2:1 mux, an XOR2, two buffers and two
flops with reset (``sg13g2_dfrbp_1``), with four ``sg13g2_tielo`` cells and
one ``sg13g2_tiehi`` beside them. Every input is tied, D and CLK of a
flop low and its RESET_B high, and every output is open. The spares are
placed and locked (FIXED in the DEF), and their names begin with
``spare_`` and the cluster's name (``spare_aps_nand20``, ``spare_lane2_tielo1``).
An ECO connects them by moving their pins from the tie nets to the logic.

Clusters sit where fixes are likeliest. In the partition they sit on the
pointer lanes (``lane0`` to ``lane3``), the overhead bytes, the events and
the port registers, and at the top on the APS controller, the register
file and the BER monitors (``ber0`` to ``ber3``). The rest (``area0`` and
on) are spread over the level's rows. Each partition holds its own 13
clusters, so the die has 4 x 273 spare cells in the partitions and 252 in
the top. On the current layouts:

.. include:: generated/spares.rst

Leakage is from the sign-off's power check on the simulated workload at
the typical corner, for one instance of each level, beside the leakage of
the level's own function cells (the top's without the partitions). The
spares switch nothing on the workload, so the die's 1,344 spare cells add
about 0.18 uW, under 0.001% of its power.

The spares are on no scan chain, and the sign-off's structure check passes
them with no entry of its own. A spare flop has no clock until an ECO
connects one, so it is absent from the timing models, and an ECO that uses
one must give it a clock from the tree and time it again.

Not checked and known limits
----------------------------

* The sign-off's own extraction appears not to count the fill's coupling;
  the flow's extraction and the hand-off's models do.
* The top's own sign-off takes the port budgets from a register near the
  mean arrival of the top's registers, which are clocked 0.10 ns after the
  partitions' on these layouts. A chip that times the block flat against
  the die's mean arrival reads less setup on the outputs and less hold on
  the inputs: flat timing reads +0.421 ns of setup and +0.092 ns of hold,
  the top's sign-off +0.549 and +0.100 ns. The top's flow repairs to both.
* The block's hold at the fast corner is +0.100 ns.
* The metal fill is floating metal. The models and flat timing count it
  as the extractor does at the slow and typical corners, and leave it out
  at the fast one. Its real effect lies between the two and was not
  measured.
* The models' clock tree path lies below the register arrivals of flat
  timing, most at the slow corner, with about the same spread (section
  Clocks). The difference has not been traced.
* ``test_mode`` has no arc in the models, and the shift mode is in no
  model.
* The sign-off's own extraction of the top scales capacitance by corner
  and not resistance. The partitions' views scale both, and with their
  4 ps guard band read every partition pin at or below flat timing.
* No skew bound across the block is specified.
* The TopMetal2 straps keep exactly the 5 um of the kit's rule TM2.bR,
  with no margin.
* The flow's antenna check warns that its guides differ from the routes.
  The strict check stands in for the nets that cross a partition's edge,
  and its fault cases are single inverters, not nets of the real top.
* The testbench cannot make an SRAM fail, so a BIST mutant survives at each
  level, and a BIST run's length is unspecified.
* The unpowered simulation holds only the top's registers to be known;
  72 flops without a reset in ports 0 and 1 stay unknown, and the opening
  of the clamps at power-up is not simulated.
* The timing ECO reads the slow corner with the metal fill and the fast
  corner without it. The fill's real effect as floating metal was not
  measured.
* The power sequence of ``VDD_SW`` has no specified settling time, and the
  order of ``VDD`` and ``VDD_SW`` at the chip's power-up is not specified.
* Scan shift is simulated on the final netlists, but no capture patterns
  were made or simulated.
* No metal ECO has been made with the spare cells yet, so the reach of a
  cluster to the logic of a real fix is untried.

Release notes
-------------

Release 1.4 is commit ac989ea. From a clean checkout of it, ``make
THREADS=4 finish-top views-port`` and then ``make THREADS=4
SIGNOFF_FLAGS=--release signoff`` built both levels from the sources to
GDS, gave SIGNOFF PASS in the release runs of ``ohp_port`` (30 checks) and
``ohp_top`` (31 checks), and passed all 17 steps of the project's own
checks, flat timing and the hand-off among them, in 66 minutes. Both levels' whole sign-off
runs on the same layouts, with ``--record`` and without ``--only``, gave
SIGNOFF PASS with DRC on the kit's extra rules too (862 rules, no marker)
(run record APS mode change). What changed since release 1.3:

* The RTL repairs one more functional fault (specification, section RTL
  freeze). A write of APS_CFG that changes the mode clears the command,
  its span and wait-to-restore, and the group now acts on them as cleared
  from the first cycle of the new mode. Before, a ring node with a
  command in effect that was made non-revertive 1+1 was left on the
  protection line sending DNR, and a revertive group switched traffic for
  one cycle.
* The top was laid out again from synthesis with release 1.3's flow. Its
  timing ECO now also splits a long clock net of a size 16 driver and
  routes a clock gate's net again when either reads over 145 ps. Pins,
  taps and outlines are unchanged, and the partition and its views are
  release 1.3's. The hand-off folder below is built from these layouts.

=================================  =========================  =========================
figure                             release 1.3                release 1.4
=================================  =========================  =========================
top setup / hold                   +0.474 / +0.120 ns         +0.549 / +0.100 ns
partition setup / hold             +0.573 / +0.085 ns         +0.573 / +0.085 ns
flat setup / hold                  +0.322 / +0.092 ns         +0.421 / +0.092 ns
worst clock-tree pin               126.3 ps                   142.6 ps
IR drop, VDD / VDD_SW / VSS        0.45 / 0.05 / 0.80%        0.42 / 0.05 / 0.76%
workload power, typical corner     76.87 mW                   77.36 mW
=================================  =========================  =========================

Release 1.3 is commit 684cbc2. From a clean checkout of it, ``make
THREADS=4 SIGNOFF_FLAGS=--release signoff`` built both levels from the
sources to GDS, gave SIGNOFF PASS in the release runs of ``ohp_port`` (30
checks) and ``ohp_top`` (31 checks), and passed all 17 steps of the
project's own checks, flat timing and the hand-off among them, in 83
minutes. Both levels' whole sign-off runs on the same layouts, with
``--record`` and without ``--only``, gave SIGNOFF PASS with DRC on the
kit's extra rules too (862 rules, no marker) (run record Port budgets of
the top's flow). What changed since release 1.2:

* The RTL repairs five functional faults (specification, section RTL
  freeze): counter 62 counts every byte of a dropped section DCC word; B2
  is checked from the frame after the one in which OOF clears; a hold-off
  time written while a fail or degrade is acted on leaves it acted on;
  APS_STATUS bit 23 flags WTR and EXER off channel 1 in 1+1; and the APB
  bridge reads the core's status and the core reset synchronizer's release
  through synchronizers reset by ``presetn`` alone, so a core reset that
  meets an access can no longer hang the bus. An access right after
  ``presetn`` now completes three ``pclk`` edges later than others (the
  interface, Defects and timing).
* The interface description states the edge at which a core reset decides
  an APB access, and twenty rules that it had left open.
* Both levels were laid out again, the partition with release 1.2's flow
  and settings. From the clock tree on, the top's flow also times its
  ``clk_core`` ports against the partitions' clock pins as the die does
  (specification, Layout stages), which mended flat setup on the clamp
  enables' paths to the ``dsc`` outputs. Pins, taps and outlines are
  unchanged. The hand-off folder below is built from these layouts.

=================================  =========================  =========================
figure                             release 1.2                release 1.3
=================================  =========================  =========================
top setup / hold                   +0.821 / +0.109 ns         +0.474 / +0.120 ns
partition setup / hold             +0.411 / +0.099 ns         +0.573 / +0.085 ns
flat setup / hold                  +0.340 / +0.082 ns         +0.322 / +0.092 ns
worst clock-tree pin               147.4 ps                   126.3 ps
IR drop, VDD / VDD_SW / VSS        0.38 / 0.05 / 0.73%        0.45 / 0.05 / 0.80%
workload power, typical corner     76.82 mW                   76.87 mW
=================================  =========================  =========================

Release 1.2 is commit 243090f. Both levels' whole sign-off runs on its
layouts, with ``--record`` and without ``--only``, gave SIGNOFF PASS, with
DRC on the kit's extra rules too (862 rules, no marker). From a clean
checkout of it, ``make THREADS=4 SIGNOFF_FLAGS=--release signoff`` built
both levels from the sources to GDS, gave SIGNOFF PASS in the release runs
of ``ohp_port`` (29 checks) and ``ohp_top`` (30 checks), and passed all 17
steps of the project's own checks, the hand-off among them, in 72 minutes
(run record Release 1.2). What
changed since release 1.1:

* Outline, pins and taps: the outlines are release 1.0's again, 1,072.80 x
  1,073.52 um for the partition and 4,521.60 x 1,425.06 um for the top, and
  fixed in the floorplan scripts, so they no longer follow the cell count.
  Every pin and supply tap of both levels is where release 1.0's hand-off
  LEFs put it (section Supplies), and ``make check-floorplan-figures``
  fails on any shape that moves.
* Spare cells at both levels for metal-only ECOs (section Spare cells).
* One extraction for the project's own checks, the timing ECO and the
  partition's models: the technology LEF's vias, capacitance and
  resistance scaled by corner, and the metal fill counted at the slow
  corner and left out at the fast one. On these wires flat timing reads
  +0.340 ns of setup and +0.082 ns of hold, and the worst clock pin of the
  die 147.4 ps.
* The partition's models hold, as parallel arcs, the arcs of one model per
  mode with that mode's test pins tied, which removed the optimism at
  ``mbist_start``. Their guard band is 4 ps, derived from the measured
  spread, in place of 30 ps (section Timing models).
* The top's clock tree stage sizes its drivers on wires scaled towards the
  routed ones, gives the size 16 nets a double-width rule, and adds a
  stage where no size mends a net. The SRAMs' keep-out runs to the core's
  top edge.
* The partition repairs setup with more in hand before routing, and the
  timing ECO runs two rounds.

Release 1.1 is commit 9979df5. From a clean checkout of it, ``make
THREADS=4 SIGNOFF_FLAGS=--release signoff`` built both levels from the
sources to GDS, gave SIGNOFF PASS in the sign-off's release runs of
``ohp_port`` (30 checks) and ``ohp_top`` (31 checks), and passed all 15
steps of the project's own checks, the hand-off among them, in 80 minutes
(run record Release 1.1). What
changed since release 1.0:

* Power: the workload power of the die went from 130.0 mW to 77.13 mW at
  the typical corner (run record Power fixes of release 1.1), each
  partition from 22.09 to 10.59 mW and the top's own cells from 41.7 to
  34.75 mW. Clock gates in the RTL stop whole banks that change a few
  times a frame (the pointer lanes and merge, the BIST engines at both
  levels, the event FIFO and the top's capture registers), and wide
  operands are held still where their result is not used. The
  specification's section RTL freeze lists every change with its reason.
  Every clock gate in the RTL has its test enable on ``scan_en`` and opens
  while its reset is low.
* IR drop: with less current the drop fell on ``VDD`` (0.57 to 0.38%) and
  ``VDD_SW`` (0.11 to 0.05%). ``VSS`` rose from 0.64 to 0.74%, at a hold
  buffer at the die's east end, inside the 1.35% limit. The dies are
  narrower by 0.96 um (partition) and 3.84 um (top), because the floorplan
  sizes them from their cells, and the top's supply taps moved with them
  (section Supplies gives their places).
* Clock tree: both trees are built to a slew of 125 ps in place of 100 ps,
  which takes power from the tree's drivers and leaves 25 ps of the
  150 ps clock-path limit to the routed wires.
* Framer region: the partition's framer region holds the framer's
  registers, logic and clock gates as one unit, sized from their area
  (run record Framer region).
* Timing: the layout's final stage extracts the wires as the sign-off
  does, and the timing ECO reads setup with the metal fill and hold
  without it, so that flat timing keeps its margins (+0.511 ns setup,
  +0.093 ns hold).
* The top's test-mode reset bypass is one kit multiplexer a reset, so that
  ``rst_core_n`` does not reach any register unsynchronized outside test
  mode.
* The partition's models carry a guard band of 30 ps in place of 5 ps.
  Release 1.2 replaced it with a derived 4 ps.

Release 1.0 is commit f9092a0. From a clean checkout of it, ``make
THREADS=4 SIGNOFF_FLAGS=--release signoff`` built both levels from the
sources to GDS, gave SIGNOFF PASS in the sign-off's release runs of
``ohp_port`` and ``ohp_top``, and passed all 15 steps of the project's own
checks, the hand-off among them (run record Release 1.0).

The hand-off is the folder that ``make handoff`` builds from the
final layout, with a manifest of the commit, the layouts and every file's
SHA-256:

.. include:: generated/views.rst

Release 1.0 changed no file of the RTL after the RTL freeze. Its changes
went into synthesis, the constraints, the flow and the hand-off:

* A timing ECO stage on the routed database at both levels. Both levels
  pass it unchanged.
* The strict antenna check of the merged top, run by ``make signoff``.
* Clock gates at the top: 263 gates over 45% of the top's registers, which
  took the top's own workload power from 55.6 to 42.0 mW. Synthesis now
  times the top's reset pins; the RTL is unchanged.
* A clock-path slew limit of 150 ps in every mode's constraints, with both
  trees built to it.
* A top clock tree with its cells 480 um apart: 20 levels in place of 49,
  and the die clocked 2.2 to 2.4 ns after the pin in place of 3.8 to
  4.1 ns at the slow corner.
* Partition views that scale wire resistance by corner as well as
  capacitance, with a 5 ps guard band, at or below flat timing at every
  partition pin.
* Metal fill by the router and Activ fill in the GDS, with the kit's
  density rules at sign-off.
* Hand-off constraints as plain SDC, one file a mode and corner, each
  proved to time the design alone as the project's own files do, and the
  routed layouts as DEF and database, with the partition's own views, in
  the hand-off.

The figures of the release runs (run records Release 1.0 and Release 1.1)
and of release 1.2's recorded whole runs (run record Release 1.2) are
below.

=================================  ======================  =========================  =========================
figure                             release 1.0             release 1.1                release 1.2
=================================  ======================  =========================  =========================
top setup, slow corner             +0.428 ns               +0.634 ns                  +0.821 ns
top hold, fast corner              +0.066 ns               +0.099 ns                  +0.109 ns
partition setup / hold             +0.455 / +0.079 ns      +0.414 / +0.091 ns         +0.411 / +0.099 ns
flat setup / hold                  +0.305 / +0.061 ns      +0.511 / +0.093 ns         +0.340 / +0.082 ns, on the
                                                                                      own checks' extraction
models against flat timing         none optimistic;        none optimistic; at        none optimistic; 4 ps
                                   3.3 to 6.6 ps below     least 29.3 ps below        guard, spread 0.9 ps
top DRC (rules and density), LVS   clean                   clean, 590 rules and       clean, 862 rules and
                                                           density                    density
IR drop, VDD / VDD_SW / VSS        0.57 / 0.11 / 0.64%     0.38 / 0.05 / 0.74%        0.38 / 0.05 / 0.73%
workload power, typical corner     130.0 mW                77.13 mW                   76.82 mW
strict antenna check               no marker in 31 rules   no marker in 31 rules      no marker in 31 rules
scan shift, 11 chains              intact                  intact                     intact
=================================  ======================  =========================  =========================

``make integration-tables`` refreshes every generated table on this page
from the hand-off views, the sign-off configuration, the scan trace of the
final netlists and flat timing at the three corners.
