Closure: top clock gating, clock-path slew, fill and density, the unpowered simulation and a shorter tree
=========================================================================================================

The third pass signed off both levels, but a read of what landed found
items that were either missed or judged by checks with nothing to judge: the
top had no clock gates, no SDC set a clock-path transition limit, the die
had no fill and the kit's density rules never ran, the unpowered simulation
left 368 top flops unknown, and the top's clock tree clocked the die over
half a period after the pin. The locked limits also gained the density
rules at the top and a die-area goal at each level. This pass closed each
item at its cause and then ran the whole sign-off of both levels::

    make THREADS=4 synth-top equiv-top finish-port views-port finish-top
    make THREADS=4 SIGNOFF_FLAGS=--record signoff-port signoff-top
    make THREADS=4 own-checks

Both whole runs used the files of commit 8a4f84c. No file under ``rtl/``
changed.

Clock gating at the top
-----------------------

Synthesis keeps an enable's multiplexer, and infers no gate, behind a
register clear that it takes as untimed. The constraints bound
``rst_core_n`` and ``presetn`` by a delay limit alone, and the test-mode
reset bypass carries ``rst_core_n`` into every clear of the top, so the top
got no gate at all. The partition's ``rst_n`` has an input delay, which is
why it had 586. Synthesis now times each reset pin from its synchronizer's
clock edge; layout and sign-off read the constraints as written
(specification, section RTL freeze). ``make equiv-top`` proves the new
netlist equal to the RTL, and the scan shift simulation shifts through all
263 gated banks.

============================================  ==============  ==============
top, own logic                                third pass      closure
============================================  ==============  ==============
clock gates                                   0               263
registers behind a gate                       0 of 4,171      1,879 of 4,171
                                              (0%)            (45.0%)
cells after synthesis                         15,849          12,320
cells placed, with tree and repair            26,388          22,579
workload power, typical corner, whole die     139.9 mW        130.3 mW
top's own power (partitions out)              55.6 mW         42.0 mW
clock power, top's own cells                  12.9 mW         9.7 mW
sequential power, top's own cells             26.5 mW         16.6 mW
top setup slack, slow corner                  +0.438 ns       +0.716 ns
top hold slack, fast corner                   +0.065 ns       +0.025 ns
============================================  ==============  ==============

Power is the sign-off's, on the bench's workload run at the typical
corner, with each partition counted at the power of its own run (21.06 mW
before, 22.09 mW after). The timing rows are the whole top runs on the
partitions' views. The setup figure also moved with the shorter tree below.
The hold figure is the top's counter SRAM address (``A_ADDR[1]``), whose
hold rises with clock slew at 0.94 ps per ps (specification, section Clock
slew); it stays met, with less in hand than before.

Clock-path slew
---------------

The specification now derives a clock-path limit of 150 ps from the kit's
clock cells and the sinks' characterized slews (Clocks, section Clock
slew), and every mode's SDC of both levels sets it. Both trees are built to
100 ps and their undersized drivers swapped up after the tree and after
repair. ``make check-clock-slew`` reads every tree pin of the flat die in
every mode and corner:

=======================================  ==============  ==============
flat die, every mode                     third pass      closure
=======================================  ==============  ==============
worst clock slew, slow corner            204.8 ps        130.4 ps
worst clock slew, fast corner            85.6 ps         49.9 ps
tree pins over 150 ps, slow corner       732             0
=======================================  ==============  ==============

In the mbist mode case analysis holds 471 tree pins of the top's gated
event-log and counter banks without a clock; the check judges them in the
modes that reach them. The partition's clock power rose from 7.02 to
8.01 mW with the larger drivers.

Clock tree
----------

The specification records the tree (Clocks, section Clock tree). The top's
tree had put a cell every 160 um and needed 49 levels; at 480 um it has 21,
and the root chain fell from 8 inverters (0.475 ns) to 3 cells (0.302 ns).
From ``make check-floorplan-figures`` and ``make report-clock-tree``:

