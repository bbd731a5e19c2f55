Clock trunk of the top
======================

On the release 1.1 layouts the timing ECO read one trunk net of the top's
``clk_core`` tree over the 150 ps clock-path limit on its slow-corner
wires (technology LEF vias, metal fill, capacitance x1.12, resistance
x1.17), and its slew repair could not mend it::

    ECO: worst setup slack 0.559 ns against 0.320, worst hold slack 0.055 ns against 0.060, 2 clock nets over 0.145 ns: repair
    ECO: clock net clknet_1_0_0_clk_core (sg13g2_buf_16) stays at 0.155 ns
    ECO: round 1, 1 clock tree drivers upsized for a slew of 0.145 ns

The other net was ``clknet_3_2_0_clk_core``, which the ECO took from
``inv_4`` to ``inv_8``. This record finds the cause in the tree stage of
the top and fixes it there. The partition's tree was measured the same
way and needs no change.

Every figure below is from this build, either the release 1.1 layouts
(commit 9979df5) or the layouts of commit 84fa095. "ECO wires" means
the ECO's slow-corner extraction, on the routed database for the trunk
and on the final database, with its fill, for the worst pin of each
level.

Cause
-----

The trunk is the first branch of the tree. A ``buf_16`` at (2,392,
1,198) um drives two ``inv_16`` (42 fF each), one 477 um to the west and
one 350 um to the east, under the tree builder's rule (minimum width,
twice the spacing). On the ECO wires, ``report_net`` and the pins' slews
read::

    clknet_1_0_0_clk_core   Wire capacitance: 0.1413   Total capacitance: 0.2219-0.2253
    clkbuf_1_0_0_clk_core/X (sg13g2_buf_16)      slew 0.1068
    clkbuf_2_0_0_clk_core/A (sg13g2_inv_16)      slew 0.1548 / 0.1456   (west, 477 um)
    clkbuf_2_1_0_clk_core/A (sg13g2_inv_16)      slew 0.1316 / 0.1218   (east, 350 um)

So 107 ps come from the driver and the wire adds the rest. The route is
895 um, 827 um of it on Metal5, with 25 via cuts: 16 on Via4 and 3 each
on Via1 to Via3. Three Via4 cuts take the pins up to Metal5, and on the
rebuilt layouts the others were jogs of 2 to 4 um between Metal5 tracks,
around the supply vias. The net has 1,045 ohm at the slow corner, and the 25 cuts make
about 585 ohm of that at the LEF's 20 ohm per cut. Coupling is 58% of its
capacitance.

The tree stage never saw this. Its placement estimate of the same net gave
111 fF and 417 ohm, and the west pin 101 ps, well under the tree's aim of
125 ps, so neither the tree builder nor the sizing after it had a reason to
act, and the kit has no driver above size 16. The estimate has no via
resistance at all (setting 20 ohm per cut changed none of its figures), no
fill and no corner scaling. Over every tree net the ECO wires read more
than the estimate, by a margin that grows with the distance from the
driver to its farthest load:

==============  =====  ===============  ===============  =============  =============
farthest load   nets   mean slew added  most slew added  C against the  R against the
                                                         estimate       estimate
==============  =====  ===============  ===============  =============  =============
under 100 um    1,399  3.7 ps           36 ps            1.14           5.6
100 - 200 um    155    10.5 ps          53 ps            1.23           4.2
200 - 300 um    50     17.1 ps          64 ps            1.30           3.4
300 - 400 um    18     19.7 ps          33 ps            1.24           2.7
400 - 700 um    42     33.3 ps          66 ps            1.31           2.5
==============  =====  ===============  ===============  =============  =============

The ratios are sums over the nets of a row. The four nets into the
partitions' clock pins are left out, because their pins lie at the
partitions' origins.

The 25 ps that the plan leaves between the tree's aim and the limit cover
the short nets only. ``clknet_3_2_0_clk_core`` is the same case with a
small driver: an ``inv_4`` into 488 um of wire read 116 ps on the estimate
and 166 ps on the ECO wires.

Fix
---

Both changes are in the top's tree stage (``flow/ohp_top/cts.tcl``), and
the sizing proc of both levels (``upsize_clock_drivers``) gained the
option that it uses.

Sizing on ECO-like wires. After the tree is built, and again after the
repair, the tree's drivers are sized on the slow-corner estimate with its
wire capacitance scaled by 1.31 and its resistance by 2.5, the ratios of
the last row of the table. The aim stays at 125 ps. We
checked the scaling on the release tree before using it. Against the ECO
wires it read every net that it put over 110 ps to within 20 ps (most to
within 6 ps), so 125 ps on these wires keeps a net under the ECO's 145 ps.
It also found ``clknet_3_2_0_clk_core`` at 165 ps, where the ECO read
166 ps. On the new layouts this sizing changed 16 drivers at the tree
stage.

Trunk rule. A size 16 driver cannot be sized up, so the wire is improved.
The 60 tree nets of the top with a ``buf_16`` or ``inv_16`` driver are
routed under a rule of their own, ``clock_trunk``: twice the width on
Metal4 and Metal5 and twice the layers' spacing. Double width halves the
metal's 460 ohm, and the spacing keeps the coupling near what the tree
builder's rule gave. The trunk then reads 883 um, 10 Via4 cuts, 672 ohm and
163 fF, and 141.8 ps at its west pin. The estimate does not see the rule,
so the tree stage still lists three size 16 nets over its aim on the
scaled wires. That is expected.

The ECO on the new layouts judged no clock net over its threshold. It
still repaired hold, as on the release layouts::

    ECO: worst setup slack 0.379 ns against 0.320, worst hold slack 0.056 ns against 0.060, 0 clock nets over 0.145 ns: repair
    ECO: round 1, 0 clock tree drivers upsized for a slew of 0.145 ns

