Release 1.2: the integrated layouts and the recorded runs
=========================================================

Release 1.2 puts four changes into both levels at once: the outlines fixed
at release 1.0's (specification, section Sizes and margins), spare cells
(run record Spare cells), one extraction for the own checks and the views
(run records Extraction of the own checks and Partition views), and the
top's clock tree fix (run record Clock trunk of the top). Each was made
and measured on its own first. Laid out together, from the floorplan on,
they showed four faults that none of them had shown alone. This record
gives those faults and their fixes, and the recorded runs on the final
layouts::

    make THREADS=4 finish-port views-port
    make THREADS=4 finish-top
    signoff run signoff/ohp_port.toml -D build=build --record -j 8 --out build/signoff/ohp_port.full
    signoff run signoff/ohp_top.toml -D build=build -D partition_views=build/ohp_port/layout/routed \
        --record -j 10 --out build/signoff/ohp_top.full
    make THREADS=4 own-checks-layouts
    make THREADS=4 own-checks-signoff

Neither whole run had ``--only``, so both ran DRC with the kit's extra
rules.

Partition setup on the routed wires
-----------------------------------

The timing ECO judged the partition's routed database at -0.286 ns of
setup on its slow-corner wires (LEF vias, metal fill, capacitance x1.12,
resistance x1.17), on a pointer lane path into the merge, and its repair
stopped at +0.209 ns::

    ECO: worst setup slack -0.286 ns against 0.320, worst hold slack 0.095 ns against 0.060, 0 clock nets over 0.145 ns: repair
    [WARNING RSZ-0062] Unable to repair all setup violations.
    11_eco slow: worst setup slack 0.209 ns, worst hold slack 0.280 ns

The path left was ``mbist_start`` into ``u_bist.u_line_march.active``: the
pin's budget of 2.25 ns holds 11 cells and a capture register clocked
0.2 ns ahead of the mean. Three changes were tried, one after another:

==============================================  ====================  ==================
change                                          ECO wires, after ECO  final stage
==============================================  ====================  ==================
one ECO round (as release 1.1)                  +0.209 ns             +0.210 ns
a second ECO round on the first one's wires     +0.225 ns             +0.225 ns
a higher price of speed in the ECO's repair     +0.225 ns             +0.225 ns
setup repaired with 0.45 ns in hand before      +0.330 ns, clean      +0.281 ns
routing (tree and global route stages)
==============================================  ====================  ==================