============================================  ================  ================
figure                                        third pass        closure
============================================  ================  ================
top tree levels                               49                21
registers of the die, slow corner             3.77 - 4.09 ns    2.13 - 2.46 ns
registers of the die, fast corner             1.62 - 1.75 ns    0.90 - 0.98 ns
die-wide skew, slow corner                    0.318 ns          0.325 ns
derate on the worst boundary setup path       332 ps            188 ps
derate on the worst boundary hold path        159 ps            150 ps
============================================  ================  ================

Fill and density
----------------

The router fills the metal layers in each level's final stage, with rules
files of the project's own (specification, section Layout stages), so the
database, the DEF and the flow's extraction hold the fill. With the
platform's own fill rules it had left Metal2 at 16% and Metal3 at 20% on
the partition. Activ, which the database does not hold, is filled in the
GDS by KLayout, out of every cell and SRAM. The kit's density rules ran in
the top's whole sign-off with its 862 other rules, and found no marker.
The fill step's figures for the merged die:

===========  ========  ========  ===================  ===========  ===================
layer        drawn     filled    die bounds (rules)   windows      bounds (rules)
===========  ========  ========  ===================  ===========  ===================
Activ        32.12%    37.18%    35-55% (AFil.g,      35.8-38.5%   25-65% (AFil.g2,
                                 AFil.g1)                          AFil.g3)
GatPoly      22.93%    22.93%    15% up (GFil.g)
Metal1       25.56%    42.36%    35-60% (M1.j, M1.k)  40.0-44.1%   25-75% (MFil.h,
                                                                   MFil.k)
Metal2       9.43%     38.70%    35-60% (Mn.j, Mn.k)  34.0-42.9%   as Metal1
Metal3       13.79%    36.87%    35-60% (Mn.j, Mn.k)  30.9-43.4%   as Metal1
Metal4       8.37%     40.19%    35-60% (Mn.j, Mn.k)  31.8-47.0%   as Metal1
Metal5       13.29%    46.12%    35-60% (Mn.j, Mn.k)  37.9-53.7%   as Metal1
TopMetal1    11.16%    49.92%    25-70% (TM1.c,
                                 TM1.d)
TopMetal2    24.85%    56.70%    25-70% (TM2.c,
                                 TM2.d)
===========  ========  ========  ===================  ===========  ===================

Windows are 800 um squares at a step of 400 um. The Activ fill and the
density table take 1 minute at the partition and 2 at the top, and ``make
check-fill-fault`` shows the density check failing on the merged die with
its metal fill taken out.

A first version filled every layer in the GDS with KLayout, and both
levels' whole runs passed with it (files of 023387e and bc1b6de, setup
+0.455 and +0.563 ns, hold +0.079 and +0.054 ns). The router's fill
command then proved able to do the metal layers, so the metal fill moved
into the router and both levels ran again; the figures below are from
those runs.

Unpowered simulation
--------------------

The stimulus now loads every top register (traffic on ports 0 and 1 and
the bus, every writable register written, counters and log read back, APS
commands to group 0), and the check requires every top register and output
to be known. A second run with ports 2 and 3 powered and clamped must know
the same registers. On the closure netlists both runs know all 4,434 top
registers (the 263 clock gates included), and no output is unknown in
64,274 core edges. The third pass left 368 top flops unknown.

Views against flat timing
-------------------------

The partition's views now scale wire resistance by corner as well as
capacitance. ``make check-views-timing`` times every partition pin's worst
setup and hold path on the views and flat, in every mode at both corners,
and allows a view 2 ps of optimism. Before the change 178 checks were up to
4.2 ps optimistic. With the GDS fill no view was optimistic by more than
1.9 ps. With the router's fill, which the views' extraction now holds, one
check fails: the setup path out of ``u_port0`` at ``pm_index[5]`` in the
shift mode at the slow corner, where the view reads 46.6916 ns of slack and
flat timing 46.6896 ns, 2.0 ps optimistic (func and mbist read 2.0 ps on
the same pin, just inside). The check stays as it is, and the views are to
be made at least as pessimistic as flat timing.

