Partition views: hold at mbist_start and the guard band
=======================================================

The partition's views read every pin at or below flat timing in release
1.1 only through a 30 ps guard band. The guard had been raised from 5 to
10, 20 and 30 ps as the views' hold check at ``mbist_start`` read 7.5,
13.6 and 20.4 ps optimistic in the BIST mode on three layouts. This run
found the cause, fixed it in the views' generation and derived the guard
from the measured spread. The partition is the release 1.1 layout
throughout. Every change of the views' script makes ``make`` lay the top
out again (from the floorplan on the placed views, from the clock tree on
the routed ones), so each figure below names the commit whose views and
top it was measured on. Each was made with::

    make THREADS=4 views-port
    make THREADS=4 check-views-timing

Cause
-----

``make check-views-timing`` now writes the whole paths of
``u_port0/mbist_start`` and ``u_port2/mbist_start`` into ``pins.rpt`` of
each session. On the release 1.1 layouts (9979df5), fast corner, BIST
mode, the views' worst hold path ends at the pin::

    0.0653    0.0005    1.2020 ^ u_port0/mbist_start (ohp_port)
                        0.4342    0.7911   library hold time
                                  0.4108   slack (MET)

Flat timing's worst one ends at a register of the section march engine,
through the engine's next-state gate, on the falling edge at the pin::

              0.0540    0.0006    1.1891 v u_port0/input4341/A (sg13g2_buf_8)
              0.0383    0.0003    1.3223 v u_port0/remap4912/A2 (sg13g2_a221oi_1)
    0.0042    0.0347    0.0532    1.3756 ^ u_port0/remap4912/Y (sg13g2_a221oi_1)
              0.0347    0.0000    1.3756 ^ u_port0/u_bist.u_section_march.element[1]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_2)
                       -0.1021    0.9458   library hold time
                                  0.4298   slack (MET)

The same path in the session that writes the fast view::

    0.0383    0.0003    0.7140 v remap4912/A2 (sg13g2_a221oi_1)
    0.0042    0.0409    0.0788    0.7928 ^ remap4912/Y (sg13g2_a221oi_1)

Piece by piece, on the falling edge at the pin (ns):

==================================  ============  ======
piece                               view session  flat
==================================  ============  ======
clock, pin to ``element[1]/CLK``    0.6856        0.6909
input buffer ``input4341``          0.0467        0.0664
to ``remap4912/A2``                 0.0663        0.0668
``remap4912``, A2 to Y              0.0788        0.0532
library hold time                   -0.1033       -0.1021
==================================  ============  ======

The clock and the input buffer differ by the slews at the pins (none in
the view session), which the model's tables are indexed by. The gate
``remap4912`` does not. Its inputs A1 (``start``, that is ``mbist_start``
and ``mbist_en``) and A2 (``mbist_start``) carry one signal once the BIST
mode ties ``mbist_en`` to 1, and flat timing then counts them as
switching together, 25.6 ps faster. The view session frees ``mbist_en``
so that the model keeps the BIST checks, and sees two signals there. The
model's fall check at the pin's slews was 0.386 ns where flat timing gave
0.402 ns, 16 ps less. How much the credit is worth depends on how close
the two inputs arrive, which is why the optimism moved from layout to
layout and from one partition to the next (0.5 to 15.8 ps at the fast
corner on the four partitions of the same layout).

The other candidates were ruled out by the same reports. The BIST clock
gate's enable is not the binding check (``u_bist.u_march_gate.u_cell``
has 0.441 ns of hold slack in the view session against 0.128 ns at
``element[1]``). The clock latency inside the partition is the same once
the clock's slew is taken into account. The extraction was the same on
both sides, because the check's flat wires of the partition come from the
views' own nominal SPEF. That extraction did take the 2 ohm vias of the
estimate settings where the sign-off takes the LEF's 20 ohm, and the
views now take the LEF's values too (f45036c).

No report shows a need for a register at the boundary. ``mbist_start``
has 0.43 ns of hold slack at the fast corner, and no RTL change is
proposed.

Fix
---

