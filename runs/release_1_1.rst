Release 1.1: the last layouts and the release runs
==================================================

The power work (run record Power fixes of release 1.1) left flat timing
under its setup margin and the top without a whole sign-off run. This
pass laid out both levels again from an empty build folder, found and
fixed four more faults on the way (flat timing, a raw reset at the top,
the partition views' guard band and the clock slew), recorded both
levels, and then made the release runs from a clean checkout of commit
9979df5::

    make THREADS=4 views-port finish-top
    make THREADS=4 build/checks/flat/slow/slack.tsv build/checks/flat/fast/slack.tsv
    signoff run signoff/ohp_port.toml -D build=build --record -j 8 --out build/signoff/ohp_port.full
    signoff run signoff/ohp_port.toml -D build=build --only drc,lvs -j 6 --out build/signoff/port_gds
    signoff run signoff/ohp_top.toml -D build=build -D partition_views=build/ohp_port/layout/routed \
        --record --only CHECKS -j 14 --out build/signoff/top_record3
    make THREADS=4 check-clock-slew check-views-timing SIGNOFF_REPORT=build/signoff/top_record3/report.json
    # clean checkout of 9979df5, empty build folder:
    make THREADS=4 SIGNOFF_FLAGS=--release signoff

CHECKS stands for every check but DRC, LVS, the faults, the mutants and
the bench (see Recorded runs).

Flat timing
-----------

Flat timing read +0.247 ns of setup on the layouts of abade1f, on a reset
recovery path inside the top, and +0.282 ns on a pointer lane path inside
the partition once the timing ECO scaled the wires' resistance. The
second path lost 0.21 ns to the router's metal fill, which flat timing
counts and the sign-off's extraction leaves out. The ECO now extracts the
slow corner with the fill and the fast corner without it, both with the
LEF's via resistance and the resistance scaled by corner, so that it
judges setup and hold the more pessimistic way each (run record Timing
correlation, section Flat timing). Flat timing then reads setup +0.511 ns
and hold +0.093 ns.

The top's crossings in the BIST mode
------------------------------------

The top's first whole run on these layouts, on commit 3468145, failed one
check::

    FAIL  crossings    13 of 14 items passed, 111 s
        fail reset/rst_core_n: in mode mbist, rst_core_n to cap_ev_code[0]: stage 1 of 2
        (cap_ev_code[0]) must feed one flip-flop of its own clock and nothing else, and feeds
        u_event_log.hold_entry[8], ...
    SIGNOFF FAIL ohp_top (not signed off): 29 passed; failed: crossings

The pin reached the capture registers' clears as a raw reset. In the
netlist the capture region's bypass had become
``a21o(region_release[2], rst_core_n, ...)``: an AND of the pin with the
release register, with the test-mode term ORed in. That is the function of
``test_mode ? rst_core_n : region_release[2]``, but case analysis on
``test_mode`` does not close the AND, so the timer and the crossings check
see ``rst_core_n`` at every capture register in the functional and BIST
modes. The power changes made the capture gates read that region's reset
too, and synthesis shared the logic; release 1.0 had a plain multiplexer
there. The check passed in the functional mode on the same structure. We
did not find why only the BIST mode fails; there, case analysis stops the
event log's clock, behind which ``hold_entry`` sits.

Every region and port bypass is now ``ohp_reset_bypass``, one
``sg13g2_mux2_1`` of the kit a reset with ``test_mode`` on its select, as
the clamps and clock gates are instantiated (commit d2c60c0, section RTL
freeze of the specification). After it, the crossings check passes with 14
of 14 items, equivalence and the bench pass, and the mutant run on the new
RTL caught 26 of 30 and 20 of 20, with the same four survivors as before.

The partition's views
---------------------

``make check-views-timing`` failed on the first layouts of this pass::

    FAIL mbist slow u_port2 u_port2/mbist_start hold: the view's slack 1.6359 ns is 0.4 ps above flat timing's 1.6355 ns

The model's hold check at ``mbist_start``, which ends at the BIST clock
gate's enable, read 20.4 ps optimistic without the guard, where the two
layouts before had read 7.5 and 13.6 ps. The slack there is 1.6 ns, so
nothing is at risk, but the check allows no optimism. The guard band is
now 30 ps (commit 8534cf0), and the views read every pin 29.3 to 32.8 ps
below flat timing in every mode and corner. The cause of the growth was
not found.

Clock slew
----------

``make check-clock-slew`` failed on the same layouts::

    FAIL func slow clkbuf_3_2_0_clk_core/Y (sg13g2_inv_4): rise slew 152.2 ps over the limit of 150.0 ps by 2.2 ps
    FAIL func slow clkbuf_4_3_0_clk_core/A (sg13g2_inv_4): rise slew 153.6 ps over the limit of 150.0 ps by 3.6 ps

Both pins are on one trunk net of the top's tree. The trees are built to
125 ps on estimated wires, and the routed trunk with the fill and the
scaled resistance of flat timing read 28 ps more. The timing ECO now also
judges the tree's slew on its slow-corner wires and upsizes the driver of
each tree net that reads over 145 ps (commit c1d6b4e). At the top it
upsized one driver. One trunk net, ``clknet_1_0_0_clk_core``, already
driven by a ``buf_16``, stays at 155 ps on the ECO's wires, which take the
LEF's 20 ohm vias; flat timing, with the database's via values, then reads
the die's worst clock pin at 136.6 ps, at a flip-flop of the bus
pipeline. The partition's ECO found no net over 145 ps, and its layout
did not change.

Recorded runs
-------------

The partition's whole run on the layouts of 8534cf0 gave 27 passed checks
and failed DRC and LVS, because it started while the partition's GDS was
still being written, and both read the older GDS (3,429 Metal5 shapes
missing, 314 cells moved). DRC and LVS, run again alone on the finished
GDS, passed. The clock slew fix left the partition's layout as it was.

The top was recorded twice. On the layouts of 8534cf0 two runs covered
every check but DRC, the faults and the mutants; on those of c1d6b4e, with
the one upsized clock driver, one run covered every check but DRC, LVS,
the faults, the mutants and the bench, and its figures replaced the
earlier ones but for the die's power. The power check on c1d6b4e read the
top's own cells at 34.75 mW, as on 8534cf0, but left the partitions out
("the power of ohp_port is only what Liberty and power.macro_mw state"),
because the partition's report was then older than its rebuilt files. So
runs/signoff.csv keeps the die's 77.13 mW of 8534cf0, and the release run
measures it again. The mutants and the bench's coverage ran on the same
RTL alone.

=================================  ===============  ===============
figure                             ``ohp_port``     ``ohp_top``
=================================  ===============  ===============
workload power, typical corner     10.59 mW         77.13 mW (die)
setup slack, slow corner           +0.414 ns        +0.634 ns
hold slack, fast corner            +0.091 ns        +0.099 ns
flow's final stage, setup / hold   +0.386 /         +0.587 /
                                   +0.090 ns        +0.096 ns
flat timing, setup / hold          +0.511 /         (the same run)
                                   +0.093 ns
cells after synthesis              18,095           12,784
cell area                          548,767 um2      484,819 um2
wire length                        1.316 m          4.297 m
IR drop                            0.035%           VDD 0.38%, VDD_SW
                                                    0.05%, VSS 0.74%
mutants caught                     27 of 30,        26 of 30,
                                   19 of 20         20 of 20
coverage, lines / branches         98.2 / 96.9%     96.1 / 94.4%
=================================  ===============  ===============

The top's IR figures are those of 8534cf0, for the reason above. Its
worst VSS drop moved to a hold buffer that the ECO placed at the die's
east end (``hold10987`` at x = 4,511 um), 0.74% against 0.59% on the
layouts of abade1f and the limit of 1.35%.

Release run from a clean checkout
---------------------------------

A clean clone of commit 9979df5, with an empty build folder, ran ``make
THREADS=4 SIGNOFF_FLAGS=--release signoff``: both levels from the sources
to GDS, the partition's release run, then the top's release run beside the
own checks that read only the layouts, then flat timing and the layout
fault cases. It ended with exit status 0 after 80 minutes. Its final
layouts and the partition's views are the same files as those of the
recorded runs (the top's final DEF and the partition's slow view have the
same SHA-256), and both record checks matched runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ohp_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ohp_top: 31 passed; not applicable: frozen, rebuilt, faults
    13 passed, 0 failed
    2 passed, 0 failed

The 13 are the own checks beside the top's run (``gatesim``,
``gatesim-faults``, ``check-clock-slew``, ``check-views-timing``,
``check-tm2-spacing``, ``check-antenna-strict``,
``check-floorplan-figures``, ``check-upf``, ``check-upf-fault``,
``check-clamps``, ``check-clamps-fault``, ``handoff``,
``check-handoff-fault``), and the 2 are ``check-flat-timing`` and
``layout-checks-faults``. The release runs measured:

