Extraction of the own checks
============================

The project's own layout checks time the die flat: both routed netlists,
the top's SPEF and the partition's SPEF read once for each of ``u_port0``
to ``u_port3``. Flat timing, clock slew, the clock tree record and the flat
side of the views check all read the same corner SPEFs. Up to release 1.1
those came from two places. The top was extracted from its ``12_final.odb``
with the via values that the platform's wire script leaves in the database
(2 ohm per cut on Via1 to Via4, 0.4 and 0.22 ohm on the top vias), and the
partition's wires were the nominal SPEF that its views leave beside them,
extracted the same way. Both counted the metal fill at both corners. The
final stage and the timing ECO take the technology LEF's vias (20 ohm on
Via1 to Via4, 22 on Cont, 4 and 2.2 on the top vias), so the checks judged
wires that no other part of the project uses.

All figures below are from the release 1.1 layouts of both levels
(commit 9979df5), checked once with the scripts of that commit and once
with those of commit 617decf. The sign-off figures are from the top's slack
check alone on the same layouts with the partition's routed views
(``signoff run signoff/ohp_top.toml --only slack``), which read setup
+0.634 ns and hold +0.099 ns as in the release run.

Fix
---

The timing ECO's corner extraction moved, unchanged, from
``flow/eco.tcl`` into ``flow/extract.tcl`` as ``extract_by_corner``. The
checks now run it on each level's final database in one session a level
(``checks/layout/extract.tcl``, 17 s for both). It sets every cut layer's
resistance from the technology LEF, takes the final stage's fill out and
extracts for the fast corner, puts the fill in again with the level's
rules file and extracts for the slow and typical corners, and scales
capacitance and resistance by 1.12 and 1.17 at the slow corner, 0.88 and
0.83 at the fast one. The session stops unless the fill put in again has
the final stage's shape count (446,798 shapes at the top, 342,265 in the
partition), on a SPEF without a unit line to scale, and where a routed net
with a load has no net of its own in the SPEF. The last test is new. The
older count of ``spef_shortfall`` passes a partition SPEF that lost a net,
because the extractor also writes the partition's 14 unloaded nets. The
partition's side no longer reads anything of its views.

The ECO sources the same file. Its change is the removal of its own
``eco_resistance`` and ``eco_fill`` arrays and of ``write_eco_spef`` and
``extract_for_eco``, which now live in ``flow/extract.tcl`` under the names
``corner_resistance``, ``corner_fill``, ``write_scaled_spef`` and
``extract_by_corner``, and the two calls that now name the repair corners.
The new name check runs in the ECO too. The ECO stage's stamp covers the
new file. The judging session, run again on each level's ``11_route.odb``,
wrote its four SPEFs byte for byte as the release run did and printed the
same verdicts::

    ohp_port  ECO: worst setup slack -0.121 ns against 0.320, worst hold slack 0.054 ns against 0.060, 0 clock nets over 0.145 ns: repair
    ohp_top   ECO: worst setup slack 0.559 ns against 0.320, worst hold slack 0.055 ns against 0.060, 2 clock nets over 0.145 ns: repair

On the released ``11_eco.odb`` it judges the partition clean, and the top
clean on setup (+0.498 ns) and hold (+0.108 ns) but for the one trunk net
below, which keeps its verdict at repair, as it did in the release run.

The flat session now also counts every leaf pin of the die that the timer
clocks and stops if the clock walk, whose pins the slew check judges,
missed one. In the func and shift modes the walk covers all 7,509 clocked
pins of the top and 10,718 of each partition, plus the two clock ports and
each partition's clock pin. In the mbist mode case analysis leaves 7,046
and 10,588 of them clocked, and the slew check judges the others in the
other modes.

Wires
-----

Sums over every net of each corner SPEF, capacitance by net and
resistance by resistor:

=========  ======  ===============  ===============
level      corner  capacitance      resistance
=========  ======  ===============  ===============
ohp_top    slow    917.6 pF, same   2.24 to 7.59 M
ohp_top    fast    720.9 to 697.8   1.59 to 5.39 M
ohp_port   slow    230.3 pF, same   1.13 to 5.23 M
ohp_port   fast    181.0 to 167.3   0.80 to 3.71 M
=========  ======  ===============  ===============

Before to after. With the estimate vias the nets kept 29% of their
resistance at the top and 22% in the partition. The fast corner loses
3.2% of its capacitance at the top and 7.6% in the partition with the
fill.

Results
-------

=============  ======  ====================  ====================  ========
check          corner  before                after                 sign-off
=============  ======  ====================  ====================  ========
func setup     slow    +0.511                +0.481                +0.634
func hold      slow    +0.295                +0.297                +0.352
shift setup    slow    +15.658               +15.438               +15.669
shift hold     slow    +0.295                +0.297                +0.324
mbist setup    slow    +0.511                +0.481                +0.634
mbist hold     slow    +0.326                +0.331                +0.352
func setup     fast    +2.507                +2.403                +2.291
func hold      fast    +0.093                +0.093                +0.099
shift setup    fast    +24.510               +24.488               +24.328
shift hold     fast    +0.093                +0.093                +0.099
mbist setup    fast    +2.507                +2.438                +2.290
mbist hold     fast    +0.106                +0.106                +0.099
clock slew     slow    136.6 ps              154.8 ps, FAIL
clock slew     fast    54.0 ps               81.4 ps
views          slow    none optimistic       548 to 552 pin
                                             checks optimistic,
                                             FAIL
views          fast    none optimistic       20 to 22, FAIL
=============  ======  ====================  ====================  ========

Slack in ns, clock slew as the worst clock pin of each mode (the same in
all three). ``make check-flat-timing`` passes, ``make check-clock-slew``
and ``make check-views-timing`` fail.

