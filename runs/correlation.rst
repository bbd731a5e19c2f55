Timing correlation: the final stage against the sign-off
========================================================

On the release layouts the top's final stage read +0.756 ns of setup at the
slow corner, its ECO stage +0.475 ns and the sign-off +0.428 ns, all three
on the same path, from ``u_regs.access_word[4]`` to
``u_regs.top_value_q[21]`` inside the register file. The partition looked
better, at +0.479 ns against +0.455 ns, but that was a coincidence of two
paths: the flow's worst was the output ``dsc_data[1]``, while the
sign-off's worst, ``u_pointer.u_merge.flags_q[82]``, read +0.528 ns in the
flow. This run found the causes and changed the final stage and the ECO so
that they time what the sign-off times.

The layouts did not change. Both levels were laid out again with the new
scripts, and their final DEF files, netlists and partition views came out
byte for byte equal to the release's. The sign-off's slack check then ran on
that build::

    make BUILD=build THREADS=4 finish-top
    signoff run signoff/ohp_top.toml -D build=build -D partition_views=build/ohp_port/layout/routed \
        --only slack --out build/signoff/top_slack -j 2
    signoff run signoff/ohp_port.toml -D build=build --only slack --out build/signoff/port_slack -j 2

Cause
-----

At the top the timing itself agrees. We read the sign-off's own
slow-corner SPEF into a flow session on the top's final database and got +0.4285 ns on the worst
path against the sign-off's +0.4280 ns, both with the flow's constraints
(mode pins freed) and with the functional SDC alone. The constraints, the
modes and the partition views explain nothing on this path. The whole
difference lies in the wires, where the final stage differed from the
sign-off three times:

1. It read its nominal SPEF into both corners, so the slow corner saw the
   wire capacitance 12% lower than the sign-off has it.
2. The platform's wire script sets 2 ohm per cut on Via1 to Via4 (and 0.4
   and 0.22 ohm on the top vias) for the estimates, and the database keeps
   these values. The sign-off extracts with the technology LEF's 20 ohm
   (22 on Cont, 4 and 2.2 on the top vias). Over all nets the flow's
   resistance was 37% of the sign-off's at the top and 22% in the
   partition.
3. It extracted after the metal fill, which the sign-off's extraction
   leaves out. The fill added 3.4% of wire capacitance at the top and 8.3%
   in the partition.

The ECO stage scaled the capacitance and ran before the fill, so only the
via resistance was wrong there. That read the top 47 ps better than the
sign-off. On the top's worst path, at the slow corner:

==================================================  ==============
wires                                               setup slack
==================================================  ==============
final stage before (nominal, 2 ohm vias, fill)      +0.756 ns
capacitance scaled by 1.12                          +0.394 ns
and the LEF's via resistance                        +0.329 ns
and no fill (the final stage now)                   +0.411 ns
ECO stage before (scaled, 2 ohm vias, no fill)      +0.475 ns
sign-off's own SPEF, read by the flow               +0.429 ns
sign-off                                            +0.428 ns
==================================================  ==============

With vias and fill as the sign-off has them, the flow's extraction still
reads more wire capacitance than the sign-off's: 0.5% over all nets of the
top and 3.9% over the partition's, with resistance within 0.5% at both.
That and the port delays (see Results) are what remain between the two,
and both leave the flow on the pessimistic side.

Fix
---

Both the ECO's judging session and the final stage now extract as the
sign-off does (``extract_as_signoff`` in ``flow/common.tcl``). They set
each cut layer's resistance from the technology LEF, leave the fill out,
extract, and write one SPEF per corner with the capacitance scaled (1.12
slow, 0.88 fast) and the resistance left nominal. Both changes stay in the
session, after the stage has been saved. The ECO's repair session reads the
new SPEFs as before and times its result on a fresh extraction of the same
kind.

The final stage then times every mode by its own SDC, as the sign-off
lists them, at the slow and the fast corner: six scenes, each with the
corner's libraries, the partitions' routed views at the top and the
corner's SPEF. It stops if a loaded net has no wires. Its log gives one
line per mode and corner, ``reports/12_final.timing.rpt`` the worst paths of
each scene, and ``reports/12_final.slack.tsv`` the 500 worst endpoints per
path group of each scene, for comparison with the sign-off's ``sta.tsv``.

Results
-------

Flow (the final stage) against the sign-off on the same layouts. The stage
timed one set of constraints before, with the mode pins freed, so it had no
figure of its own for the shift and BIST modes.

