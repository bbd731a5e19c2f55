Spare cells
===========

Neither level had spare cells, so a fix after tape-out would have needed
new base layers. This pass adds spares to both levels for metal-only ECOs
(specification, section Spare cells) and lays both levels out again on the
fixed outlines of 245913a. The layouts are those of commit a1edd93, and a
rebuild after the later commits gave the same spares and slack::

    make THREADS=4 finish-port views-port
    make THREADS=4 finish-top
    signoff run signoff/ohp_port.toml -D build=build --only CHECKS -j 4 --out build/signoff/spares_port
    signoff run signoff/ohp_top.toml -D build=build -D partition_views=build/ohp_port/layout/routed \
        --only CHECKS -j 4 --out build/signoff/spares_top
    signoff run signoff/ohp_top.toml -D build=build -D partition_views=build/ohp_port/layout/routed \
        --only power -j 4 --out build/signoff/spares_top_power
    signoff run signoff/ohp_port.toml -D build=build --early build/ohp_port/layout/placed.def -j 4 \
        --out build/signoff/spares_port_early
    make THREADS=3 equiv-port gatesim gatesim-faults check-floorplan check-floorplan-fault
    make THREADS=4 check-spares check-spares-fault
    make spares-table SPARES_PORT_SIGNOFF=build/signoff/spares_port SPARES_TOP_SIGNOFF=build/signoff/spares_top_power

CHECKS stands for design, size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, antenna, power, parasitics, slack,
clocks, electrical, constrained and gatesim.

Plan and count
--------------

The detailed placement stage adds the spares after the scan stitch, in
clusters of 16 gates with five tie cells each, and takes as many clusters
as bring the gates to 1% of the level's own cells. The partition held
20,788 cells at the stitch and the top 19,487, so the partition has 13
clusters and the top 12:

==========  ========  =====  =========  ===========  ================
level       clusters  gates  tie cells  area (um2)   share of cells
==========  ========  =====  =========  ===========  ================
ohp_port    13        208    65         3,444        1.00%
ohp_top     12        192    60         3,179        0.99%
==========  ========  =====  =========  ===========  ================

The layout logs print them apart from the function's cells::

    Spares: 208 cells in 13 clusters and 65 tie cells, 1.00% of the 20788 function cells
    Spares: 12_final has 273 spare cells, 3444 um2 (a21oi_1 13, buf_1 13, buf_2 13, dfrbp_1 26,
        inv_1 13, inv_2 13, mux2_1 13, nand2_1 39, nor2_1 39, o21ai_1 13, tiehi 13, tielo 52, xor2_1 13)

The partition's clusters sit on the four pointer lanes, the overhead bytes,
the events and the port registers, and six more are spread over the core.
The top's sit on the APS controller, the register file and the four BER
monitors, and six more are spread over its rows. The integration notes
(section Spare cells) give every cluster's place. The sixth spread cluster
of the partition was centred at (472, 88) um, inside the framer's region,
which admits only the framer's cells, so the legalizer laid it in one row
along the region's north edge at y = 170 um. A cluster that lands in a
region could join the region's group instead.

Cause and fix on the way
------------------------

The top's clock tree stage reads the placed top from its DEF, under the
routed partition's abstract. A DEF keeps neither dont_touch nor LOCKED, so
every top spare came back FIRM and touchable, and the final stage's check
stopped the first top run on all 252 of them::

    spare cells: spare_area5_tielo0 changed: sg13g2_tielo 45600 884520 MX FIRM L_LO=spare_area5_lo0,
        was sg13g2_tielo 45600 884520 MX LOCKED L_LO=spare_area5_lo0

The top's stage that restores the isolation cells' flags after that read
now restores the spares' too, and the record counts FIRM and LOCKED alike
as fixed and holds each spare's dont_touch.

Timing
------