=================================  ===============  ===============
figure                             ``ohp_port``     ``ohp_top``
=================================  ===============  ===============
workload power, typical corner     10.59 mW         77.13 mW (die),
                                                    34.75 mW own
setup slack, slow corner           +0.414 ns        +0.634 ns
hold slack, fast corner            +0.091 ns        +0.099 ns
IR drop                            VDD 0.034%,      VDD 0.38%, VDD_SW
                                   VSS 0.035%       0.05%, VSS 0.74%
DRC                                590 rules        590 rules and the
                                                    density rules
mutants caught                     27 of 30,        26 of 30,
                                   19 of 20         20 of 20
coverage, lines / branches         98.2 / 96.9%     96.1 / 94.4%
=================================  ===============  ===============

The sign-off found no DRC marker and left the kit's extra rules out at both
levels ("the kit's extra rules were not run: this is a release of over
10,000 cells"); the partition's density is judged on the merged die. The
die's power is 40.7% under release 1.0's 130.0 mW and under the top's
goal of 117.0 mW. Flat timing read setup +0.511 ns and hold +0.093 ns,
the die's worst clock pin 136.6 ps, the partition's views at least
29.3 ps below flat timing, and the strict antenna check no marker in 31
rules. The hand-off of this run gave the integration notes' generated
tables (``make integration-tables`` with the release run's hand-off
folder).

Not run or weak
---------------

- The top's whole run with ``--record`` on the final layouts was not made
  apart from the release run; its record comes from the runs above.
- The cause of the views' growing hold optimism at ``mbist_start`` and of
  the crossings check's different verdicts in the functional and BIST
  modes were not found.
- The fill's real effect on timing, as floating metal, was not measured;
  the ECO reads setup with it counted as grounded and hold without it.