========  =====  ==============  ===========  ==========  ==========  ======================================
level     mode   check           flow before  flow now    sign-off    worst endpoint, flow and sign-off
========  =====  ==============  ===========  ==========  ==========  ======================================
ohp_top   func   setup, slow     +0.756       +0.411      +0.428      ``u_regs.top_value_q[21]``
ohp_top   func   hold, fast      +0.093       +0.068      +0.066      ``u_event_log`` SRAM ``A_BIST_DIN[1]``
ohp_top   shift  setup, slow     --           +15.819     +15.845     ``u_port2/scan_en``
ohp_top   shift  hold, fast      --           +0.068      +0.066      ``u_event_log`` SRAM ``A_BIST_DIN[1]``
ohp_top   mbist  setup, slow     --           +0.411      +0.428      ``u_regs.top_value_q[21]``
ohp_top   mbist  hold, fast      --           +0.068      +0.066      ``u_event_log`` SRAM ``A_BIST_DIN[1]``
ohp_port  func   setup, slow     +0.479       +0.359      +0.455      ``u_pointer.u_merge.flags_q[82]``
ohp_port  func   hold, fast      +0.103       +0.079      +0.079      ``u_line_sram`` ``A_ADDR[5]``
ohp_port  shift  setup, slow     --           +17.511     +17.563     ``clockgate$_84/SCE``
ohp_port  shift  hold, fast      --           +0.079      +0.079      ``u_line_sram`` ``A_ADDR[5]``
ohp_port  mbist  setup, slow     --           +0.359      +0.455      ``u_pointer.u_merge.flags_q[82]``
ohp_port  mbist  hold, fast      --           +0.092      +0.091      see below
========  =====  ==============  ===========  ==========  ==========  ======================================

Slacks are in ns. In the partition's BIST mode the two worst hold
endpoints trade places: the flow reads ``u_regs.request`` at +0.092 ns and
the line SRAM's ``A_BIST_DIN[5]`` at +0.093 ns, the sign-off reads them at
+0.092 and +0.091 ns. Every other worst endpoint is the same in both.

Path by path, over the sign-off's 100 worst endpoints of each mode and
check, the flow's slack minus the sign-off's:

========  =====  ==============  ==========  ====================
level     mode   check           mean        range
========  =====  ==============  ==========  ====================
ohp_top   func   setup, slow     -0.040      -0.092 to +0.004
ohp_top   func   hold, fast      +0.001      -0.005 to +0.004
ohp_top   shift  setup, slow     -0.039      -0.054 to +0.007
ohp_top   shift  hold, fast      +0.001      -0.003 to +0.004
ohp_top   mbist  setup, slow     -0.040      -0.092 to +0.004
ohp_top   mbist  hold, fast      +0.000      -0.003 to +0.004
ohp_port  func   setup, slow     -0.067      -0.124 to +0.005
ohp_port  func   hold, fast      +0.002      -0.003 to +0.005
ohp_port  shift  setup, slow     -0.050      -0.086 to -0.040
ohp_port  shift  hold, fast      +0.002      -0.003 to +0.005
ohp_port  mbist  setup, slow     -0.062      -0.124 to +0.001
ohp_port  mbist  hold, fast      +0.002      -0.003 to +0.004
========  =====  ==============  ==========  ====================

The ports read lower in the flow: the partition's 0.06 to 0.10 ns under
the sign-off on setup at the slow corner and the top's up to 0.22 ns. Port
delays count from a reference register near the mean clock arrival, and the
two timers pick different ones. For ``dsc_data[1]`` the flow takes a
pointer lane register whose clock arrives 0.14 ns before the sign-off's
``u_regs.read_value[31]``, and credits 0.04 ns of reconvergence pessimism
that the sign-off does not, so its required time is 0.10 ns earlier. The
difference is pessimistic and was left as it is.

On these endpoints the final stage agrees with the sign-off within these
bounds: setup at the slow corner reads at most 0.01 ns better and up to
0.13 ns worse, and hold at the fast corner within 0.01 ns either way. Hold
at the slow corner, which binds nowhere, reads up to 0.016 ns better.

ECO margins
-----------

The ECO now repairs where the sign-off could read less than +0.30 ns of
setup or +0.05 ns of hold in any mode. On the release layouts the flow read
at most 7 ps better than the sign-off on setup and 5 ps on hold at the fast
corner. The repair path's demonstration (``make eco-port-demo``, below)
read setup up to 12 ps better. Setup therefore gets 0.02 ns over its bar
and hold 0.01 ns, at both levels: a setup margin of 0.32 ns and a hold
margin of 0.06 ns. They were 0.05 and 0.03 ns in the partition and 0.1 and
0.03 ns at the top. The judging sessions read the release layouts as the
final stage does, and both pass them unchanged::

    ECO: worst setup slack 0.359 ns against 0.320, worst hold slack 0.079 ns against 0.060: clean
    ECO: worst setup slack 0.411 ns against 0.320, worst hold slack 0.068 ns against 0.060: clean

The repair path ran on the partition's demonstration copy, with its hold
margin of 0.15 ns and two threads. It inserted 1,080 hold buffers and
routed clean after one antenna round. The repaired layout read as follows:

==================================  ==========  ==========
figure (ns)                         setup       hold
==================================  ==========  ==========
ECO, after the repair               +0.362      +0.146
final stage, worst mode             +0.333      +0.136
sign-off                            +0.441      +0.146
==================================  ==========  ==========

There the flow's worst endpoints are output ports (``dsc_data[4]`` on
setup, ``dsc_data[15]`` on hold), which it reads lower than the sign-off
for the reason above.

Flat timing
-----------

