Top second pass: channel straps, kept clamps and the whole sign-off
===================================================================

The first pass left the top with 2.37% of static drop on VDD in the south
margin below port 2 and with its DRC and LVS not run to the end. This pass
fixed the drop, kept the clamps of ports 2 and 3 through repair, rebuilt
the top from its synthesis and ran the whole sign-off of both levels. The
commands were::

    make THREADS=8 views-port finish-top
    signoff run signoff/ohp_port.toml -j 4 --out build/signoff/ohp_port.full
    signoff run signoff/ohp_top.toml -D partition_views=build/ohp_port/layout/routed \
        -j 12 --record --out build/signoff/ohp_top.full

The top's layout was built twice in this pass: with the files of commit
7e7b344, and again with those of 1e63c64, whose partition views scale the
wire capacitance by corner (see below). The figures here are from the
second build unless a line says otherwise. The partition was not rebuilt: none of its inputs changed since its first pass, which make now
tells by content (each committed input is a prerequisite through a SHA-256
stamp).

Channel straps
--------------

The plan puts a VDD and VSS pair of TopMetal1 straps in each channel, and
the grid script asked for them, but they were never drawn. The pair's
offset was counted from the core instead of the die, so the VSS strap
overlapped a partition, and the grid generator drops a strap that comes too
close to one. With a 5 um pair centred in the 20 um channel it still
dropped both at 2.6 um from the partitions. The south margin's rows were
therefore fed only at the die's west and east edges, along their Metal1
rails:

==================  =====================================================
x (um)              VDD drop in the south margin, first pass (mV)
==================  =====================================================
250 to 500          5.6
1000 to 1250        21.8
2750 to 3000        28.5 (worst, ``rx2`` input buffers)
4250 to 4500        8.7
==================  =====================================================

Each channel now carries one 10 um VDD strap over the full height, which
the generator keeps (4.8 and 5.4 um from the partitions). The band's
straps keep their positions, because one of them is the east margin's only
VDD link between the band and the TopMetal2 straps east of port 3; an
earlier try that moved them with the channel straps cut those straps off,
and the grid stage stopped on it (PSM-0069).

Clamps kept
-----------

A check of the UPF against the routed netlist of the first pass found 32
of the 286 output crossings of ports 2 and 3 without a clamp cell of their
own: repair had merged 27 clamps into ``sg13g2_and3`` cells, two into
``sg13g2_nand2`` and one into an ``sg13g2_nor4``, and put a buffer ahead of
two more. The clamp cells and the wires from the switched partitions into
them are now dont_touch. The clock tree stage starts from a DEF, which
keeps no such flag, and sets it again after the port buffers, because the
resizer puts no buffer after a dont_touch cell (74 ports were left without
one on the first try). On the new layout every crossing is on its clamp
(``make check-clamps``).

Partition views by corner
-------------------------

The partition's timing views were written from one nominal extraction at
every corner, so the top's sign-off read the partitions' boundary arcs
without the wires' corner spread (their slow and fast SPEFs differed in the
sixth digit). Each view's SPEF now scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one, in its unit line, as the sign-off scales
its own extraction. The views' clock insertion grew, the top's tree was
built again against it, and the top's setup slack at sign-off fell from
+0.575 to +0.438 ns, and hold from +0.066 to +0.065 ns.

Layout
------

=====================  ==========  ==========  =========  =========
stage                  setup slow  setup fast  hold slow  hold fast
=====================  ==========  ==========  =========  =========
placed (ideal clock)   +0.380      --          --         --
tree built             -0.187      +2.200      -0.721     -0.356
after repair           +0.522      +2.311      +0.248     +0.100
global route           +0.486      +2.270      +0.235     +0.102
final, extracted       +0.621      +2.306      +0.225     +0.092
=====================  ==========  ==========  =========  =========

Slack in ns from the flow's own timing. The router's first pass of 7,888
violations came down to none, and antenna repair left none. The stages took
about five minutes with eight threads.

Sign-off
--------

The top's whole run gave SIGNOFF PASS, as did the partition's. The top
run took about 35 minutes with 12 jobs, most of it in the DRC decks, whose
extra rules ran one to a core::

    PASS  slack        72 of 72 items passed
    PASS  ir           3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run wrote its figures to runs/signoff.csv (``--record``). Its files are
those of commit 1e63c64. The top's four rows had been taken out of
``signoff/pending`` before, because the sign-off fails a pending row under
which nothing fails. The first build of this pass (commit fa9345a) had
also given SIGNOFF PASS, with setup +0.575 ns, hold +0.066 ns and 0.81% of
drop on VDD.