Whole runs
----------

Both runs gave SIGNOFF PASS::

    SIGNOFF PASS ohp_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2580 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ohp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================================  ===================  ===================
figure                                   ohp_port             ohp_top
=======================================  ===================  ===================
time                                     37 min               50 min
setup slack, slow corner                 +0.455 ns (+0.299)   +0.716 ns (+0.438)
hold slack, fast corner                  +0.079 ns (+0.092)   +0.025 ns (+0.065)
IR drop                                  0.036% VDD,          0.55% VDD,
                                         0.037% VSS (0.048%)  0.11% VDD_SW,
                                                              0.67% VSS (0.90%,
                                                              0.11%, 0.85%)
workload power, typical corner           22.09 mW (21.06)     130.3 mW (139.9)
die area (goal)                          1,151,672 um2        6,443,551 um2
                                         (1,152,000)          (6,444,000)
coverage, lines and branches             98.1%, 96.5%         96.0%, 93.6%
mutants, all and control                 28 of 30, 20 of 20   27 of 30, 19 of 20
DRC                                      862 rules            862 rules and the
                                                              density rules
=======================================  ===================  ===================

Third-pass figures are in parentheses. The partition's hold fell by 13 ps
with its rebuilt tree (the worst path is the ``rst_n`` removal into
``release_q``). The partition's figures are the same as with the GDS fill,
to the last digit, so the sign-off's own extraction appears not to count
the fill. Both runs wrote their figures to runs/signoff.csv.

Own checks
----------

Of the 15 steps of ``make own-checks``, 14 pass on these layouts and
``check-views-timing`` fails by 2.0 ps on one pin (section Views against
flat timing). They ran in batches, beside and after the top's sign-off.
Flat timing first failed in the BIST mode at the fast corner, with a hold
miss of 0.783 ns on ``bus_in``: its one session of all three modes took
that mode's port references from a counter register that the BIST mode
gates off. It now runs one mode a session, as the sign-off does, and reads
+0.305 ns of setup at the slow corner and +0.067 ns of hold at the fast
one. The strict antenna check found no marker in 31 rules in 22 minutes,
the closest TopMetal2 pair is still exactly 5.000 um apart, the unpowered
simulation knows all 4,434 top registers in both runs, and the hand-off's
18 plain SDCs agree with the project's at every endpoint.

Release run of the partition
----------------------------

``signoff run signoff/ohp_port.toml --release`` on the same layouts and the
files of 1473541 gave SIGNOFF PASS with 30 checks in 40 minutes, its record
check matching all 17 recorded figures. The top's release run and a
clean-checkout ``make signoff`` were not run.

Not done or still weak
----------------------

- The fill is floating metal that the database does not hold, so no
  extraction includes its coupling.
- Metal3 clears its 35% floor on the die by 1.9 points, and Metal2 by 3.7.
- Three of the partition's gated clock nets stay at 105 to 111 ps in the
  flow's estimate, over its 100 ps aim, since the clock gate comes in one
  size only; they are under the 150 ps limit at sign-off.
- ``make check-views-timing`` fails on one pin by 2.0 ps against its 2 ps
  allowance (section Views against flat timing), so one of the 15 own-check
  steps fails.
- The slew check's fault case is a lowered or missing limit, not a broken
  layout.
- In the unpowered simulation 72 flops without a reset in ports 0 and 1 stay
  unknown (the rule covers the top's registers), and the clamps' opening at
  power-up is not simulated.
- The partition keeps its tree spacing of 160 um; a trial at 320 um cut its
  insertion by 0.3 ns but took 11 ps from the die's worst fast hold.