On the fixed outline of 245913a the partition's worst setup paths are its
``dsc`` outputs, a register and one or two buffers to the pin, whose
registers the tree clocks about 0.19 ns after the register that the port
budgets count from (1.760 ns against 1.568 ns at the slow corner). To tell
that from the spares, the partition was run a second time from the same
stitched database without them (in ``build/ohp_port/baseline``, with the
detailed placement and final scripts of 245913a):

============================  =============  =============  ==============
figure                        no spares      with spares    sign-off, with
============================  =============  =============  ==============
placed, setup                 +0.495 ns      +0.489 ns      --
routed, setup before the ECO  -0.105 ns      -0.286 ns      --
final stage, setup (slow)     +0.219 ns      +0.287 ns      +0.321 ns
final stage, hold (fast)      +0.092 ns      +0.096 ns      +0.093 ns
top, final stage setup        --             +0.616 ns      +0.683 ns
top, final stage hold         --             +0.100 ns      +0.094 ns
============================  =============  =============  ==============

Both partition runs need the ECO, and the worst final paths are the same
``dsc`` outputs in both. The partition's flow reads +0.287 ns against the
bar of +0.30 ns, and its sign-off reads +0.321 ns. The run without spares
misses by more, so the miss is not the spares' doing. The top meets both
bars.

Checks
------

==============================================  ==============================================
check                                           result
==============================================  ==============================================
partition sign-off, 19 checks                   18 passed, frozen N/A, SIGNOFF PARTIAL
top sign-off, 19 checks                         17 passed, power failed to run, frozen N/A
top sign-off, power alone                       passed (see Leakage)
structure, both levels                          passed, with no entry for the spares
partition early run (as in CI)                  sdc, constrained, exceptions passed
``make equiv-port`` (placed netlist)            EQUIVALENT
``make check-floorplan``                        29 passed, 26 spare flops as the only flops without scan
``make check-floorplan-fault``                  fails on a moved pin and on a renamed spare flop
``make gatesim-scan``                           11 chains intact, 26 and 24 spare flops off them
``make gatesim-reset``, ``gatesim-unpowered``   passed, 4,497 top registers known, spares left out
``make gatesim-faults``                         every fault case fails its check
``make check-spares``                           273 and 252 spares unchanged
``make check-spares-fault``                     fails on a moved and on a removed spare
==============================================  ==============================================

The fault case of the spare check reads::

    spare cells: spare_lane0_nand20 changed: sg13g2_nand2_1 547200 540540 MX fixed dont_touch ...,
        was sg13g2_nand2_1 542400 540540 MX fixed dont_touch ...
    spare cells: spare_lane0_nand20 is gone

Leakage
-------

The top's power check reads the partition's power from the partition's
whole sign-off run (``ohp_port.full``), which this pass has not made, so
it failed to run in the top's first sign-off run. For the run with power
alone, the partition's run with power was linked under that name in the
build folder and the link removed after it. The top's check then counted
each partition at what its Liberty view gives, so the die's figure of
34.888 mW leaves most of the partitions' power out, and the power
breakdown stops on that::

    FAIL ohp_top: macro power less 4 partitions is -41.5125 mW, its SRAMs draw 0.0024 mW;
        the partition's report is not the one the top counted

Called level by level from Python, outside make, the script traced both
levels to the end with the spares in their own role, and the groups of
each level add up to the sign-off's figure (10.3787 mW and 34.8879 mW). On the sign-off's workload at the typical
corner the spares draw only leakage:

==========  ===========  ==================  ===========================
level       spare cells  spare leakage (uW)  the level's own other cells
==========  ===========  ==================  ===========================
ohp_port    273          0.036               6.820 uW
ohp_top     252          0.033               7.105 uW
==========  ===========  ==================  ===========================

The whole die's spares, four partitions' and the top's, leak about
0.18 uW.

Not run
-------

No metal ECO was made with the spares. DRC, LVS, IR drop, the top's flat
timing, the top's early run (on the synthesized netlist, which holds no
spares) and the power breakdown's tables (which need both whole sign-off
runs) were not run on these layouts. The partition's setup in the flow
stays 13 ps under its bar, as described above, which the clock tree work
on the ``dsc`` registers has to close.