Results
-------

The tree figures come from the clock tree report (``checks/layout/
clock_tree.tcl`` and ``clock_tree_report.py``) on the flat die, with the
layout checks' extraction of the final databases, without fill. The
setup and hold rows by mode are the final stage's.

=====================================  ======================  ======================
figure                                 release 1.1 (9979df5)   this fix (84fa095)
=====================================  ======================  ======================
trunk ``clknet_1_0_0_clk_core``,       154.8 ps                141.8 ps
ECO wires
worst top tree pin, ECO wires, func,   154.8 ps                141.8 ps
shift and mbist                        (``clkbuf_2_0_0``)      (``clkbuf_2_0_0``)
tree nets over 145 ps at the ECO       2                       0
worst clock pin of the die, flat       136.6 ps                130.2 ps
timing (``make check-clock-slew``)
worst partition tree pin, ECO wires    127.2 ps                127.2 ps (same layout)
top tree cells (gates)                 1,617 (317)             1,617 (317)
top nets on a non-default rule         49% of 168.6 mm         54% of 168.6 mm
top registers, clock arrival, slow     2.260 - 2.456 ns        2.255 - 2.435 ns
top registers, clock arrival, fast     0.910 - 0.993 ns        0.914 - 0.977 ns
root chain, slow                       0.274 ns                0.280 ns
setup, slow, func / shift / mbist      +0.587 / +15.601 /      +0.542 / +14.661 /
                                       +0.587 ns               +0.542 ns
hold, fast, func / shift / mbist       +0.096 / +0.096 /       +0.100 / +0.100 /
                                       +0.096 ns               +0.099 ns
sign-off slack check, setup / hold     +0.634 / +0.099 ns      +0.571 / +0.100 ns
workload power, top's own cells        34.75 mW                34.54 mW
workload power, partition              10.59 mW                10.60 mW
workload power, die                    77.13 mW                76.92 mW
=====================================  ======================  ======================

The sign-off figures come from its slack and power checks alone
(``--only slack`` and ``--only power``, 72 of 72 slack items passed). The
top's power check reads the partitions from their Liberty only, so the
die's figure is the top's own cells plus four times the partition's.

The skew over the top's registers at the slow corner went from 196 to
180 ps. The worst setup path is now in the register file, from
``u_regs.access_word[2]`` to ``u_regs.top_value_q[3]``, at +0.542 ns, and
its launch register is clocked 176 ps after its capture register. On the
release layouts that family of paths read +0.785 ns, and the worst path
was a recovery path from ``region_release[3]`` at +0.587 ns. Setup stays
above the +0.30 ns bar in every mode, and hold above +0.05 ns. The
partition was laid out again with the changed proc, took the plain
estimate as before, and its final DEF and slow view came out byte for
byte equal to the release's.

Runs
----

``make THREADS=4 finish-port views-port`` and ``make THREADS=4
finish-top`` laid out both levels. The sign-off ran as ``signoff run
signoff/ohp_top.toml -D build=build -D partition_views=build/ohp_port/layout/routed
--only slack`` (and ``--only power``), after the partition's own
``--only power`` run. The top's tree stage was first tried on
its own, in a scratch folder, and then with ``make THREADS=4 eco-top``,
which stops at the ECO.

Two settings were tried and not taken. The first was a shorter distance
between tree cells. From the trunk's figures (1.17 ohm and 0.158 fF per um
on the ECO wires, its wire's share of the slew 2.5 times the far pin's
Elmore delay) the trunk would read 140 ps at 411 um, so 400 um was laid
out. The tree builder then kept to buffers alone (CTS-0934), the
registers' mean arrival went from 2.22 to 2.66 ns, and the ECO found
another net over its threshold, ``clknet_18_4__f_clk_core`` (a ``buf_16``
into five leaf buffers) at 155 ps over 1,028 um of route with 41 cuts. At
410 um, tried at the tree stage only, the builder put an ``inv_8`` behind
a clock gate, which read 166 ps on the estimate. At 440 um, and at 480 um
with the tree builder given the trunk's ECO wire values per um for its
own estimate, the tree stage left size 16 and clock gate nets over its
aim on the scaled wires. The builder's tree does not change smoothly with
these settings, so the distance stays at 480 um and the builder keeps its
own estimate.
The second setting was the trunk rule with four times the spacing on
Metal4 and Metal5. It cut the trunk's capacitance to 147 fF, but the
router gave it 16 Via4 cuts again and the trunk read 149 ps. Double-cut
vias listed in the rule were never used by the router.

Open points
-----------

The trunk keeps 3.2 ps to the ECO's threshold and 8.2 ps to the limit.
That margin depends on the router's jogs, which dodge the supply vias on
Metal5, so a change elsewhere in the top can move it. The ECO would then
report the net again but could not mend it. Of the sign-off, only the
slack and power checks ran on these layouts. ``make check-clock-slew``
passed, with every one of the 50,391 clock pins of the flat die within
150 ps in all three modes at both corners.

On the release 1.2 floorplan
----------------------------

With the fixed outlines and the spare cells the top's tree came out
otherwise, and four more nets read over the limit on the ECO's wires: a
leaf with clock gates on both sides of an SRAM, two clock gates that drive
too much, and an ``inv_16`` trunk. Their fixes are in the tree stage and
the floorplan (run record Release 1.2, section The top's clock tree on the
new floorplan). On the release layouts every tree pin of the die meets the
limit, the worst at 147.4 ps (``make check-clock-slew``), but the ECO's
first round still upsized two drivers and reported one ``inv_16`` net at
147 ps, over its own 145 ps threshold, so the ECO was not left without
work as planned.