Flat timing. The worst slow setup path stays inside port 0, from
``u_regs.request_addr[5]`` to ``u_pointer.u_merge.sts_rd_data[3]``, and
loses 30 ps to the vias. The worst fast hold stays at the line SRAM of
port 0 (from ``u_dcc.line_commit``), 0.0932 ns before and 0.0929 ns after.
Leaving the fill out at the fast corner moved hold by under 1 ps there,
while fast setup lost up to 104 ps::

    mode   corner    setup sign-off     hold sign-off  reference pin
    func   slow      0.481    0.634    0.297    0.352  u_port2/u_dcc.tap_byte[6]$_DFFE_PP0P_/CLK
    func   fast      2.403    2.291    0.093    0.099  u_port0/u_counters.g_counter[29].total[1]$_DFFE_PP0P_/CLK
    flat timing: no negative slack

Clock slew. Every mode walks 50,387 clock pins, and in the mbist mode 983
of them are stopped by case analysis and judged in the other modes. The
worst pin is now the input of the top's ``clkbuf_2_0_0_clk_core``
(``sg13g2_inv_16``) on the trunk net ``clknet_1_0_0_clk_core``, which the
``buf_16`` ``clkbuf_1_0_0_clk_core`` drives. It read 114.3 ps with the
estimate vias. This is the net that the timing ECO reported at 155 ps in
the release run and could not upsize, so the fix belongs in the top's
clock tree stage. The partition's worst tree pin moved from 126.9 to
127.2 ps::

    ohp_top func  slow: 50387 clock pins, worst rise slew 154.8 ps at clkbuf_2_0_0_clk_core/A (sg13g2_inv_16), limit 150.0 ps, -4.8 ps in hand, 1 pins over
    FAIL func slow clkbuf_2_0_0_clk_core/A (sg13g2_inv_16): rise slew 154.8 ps over the limit of 150.0 ps by 4.8 ps
    clock slew: 3 faults

Views against flat timing. The views, which their own session extracts
with the estimate vias and the fill at both corners, were 28.6 to 32.8 ps
pessimistic at every pin before, about their 30 ps guard band (down to
19.5 ps at the slow corner and 14.2 ps at the fast one in the mbist mode).
On the new partition wires flat timing is slower by about 45 ps at the
partition outputs at the slow corner, so half the pins read optimistic:

======  ======  ==========  ============================  ==========
mode    corner  pin checks  views less flat               optimistic
======  ======  ==========  ============================  ==========
func    slow    1,096       -70.7 to +15.4 ps             548
shift   slow    1,088       -70.6 to +15.4 ps             544
mbist   slow    1,104       -70.7 to +26.5 ps             552
func    fast    1,096       -75.2 to +10.7 ps             20
shift   fast    1,088       -75.2 to +10.8 ps             20
mbist   fast    1,104       -75.2 to +12.2 ps             22
======  ======  ==========  ============================  ==========

::

    FAIL func slow u_port1 u_port1/pm_delta[3] setup: the view's slack 2.9343 ns is 11.2 ps above flat timing's 2.9231 ns
    1706 pin checks where the views are optimistic by over 0 ps (at most 26.5 ps) or miss a path

The worst case is the hold check of ``mbist_start`` in the mbist mode,
where the guard band was already thin. The cure lies in the views'
extraction, which is not changed here.

Faults
------

Each fault target was run once on the new wires and passed, that is, its
check failed on the bad input:

==============================  ===================================================
target                          what the check printed
==============================  ===================================================
``check-wires-fault``           ``FAIL`` for the SPEF without ``R_UNIT``, without
                                ``C_UNIT``, and without net ``_00001_``
``check-flat-timing-fault``     ``FAIL setup slack func slow: -5.226 ns``, the same
                                in mbist
``check-clock-slew-fault``      func and mbist over a limit of 144.8 ps (rise
                                154.8 ps, fall 145.6 ps), shift without a limit
``check-views-timing-fault``    552 optimistic pin checks, at most 298.3 ps
==============================  ===================================================

Since ``check-clock-slew`` and ``check-views-timing`` already fail on the
release layouts, their fault targets show less than they did. The slew
fault still moves the limit under the worst pin, and the views fault
raises the worst optimism from 26.5 to 298.3 ps.

Not checked
-----------

The typical corner's flat timing, which feeds the arrival figures of the
integration notes, the clock tree record (``make report-clock-tree``) and
the arrival table of ``make check-floorplan-figures`` were not run again
on the new wires. The ECO's repair session was not run, because neither
level's layout was laid out again.

On the release 1.2 layouts
--------------------------

The views now extract with the same procedure, one corner a session (run
record Partition views, and the specification's section Wires of the own
checks), and the release 1.2 layouts were checked on these wires (run
record Release 1.2, layouts of a19d3d3):

==========================================  ==================================
check                                       release 1.2 layouts
==========================================  ==================================
flat setup, slow (func, mbist / shift)      +0.340 / +14.604 ns
flat hold, fast (func, shift / mbist)       +0.082 / +0.082 ns
worst clock pin, slow, every mode           147.4 ps at ``clkbuf_4_1_0__00678_/A``
worst clock pin, fast                       81.5 ps
views against flat, largest spread          0.9 ps without the guard band
                                            (func slow, ``u_port1/st_k2[7]``);
                                            no view optimistic with it
==========================================  ==================================

Flat setup binds inside the partitions (``u_regs.request_addr[4]`` to
``u_pointer.u_merge.sts_rd_data[6]``), flat hold at the top's bus input
stage (``bus_in[79]``). ``make check-clock-slew``, ``make
check-views-timing`` and ``make check-flat-timing`` pass on them, and
``make report-clock-tree`` and the typical corner's flat timing were run
for the integration notes' tables.
