Port budgets of the top's flow: flat timing of the repaired layouts
===================================================================

The first layouts of the functional repairs (37fe5d1) passed both whole
sign-off runs, but flat timing through the partitions read +0.011 ns of
setup against the specification's bar of +0.30 ns, where release 1.2 had
read +0.340 ns (run record Functional repairs, section Flat timing). Every
path under the bar ran from a clamp enable, ``u_regs.enable_high``,
through the clamps of port 2 or 3 to their ``dsc`` outputs. This record
gives the cause, the change to the top's flow (834e034) and the new top
layout. The partition did not change.

Cause
-----

The same path, flat, at the slow corner, with the clock arrivals of the
launch register and of the register that flat timing takes the output
budget from (nearest the die's mean arrival)::

    report_checks -from u_regs.enable_high*/CLK -to dsc2_data*

=====================================  =============  ===============  ============
flat, slow corner, ns                  release 1.2    first layouts    new layout
=====================================  =============  ===============  ============
launch clock                           2.918          3.421            3.414
reference register, early              2.475          2.974            2.982
launch after reference                 0.443          0.447            0.432
clock to Q                             0.447          0.441            0.437
Q to clamp input                       1.128          1.742            1.479
clamp                                  0.450          0.434            0.446
clamp to output                        0.723          0.816            0.715
slack                                  +0.730         +0.011           +0.382
=====================================  =============  ===============  ============

The launch clock stood as far from the reference as in release 1.2. The
0.72 ns were lost in the data path: the long wire from the register file
ended in a ``nor2_1`` 1,150 um away, the clamps were reached through a
fanout tree of ``buf_1`` and ``buf_2``, and the output had five hold
buffers where release 1.2 had three.

Nothing in the top's flow saw the path as critical. The SDC counts output
budgets from the top's register nearest the mean arrival. The top's timing
ECO read the path at +0.358 ns::

    3.092   10.592   clock network delay (propagated)
   -0.250   10.342   clock uncertainty
    0.271   10.613   clock reconvergence pessimism
           10.613 ^ u_event_log.reg_rdata[24]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

Flat timing reads it from a partition's register, which is clocked
0.12 ns earlier and whose clock path leaves the top's registers near the
root::

    2.974   10.474   clock network delay (propagated)
   -0.250   10.224   clock uncertainty
    0.041   10.266   clock reconvergence pessimism
           10.266 ^ u_port1/u_rx_path.u_b2_check.parity_previous[6][11]$_DFFE_PP0P_/CLK

So 0.35 ns of the flat figure were invisible to every repair of the top.
In release 1.2 the path was just as unguarded and happened to be short.
The partitions' registers ran 0.17 ns ahead of the top's on the first
layouts, against 0.11 ns in release 1.2, which accounts for about 0.05 ns.
The die's later clock (about 0.5 ns, from the partition's own tree) moves
the launch and the reference alike. The same difference made flat hold
on ``bus_in`` tighter than the top's own: the first layout with the setup
side of the change alone read +0.045 ns of hold there, under the bar.

Change
------

After the tree, the top's stages (tree, global route and both timing ECO
rounds) add to the SDC's budgets:

* for each ``clk_core`` output, a setup budget counted from each
  partition's clock pin plus the view's shortest clock tree path at the
  pin's slew, 1.772 to 1.786 ns here, which comes within 10 ps of the
  partition's mean early register arrival in flat timing (1.774 ns);
* for each ``clk_core`` input, the hold budget moved earlier by as much as
  the earliest partition lies ahead of the SDC's reference at the fast
  corner (0.060 ns on the routed wires).

The earliest partition binds, so the model is up to 50 ps more
pessimistic than flat timing on outputs. The SDC's own budgets stay, so
every repair meets both. The ECO sets the added budgets again once it has
read its extraction. On the first layouts the model read the worst path
at -0.033 ns (flat +0.011 ns) and ``bus_in[138]``'s hold at +0.031 ns
(flat +0.045 ns).

New top layout
--------------

The top was laid out again from the tree stage, on the same placement.
The partition's ECO reran, because its script changed, and found nothing
to do; its final DEF and views came out byte-identical.