The views' session writes one more model per mode, with that mode's
``scan_en`` and ``mbist_en`` tied as its SDC ties them, and the guard
script adds each mode model's setup, hold and clock-to-output arcs to the
view as parallel arcs wherever they differ from the view's own by more
than 0.05 ps (0493119). A timer takes the worst of parallel arcs, so the
view is as pessimistic as its worst mode. On d03d3d3 the BIST model adds
2 arcs at each corner (the hold and setup checks of ``mbist_start``), and
the functional model 155 clock-to-output arcs at the slow corner that
differ by 0.27 ps at most. A first try tied ``test_mode`` too, as the
shift mode's SDC does. Its model puts the reset bypass's recovery check
on ``rst_n``, and the views then read ``rst_n`` 4.59 ns below flat
timing in the functional and BIST modes, so ``test_mode`` stays at 0.

Spread before and after
-----------------------

The largest spread without the guard (view slack minus flat slack, with
the guard added back) over all pins, directions and checks:

=====  ======  ====================================  ====================
mode   corner  release 1.1, 30 ps guard (9979df5)    4 ps guard (d03d3d3)
=====  ======  ====================================  ====================
func   slow    1.4 ps                                1.3 ps
func   fast    1.5 ps                                0.3 ps
shift  slow    1.4 ps                                1.3 ps
shift  fast    1.5 ps                                0.4 ps
mbist  slow    10.5 ps (``u_port0/mbist_start``)     1.3 ps
mbist  fast    15.8 ps (``u_port1/mbist_start``)     0.3 ps
=====  ======  ====================================  ====================

``mbist_start``'s own hold spread in the BIST mode, by partition:

======  ======================  =======================  ======================
corner  9979df5                 0493119 (mode arcs)      d03d3d3
======  ======================  =======================  ======================
slow    10.5, 10.3, -1.9, 1.9   -0.0 at most             -0.4, -0.4, -2.6, -0.5
fast    11.0, 15.8, 0.5, 0.8    0.0 at most              -0.1, -0.1, -0.3, -0.3
======  ======================  =======================  ======================

The largest spread over everything was 1.5 ps on 0493119 (2 ohm vias,
30 ps guard), 1.7 ps on f45036c (LEF vias, 30 ps guard) and 1.3 ps on
d03d3d3, and 2.0 ps on the closure layouts of release 1.0. The guard is
twice the largest of these, 4 ps, and the check reports 2.7 ps of it left
on d03d3d3 (Integration notes, section Timing models). The views there
read every pin 2.7 to 6.6 ps below flat timing. ``make
check-views-timing-fault`` still fails on its bad input (552 pin checks
optimistic, at most 279.1 ps).

Unchecked and open
------------------

* Each first ``make check-views-timing`` after a change of the views
  stopped because wires were missing on 10,000 to 18,000 nets. The top's
  wires are extracted from its ``12_final.odb``, which no rule names as a
  target, before ``make`` lays the top out again. A second call passes.
* The flat wires of both levels are about to be extracted with the LEF's
  vias, scaled by corner, with the fill at the slow corner only. The
  views still count the fill at both corners. The spread must be measured
  again on those wires with the same two commands, and the guard derived
  again.
* The top laid out on the views of d03d3d3 was timed by the sign-off's
  slack check alone, on those views, and passed (72 of 72 items): setup
  +0.555 ns (functional, slow), hold +0.091 ns (functional, fast). Its
  worst early figure is a removal check of +0.061 ns in the shift mode at
  the fast corner (``presetn`` to ``u_apb_reset_sync.meta``), a path of
  the top alone, where release 1.1 read +0.099 ns. The top's whole
  sign-off was not run.
* The typical corner's view is built the same way and is not checked
  against flat timing.

On the release 1.2 layouts
--------------------------

The views now extract with the procedure of the own checks
(``extract_by_corner``: the LEF's vias, capacitance and resistance scaled
by corner, the metal fill at the slow and typical corners and not at the
fast one), one corner a session, so views and flat timing read the same
partition. On the release 1.2 layouts (run record Release 1.2) ``make
check-views-timing`` passes::

    largest optimism without the guard band: 0.9 ps (func slow out setup at u_port1/st_k2[7]); guard band in the views: 4 ps at fast, 4 ps at slow; 3.1 ps left for the change from layout to layout
    views against flat timing: no view optimistic by over 0 ps

The largest spread over every layout measured stays the 2.0 ps of the
release 1.0 closure layouts, so the guard stays at 4 ps. ``mbist_start``
reads -0.1 ps (slow) and -0.0 ps (fast) in the BIST mode.