Release 1.1 must keep the same margins in flat timing (``make
check-flat-timing``) as at each level, and flat timing reads the wires
differently from the sign-off. It extracts the final databases with the
router's metal fill and the database's via values, and scales both
capacitance and resistance by corner (resistance by 1.17 at the slow corner
and 0.83 at the fast one, the kit's max and min rule sets against the
nominal set). On the layouts of abade1f it read +0.247 ns of setup at the
slow corner, on a reset recovery path from ``region_release[3]`` to the
counter engine's ``pend_base`` registers, a chain of repair buffers about
3.5 mm long, which the sign-off's slack check read about 0.1 ns higher.
The ECO had let it through, because it judged on the sign-off's wires.

The ECO then scaled the resistance as flat timing does. On the next layout
it read the top at +0.196 ns before the repair and +0.299 ns after it, with
the reset paths at +1.22 ns, but flat timing still read +0.282 ns, now on a
path inside the partition from ``u_pointer.g_lane[1].u_lane.entry[0]`` to
``cls_enable`` of the same lane. Timed on the partition alone with each
kind of wires in turn, that path reads:

===============================================  ==============
partition wires, slow corner                     setup slack
===============================================  ==============
the sign-off's (LEF vias, no fill)               +0.484 ns
the same, resistance scaled by 1.17              +0.481 ns
database vias, no fill                           +0.489 ns
LEF vias, with the fill                          +0.277 ns
flat timing's (database vias, fill, R x 1.17)    +0.282 ns
===============================================  ==============

The fill costs the path 0.21 ns. Its weak drivers (an ``a21oi_1`` into
63 fF at 0.83 ns of slew) load each stage with the fill's capacitance,
while the scaled resistance and the via values make a few ps. The
extraction counts the floating fill as grounded, which is pessimistic,
and the sign-off leaves it out, which is optimistic; the margins must hold
in both. So the ECO's judging session puts the final stage's fill in
(``density_fill`` with the level's rules file) before it extracts the slow
corner, takes the LEF's via resistance and scales resistance as well as
capacitance by corner. The fill stays in that session, and the repair
session reads its SPEFs.

A first version counted the fill at both corners. The fill's capacitance
slows the fast corner's short paths too, which helps hold: on the next top
layout the ECO read +0.066 ns of hold and passed the layout, while the
final stage, without the fill, read +0.055 ns. The ECO now extracts twice,
the slow corner, where setup binds, with the fill and the fast corner,
where hold binds, without it. The margins stay 0.32 and 0.06 ns, since the
ECO now reads below both the sign-off and flat timing on the check that
binds at each corner.

With that, the partition's ECO read -0.121 ns of setup and +0.054 ns of
hold before the repair and +0.369 and +0.093 ns after it, and the final
stage, on the sign-off's wires, +0.386 and +0.090 ns. The top, laid out
again on the new partition views and with the reset bypass of the run
record Release 1.1, read +0.559 ns of setup and +0.055 ns of hold in the
ECO, was repaired to +0.558 and +0.108 ns, and read +0.637 and +0.100 ns
in the final stage. Flat timing, over every mode:

===============================================  ==========  ==========
flat timing, worst of every mode                 setup       hold
===============================================  ==========  ==========
layouts of abade1f                               +0.247      +0.089
ECO with resistance scaled                       +0.282      +0.094
ECO with fill and resistance scaled              +0.512      +0.080
ECO with fill at the slow corner only (8534cf0)  +0.511      +0.093
===============================================  ==========  ==========

Release 1.1 layouts
-------------------

On the layouts of c1d6b4e (the top) and 8534cf0 (the partition, which
c1d6b4e left as it was), the worst slack of every mode, in ns:

========  ===============  ==========  ==========  ==========
level     check            flow        sign-off    flat timing
========  ===============  ==========  ==========  ==========
ohp_top   setup, slow      +0.587      +0.634      +0.511
ohp_top   hold, fast       +0.096      +0.099      +0.093
ohp_port  setup, slow      +0.386      +0.414      (above)
ohp_port  hold, fast       +0.090      +0.091      (above)
========  ===============  ==========  ==========  ==========

The flow's column is the final stage, on the sign-off's way of extracting;
flat timing is one run through both levels, whose worst setup path lies
in a partition and whose worst hold path at the top. The final stage reads
below the sign-off at both levels, by 28 to 47 ps on setup and 1 to 3 ps
on hold. The partition's worst setup endpoint in the sign-off is a BIST
path from ``mbist_start`` (BIST mode); in the functional mode the sign-off
reads +0.515 ns, at the output ``dsc_data[20]``.

Not checked
-----------

- The typical corner, which the sign-off also times, is not timed by the
  flow.
- The sign-off leaves the metal fill out of its extraction, and so does the
  flow now. With the fill counted, the flow's extraction read the top's
  worst path 82 ps lower (+0.329 ns instead of +0.411 ns) and the
  partition's 60 ps lower (+0.300 ns instead of +0.359 ns).
- The partition's views and the flat timing check still extract with the
  database's via values and with the fill. They were not changed here.
- The ECO's own figures after a repair read the slow corner with the fill
  of its session, which the final stage then lays again. The two fills were
  not compared shape by shape.