=====================================  ===================  ===================
top, slow setup / fast hold, ns        first layouts        new layout
=====================================  ===================  ===================
ECO round 1, before repair             +0.126 / +0.057      +0.068 / +0.038
ECO round 2, before repair             +0.338 / +0.117      +0.254 / +0.096
ECO, after round 2                     (clean)              +0.322 / +0.116
final stage, sign-off's constraints    +0.464 / +0.108      +0.450 / +0.120
flat timing                            +0.011 / +0.067      +0.322 / +0.092
=====================================  ===================  ===================

The ECO figures from the new layout include the added budgets. The worst
flat path is now internal to the top, ``region_release[5]`` to a bus
pipeline register's reset at +0.322 ns, which the ECO also read at
+0.322 ns; the clamp enables' paths read +0.382 ns. The clock tree is the
tree stage's as before: the die's registers lie 3.02 to 3.57 ns after the
pin, skew 0.553 ns (0.572 ns on the first layouts), partitions 3.114 ns
and top 3.284 ns on average.

Recorded runs
-------------

Both whole runs were made with ``--record`` and without ``--only``, by
``make THREADS=4 SIGNOFF_FLAGS=--record signoff`` on the files of 834e034
(60 minutes), which then passed all 15 steps of the own checks beside the
top's run and flat timing and the layout fault cases after it. The
partition's figures are those of its previous run, to the digit.

=================================  ==============================  ==============================
figure                             ``ohp_port``                    ``ohp_top``
=================================  ==============================  ==============================
verdict                            SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, slow / hold, fast           +0.573 / +0.085 ns              +0.474 / +0.120 ns
DRC                                862 rules, no marker            862 rules and density, no
                                                                   marker
LVS                                clean                           clean
IR drop                            VDD 0.041%, VSS 0.039%          VDD 0.45%, VDD_SW 0.05%,
                                                                   VSS 0.80%
workload power, typical            10.27 mW                        76.87 mW, the die
mutants                            27 of 30, 19 of 20              26 of 30, 19 of 20
coverage, lines / branches         98.8% / 97.6%                   96.6% / 94.9%
=================================  ==============================  ==============================

::

    mode   corner    setup sign-off     hold sign-off  reference pin
    func   slow      0.322    0.474    0.267    0.355  u_port3/u_dcc.section_word[1]$_DFFE_PP0P_/CLK
    func   fast      2.286    2.138    0.092    0.120  u_port1/u_counters.g_counter[17].held[1]$_DFFE_PP0P_/CLK
    flat timing: setup at least +0.30 ns and hold at least +0.05 ns in every mode

The worst clock-tree pin of the die reads 126.3 ps at the slow corner
(131.0 ps on the first layouts), the views' largest optimism without the
guard band is 1.4 ps, and the top's worst VSS drop, 0.80%, lies at an ECO
hold buffer at the die's east end (``hold13368``), where the first layouts
had 0.68%.

Release 1.3
-----------

Release 1.3 is commit 684cbc2, whose files differ from 834e034 only in
the documents and records. From a clean clone of it with an empty build
folder and home::

    make THREADS=4 SIGNOFF_FLAGS=--release signoff

ended with exit status 0 after 83 minutes: ``ohp_port`` SIGNOFF PASS, 30
checks, record 17 of 17; ``ohp_top`` SIGNOFF PASS, 31 checks, record 18 of
18; the 15 own-check steps beside the top's run and flat timing and the
layout fault cases after it. The release runs' DRC ran 590 rules, since
the sign-off leaves the kit's extra rules out of a release over 10,000
cells; the whole runs above ran them. The final DEFs and the hand-off's
DEF, LEF and Liberty views came out byte-identical to those of the whole
runs. CI (``.ci/run``) passed 13 of 13 steps in 20 minutes on a clean
clone of d38442a, with an empty home folder.

Not checked
-----------

* The model's output budgets use the slow corner's clock tree path at the
  fast corner too, and its input hold budgets use the fast corner's lead
  at the slow corner too; each only tightens the side that does not bind
  at that corner, and neither was measured against flat timing at the
  other corner.
* Output hold and input setup keep the SDC's budgets alone, where flat
  timing is the looser of the two on these layouts; a layout whose
  partitions ran later than the top's registers would reverse that, and
  the model does not cover it.
* The enable registers still sit 1,150 um and more west of their clamps;
  the path was repaired by sizing and buffering only.