====================  ==================================================
check                 figure
====================  ==================================================
coverage              96.0% of lines, 93.6% of branches
mutants               27 of 30 drawn, 19 of 20 in control logic
slack                 72 of 72: setup +0.438 ns (slow), hold +0.065 ns (fast),
                      on the partitions' timing views
IR, VDD               0.90% (10.8 mV at an input buffer in the south
                      margin below port 3, 3915 x 12 um), at 97.7 mW
IR, VDD_SW            0.11% (1.3 mV), at 42.1 mW
IR, VSS               0.85% (10.2 mV in the east margin), at 140 mW
power                 139.9 mW at the typical corner: the top's own
                      cells and 21.06 mW for each partition from its own
                      run
LVS                   clean; the partitions are black boxes that passed
                      in their own whole run
DRC                   no marker in 862 rules, the extra rules
                      included; density rules not run
====================  ==================================================

The drop is static, at the workload's power (the bench's ``workload`` run
on the final netlist), with the 20 taps as the only feed points (three
points across each tap's pin). The partitions' currents enter at their
TopMetal1 pins, each partition drawing the 21.06 mW of its own run. The
partition's own run gave 0.048% from its pins to its cells, so the two
levels add to at most 0.95% against the 1.6% that the specification allows
at the workload's power.

The partition's whole run (commit 4103856, before the bench was
tightened) gave the same figures as its first pass: setup +0.299 ns, hold
+0.092 ns, 0.048% of drop, 21.06 mW, 98.1% of lines and 96.5% of branches
covered. Its GDS had been streamed again from the same DEF since that pass,
and the top's DRC and LVS take a partition as clean only on a GDS that its
own whole run passed, so the run was needed for the top's::

    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ohp_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The project's own checks
------------------------

============================  ================================================
check                         result on this layout
============================  ================================================
``gatesim-scan``              11 chains (8 of 2,952, two of 2,036, one of 99
                              registers), every one shifts intact, also with
                              1s in the reset and clamp registers
``gatesim-reset``             no control output unknown in 595 cycles after
                              the reset sequence
``gatesim-unpowered``         ports 2 and 3 at X from time 0: every top
                              register with a reset known, ports 0 and 1
                              descramble 9,820 words each without error,
                              BIST ends with ``MBIST_STATUS`` 0x00000c3d
``check-flat-timing``         setup +0.210 ns (slow), hold +0.065 ns (fast)
``check-clock-slew``          no clock-path limit in the SDC, so nothing is
                              judged; worst of 48,190 tree pins 205 ps
                              (slow) and 86 ps (fast), at a gated clock's
                              root inverter in port 2
``check-tm2-spacing``         87 lines, closest pair 5.000 um apart over
                              2,270 um (meets TM2.bR with no margin)
``check-floorplan-figures``   partition 52.5% at the start, 56.5% at the
                              end; channels 20.16, 19.68 and 20.16 um;
                              ``clk_core`` at all 27,698 registers 3.768 to
                              4.086 ns (slow, skew 0.318 ns) and 1.621 to
                              1.747 ns (fast, 0.126 ns)
``check-upf``,                two domains and four isolation strategies read;
``check-clamps``              286 crossings, each on a clamp of its strategy
============================  ================================================

Each of these also has a fault target that shows it failing on a broken
input (``gatesim-faults``, ``layout-checks-faults``, ``check-upf-fault``,
``check-clamps-fault``), and all of them passed.

Flat timing is 0.23 ns worse than the sign-off's slack at the slow corner.
Its worst path lies inside every partition (pointer lane to the merge's
``flags_q``), which the partition's own run met by 0.299 ns with an ideal
clock and capacitance alone scaled. The flat session scales resistance too
and brings the clock through the top's tree.

Not checked or weak
-------------------

- The partition's timing views scale the wire capacitance by corner but
  not the resistance, as the sign-off does. Flat timing scales both.
- No die-wide bound on clock skew is specified. Over every register of the
  die it is 0.318 ns at the slow corner, reported only.
- The flow's antenna check warned that its guides differ from the routes in
  8,968 places (GRT-1282). A stricter copy of the kit's
  antenna deck, which credits no diode that only a higher metal joins,
  found no marker on the merged GDS in 23 minutes (KLayout, one core).
  It was run by hand and is not part of ``make signoff``.
- The TopMetal2 straps sit exactly 5 um apart, which meets TM2.bR with no
  margin.
- The kit's density rules were not run at either level (the sign-off runs
  them only with ``[decks] density``).
- Of the flops without a reset, 368 stay unknown after the unpowered run's
  BIST, because nothing loads them. The unpowered check does not tell those
  from flops that ports 2 and 3 would make unknown.