The second round judges the first one's repair on extracted wires, since
the repair sees the nets it reroutes only as estimates. The repair's
price of speed (the layout tool's own option, in the layout hooks) made
no difference on this path. The partition had repaired setup to 0.05 ns
before routing, and this path reached routing at +0.348 ns and lost
0.14 ns on the routed wires, more than the ECO could win back. With
0.45 ns in hand before routing (0.30 ns for the bar and 0.15 ns for the
routed wires) the path was mended while cells could still move, and the
ECO's second round found the partition clean. The final stage reads
+0.281 ns on the ``dsc`` outputs, whose port budgets it takes from another
reference register than the ECO's session does; the sign-off reads
+0.411 ns. All three changes stay in the flow.

Per-mode timing of the final stage
----------------------------------

The top's final stage read -2.248 ns of setup and -2.290 ns of hold in
the BIST mode, where the sign-off read +0.462 ns and +0.106 ns on the
same layout. The stage timed all three modes in one session. The
sign-off's helper takes each mode's port references from the registers'
clock arrivals in all scenes of the session, and for the BIST mode it
chose ``u_pm_counters.delta1[0]``, whose clock the BIST mode gates off::

    REF set_output_delay u_pm_counters.delta1[0]$_DFFE_PN0P_/CLK
    0.000    7.500   clock network delay (propagated)
    -3.400   3.850   output external delay
    -2.248   slack (VIOLATED)

Each mode is now timed in a session of its own (``flow/report_mode.tcl``),
as the sign-off and flat timing do. The same layout then read +0.432 ns
and +0.112 ns in the BIST mode. The timing ECO judges one session with
the repair corners and was not affected.

The top's clock tree on the new floorplan
-----------------------------------------

On the ECO's wires the tree of the release 1.2 floorplan showed nets over
the 150 ps limit that the tree fix of the run record Clock trunk of the
top had not met. Each was found on a full layout and fixed in the tree
stage or the floorplan:

=============================  ==========================================  ========  =========================================
net                            what it drives                              ECO wires fix
=============================  ==========================================  ========  =========================================
``clknet_leaf_58_clk_core``    7 clock gates, two of them in the north     171 ps    the SRAMs' keep-out runs to the core's
(``buf_16``)                   margin above the counter SRAM                         top edge (a432464)
``_00945_`` (clock gate)       a ``buf_8`` 80 um away                      146 ps    the tree cell behind a gate is moved
                                                                                     beside it (420063d)
``clknet_1_0_0_clk_core``      two ``inv_16`` 380 and 570 um away          166 ps    a ``buf_16`` halfway to each far load
(``inv_16``)                                                                         (a19d3d3)
``_00729_`` (clock gate)       an ``inv_8`` beside it (21 fF)              155 ps    a ``buf_2`` between gate and tree cell
                                                                                     (a19d3d3)
=============================  ==========================================  ========  =========================================

A clock gate has one size and drives about 20 fF at 150 ps, and a size 16
driver has no larger size, so these are nets that the stage's upsizing
cannot mend. On the layouts of a19d3d3 the ECO's first round found three
tree nets over its 145 ps threshold, upsized two, and left one::

    ECO: worst setup slack 0.676 ns against 0.320, worst hold slack 0.066 ns against 0.060, 3 clock nets over 0.145 ns: repair
    ECO: round 1, 2 clock tree drivers upsized for a slew of 0.145 ns
    ECO: clock net clknet_3_1_0__00678_ (sg13g2_inv_16) stays at 0.147 ns
    ECO: worst setup slack 0.674 ns against 0.320, worst hold slack 0.114 ns against 0.060, 1 clock nets over 0.145 ns: repair

That net, an ``inv_16`` of a gated tree, read 125 ps or less on the tree
stage's scaled estimate. Sizing the drivers to 120 ps in place of 125 ps
(beb89c6) gave a different tree, whose ECO left
``clknet_3_0__f__00732_`` (``inv_16``) at 163 ps, over the limit, so it
was taken back (3927706). The release layouts are those of a19d3d3, with
every tree pin within the 150 ps limit and one net 2 ps over the ECO's own
threshold. The ECO's slew repair therefore still had work on them, which
the release plan asked it not to have.

Spare cells and flat timing
---------------------------

Flat timing stopped on the integrated layouts with 1,152 drivers without
wires. They are the open outputs of the spare cells (four partitions of
234 and the top's 216), which have no net. It then stopped on 128 register
clock pins that the clock walk missed, the spare flops' clock pins, which
are tied low. Flat timing now passes drivers without a net, and counts
only registers with a clock against the walk (b3c69b1). A partition SPEF
with one net taken out still stops it::

    Wires: 1152 open outputs without a net, 4 drivers without wires, 0 partly without
    Error: flat_timing.tcl, 71 wires are missing on some nets

Recorded runs
-------------

Both whole runs were made with ``--record`` and without ``--only`` on the
layouts of a19d3d3 (the partition's layout is the same from 928c7ea on).

=================================  ==============================  ==============================
figure                             ``ohp_port``                    ``ohp_top``
=================================  ==============================  ==============================
verdict                            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, slow / hold, fast           +0.411 / +0.099 ns              +0.821 / +0.109 ns
DRC                                862 rules, no marker            862 rules and density, no
                                                                   marker
LVS                                clean                           clean
IR drop                            VDD 0.035%, VSS 0.042%          VDD 0.38%, VDD_SW 0.05%,
                                                                   VSS 0.73%
workload power, typical            10.38 mW                        76.82 mW, the die
mutants                            27 of 30, 19 of 20              26 of 30, 20 of 20
coverage, lines / branches         98.2% / 96.9%                   96.1% / 94.4%
DRC time                           25 min                          38 min
=================================  ==============================  ==============================

The partition's DRC left density out, as at every level below the top,
and the top's DRC held each partition as a black box that passed in the
partition's run. Both runs wrote their figures to runs/signoff.csv.

Own checks
----------

``make own-checks-layouts`` passed 14 of its 15 steps on the layouts of
a19d3d3. ``check-clock-slew`` failed, because flat timing stopped on the
spare cells' open outputs (section Spare cells and flat timing). After
the fix it passed on the same layouts, with the worst tree pin at
147.4 ps. ``make own-checks-signoff`` then passed both of its steps, flat
timing (+0.340 ns of setup, +0.082 ns of hold) and every layout fault
case, the moved ``bus_in[0]`` among them::

    FAIL ohp_top pin bus_in[0] (INPUT) Metal3 at (0.00, 1158.68) - (0.72, 1158.88) is now at (0.00, 1157.24, 0.72, 1157.44)

``make check-floorplan-figures`` compared both levels with release 1.0's
hand-off LEFs::

    ohp_port: 317 table rows, 317 built, 232 pin shapes, 84 tap shapes
    ohp_top: 1028 table rows, 1028 built, 1007 pin shapes, 20 tap shapes
    Outline, pins and taps equal to the table

The sign-off's feed points are release 1.0's again, and the integration
notes' pin and tap tables, regenerated from the new hand-off, are the
same files as release 1.0's.

Release run
-----------

From a clean checkout of 243090f with an empty build folder::

    make THREADS=4 SIGNOFF_FLAGS=--release signoff

ended with exit status 0 after 4,308 s (72 minutes), beside a CI run for
its first 21 minutes. Both levels were built from the sources to GDS, and
their final DEFs and the partition's views are byte-identical to those of
the recorded runs (the GDS files differ in their headers' dates):

==========================  ================================  ================================
                            ``ohp_port``                      ``ohp_top``
==========================  ================================  ================================
verdict                     SIGNOFF PASS, 29 checks           SIGNOFF PASS, 30 checks
record check                17 of 17                          18 of 18
setup / hold                +0.411 / +0.099 ns                +0.821 / +0.109 ns
DRC                         590 rules                         590 rules and density
==========================  ================================  ================================

The sign-off leaves the kit's extra DRC rules out of a release of over
10,000 cells, so the release runs ran 590 rules; the recorded runs above
ran all 862. The clone had no lock folder beside it, and both release runs
read the lock check as not applicable. ``signoff run ... --only lock`` in
the same clone, with the lock beside it, then passed at both levels. The
own checks passed 15 of 15 beside the top's run and 2 of 2 after it.
