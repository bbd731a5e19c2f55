Power breakdown of release 1.0
==============================

Release 1.0 draws 130.0 mW on the bench's workload run at the typical
corner, and the goal is 117.0 mW for the die. This record breaks that
figure down by level, by group, by unit and by clock gate, so that the
power fixes go where the power arises. Every figure comes from the
sign-off's per-instance power of release 1.0 (typical corner, the
``+test=workload`` run, mode func), its activity file and its report, read
against the final netlists of both levels. The flow's own power report on
the same activity stands beside the sign-off's groups.

The tables were made with::

    make THREADS=1 power-breakdown POWER_PORT_SIGNOFF=$REL/ohp_port POWER_TOP_SIGNOFF=$REL/ohp_top \
        POWER_PORT_LAYOUT=$REL/port_layout POWER_TOP_LAYOUT=$REL/top_layout
    make THREADS=1 power-breakdown-fault POWER_PORT_SIGNOFF=$REL/ohp_port POWER_TOP_SIGNOFF=$REL/ohp_top \
        POWER_PORT_LAYOUT=$REL/port_layout POWER_TOP_LAYOUT=$REL/top_layout

where ``$REL`` holds release 1.0's sign-off folders (``power/``,
``activity/`` and ``report.json`` of each level) and its final layouts
(``final.v``, ``12_final.odb``, ``12_final.spef`` and, for the partition,
the routed views). Without the variables the target reads the build's own
sign-off folders ``ohp_port.full`` and ``ohp_top.full`` and the build's
layouts, so it can be run again on release 1.1 as it stands.

How the tables are formed
-------------------------

``flow/power_breakdown.py`` gives every instance of the sign-off's table a
role from its Liberty cell and its place in the netlist. Registers and
clock gates are known from their Liberty groups. The clock tree is traced
forward from every input port whose buffers reach a register's clock pin
(``clk_core`` at both levels and ``pclk`` at the top), through buffers and
inverters, and again from each gate's GCLK. The rest are logic cells,
SRAMs, the partitions, or physical cells without an output (fill, tap,
antenna). The script fails if an instance is missing from either the
netlist or the table, if a pin has no direction, or if the clock reaches a
logic cell.

The groups are formed from each instance's internal, switching and leakage
power. The switching power of an instance is that of the net it drives.

================================  ==============================================================
Group                             Formed from
================================  ==============================================================
clock network                     internal and switching power of the tree cells and the clock
                                  gates, so the nets to the registers' clock pins are included
register internal power           internal power of the registers (clock pin, D pin and state)
register output nets              switching power of the registers' Q nets
combinational logic               internal and switching power of the logic and physical cells
SRAMs                             internal and switching power of the SRAM macros
nets driven by the partitions     switching power that the timer gives the partition instances
                                  at the top (zero in the sign-off)
leakage                           leakage of every instance
================================  ==============================================================

The script fails where the groups differ from the sign-off's ``power_mw``
by more than 0.5% (for the top, ``power_mw`` less four times the
partition's ``power_mw``), and likewise for the units. A second table puts
the traced roles into the timer's classes, and they match the sign-off's
clock, sequential, combinational and macro figures to the microwatt, so the
traced clock network is the one that the timer counts.

A register goes to the unit of its hierarchical name. A logic cell goes to
the units of the first registers, SRAMs or gate enables that its fan-out
reaches, in equal shares where it reaches several. Output ports and the
partitions' inputs count as named remainders of their own. A tree cell is
split over the clock sinks below it, each register counting as one sink and
each gate as one sink shared out by its registers' units. A gate goes to
the units of its registers. The gate tables give each gate's enable as the
high share of its GATE pin in the activity, and the share of clock edges
that pass as the GCLK toggle rate over the clock's.

Tables
------

.. include:: power_tables.rst

Each gate is listed in ``power_gates_port.tsv`` and ``power_gates_top.tsv``,
and the tables above are also written as ``power_levels.tsv``,
``power_groups_*.tsv`` and ``power_units_*.tsv``. Release 1.0 has no
nested gates.

Where the power goes
--------------------

The four partitions take 88.3 mW of the 130.0 mW, so a saving in the
partition counts four times. In each partition the clock network takes
8.01 mW and the registers 12.55 mW, and logic is only 1.52 mW. The ungated
main tree is the largest single item: 406 tree cells draw 6.37 mW, against
0.31 mW for the 1,200 cells of the subtrees below the gates and 1.33 mW for
the 586 gates themselves. The main tree feeds 1,347 ungated registers and
the gates' clock pins, about 3.3 uW for each sink it drives. An ungated
register costs 6.4 uW on average (8.60 mW in all), so a register that is
clocked every cycle costs about 10 uW with its share of the tree.

Gating does not make a register free. The 3,968 partition registers behind
gates that pass less than 1% of clock edges still draw 2.29 mW, about
0.6 uW each, and nearly all of it is D-pin power. The pointer lanes are the
main case: 2,500 registers behind 313 gates open 0.1% of cycles, at
2.69 mW with their gates and subtrees, because their D inputs follow
``u_pointer.capture_data`` every cycle. The framer is the opposite case. Its
20 gates are open 70% of cycles and its 178 ungated registers take 1.37 mW,
which makes it the largest unit after the pointer at 3.52 mW.

The BIST is idle on the workload and still takes 1.29 mW per partition
(162 registers, 10% gated) and 2.22 mW at the top (233 registers, 7% gated),
about 7.4 mW on the die. The merge and DCC units hold 180 and 153 ungated
registers each (1.02 mW and 0.80 mW of register power). The output
registers at the partition's top level are all ungated (113 registers,
1.15 mW with tree and logic).

At the top the bus pipeline takes 24.9 mW of the 41.7 mW, of which 14.4 mW
is the logic and wires across the die. It stays ungated. Of the rest, the
APS takes 4.79 mW with 520 registers (12% gated, and its 8 gates are open
100% of cycles), the capture registers of the partitions' outputs 3.98 mW
(424 registers, none gated) and the BIST 2.22 mW. The top's main tree
(553 cells, 8.76 mW, 535 of them and 8.66 mW on ``clk_core``) clocks 2,193
ungated ``clk_core`` registers. Its 1,879 gated registers draw only
0.41 mW, because the top's gated banks see little D activity.

In order of size, the causes that the fixes can reach are the ungated
registers of the partition and the main tree that clocks them (about
15 mW per partition, counted together), the idle BIST at both levels
(7.4 mW on the die), the D-pin power of the pointer lanes (2.7 mW per
partition) and the ungated capture and APS registers at the top (together
8.8 mW with their tree and logic).

The flow's own report against the sign-off
------------------------------------------

``flow/power_report.tcl`` reads the final database and the flow's
extraction in the layout tool, applies the sign-off's activity file and
writes the timer's report and a per-instance table. The script checks that
every pin took its activity from the file. The layout tool gives the pins
of the ungated clock tree (2,749 in the partition, 3,669 at the top) the
clock's own activity, which agrees with the file's there. From the
partition's session log::

    Activity: 88673 pins, 85924 set from the file, 2749 from the clock as in the file, 0 otherwise

To tell the extraction from the power engine, the same activity was also
applied in OpenROAD's timer to the final DEF of each level, once with the
sign-off's extraction and once with the flow's. This cross-check was run by
hand and has no make target. The figures are the timer's classes, in mW.

=================  ==========  ============  ============  ============
ohp_port           sign-off    OpenROAD,     OpenROAD,     flow report,
                               sign-off      flow          flow
                               extraction    extraction    extraction
=================  ==========  ============  ============  ============
total              22.086      22.086        22.469        17.312
sequential         12.556      12.556        12.593        7.472
clock              8.007       8.007         8.269         8.242
combinational      1.523       1.523         1.608         1.598
=================  ==========  ============  ============  ============

=================  ==========  ============  ============  ============
ohp_top own        sign-off    OpenROAD,     OpenROAD,     flow report,
                               sign-off      flow          flow
                               extraction    extraction    extraction
=================  ==========  ============  ============  ============
total              41.683      41.495        42.130        36.434
sequential         16.534      16.518        16.540        10.499
clock              9.441       9.441         9.655         9.654
combinational      15.706      15.534        15.932        16.106
=================  ==========  ============  ============  ============

OpenROAD with the sign-off's extraction gives the partition's sign-off
figure to 0.3 uW. At the top it reads 0.19 mW lower, in the combinational
class, because it takes the project's SDC in place of the sign-off's own
port constraints. The flow's extraction adds 0.38 mW in the partition and
0.64 mW at the top, nearly all of it switching power. It gives the
partition 204.9 pF of wire capacitance against 182.1 pF in the sign-off's
own extraction, which uses the kit's extraction rules.

The rest of the difference is in the layout tool's power engine, and all of
it is register internal power: 5.1 mW per partition and 6.1 mW at the
top. Per register the loss follows the clock rate. It is 2.6 uW for a
register clocked every cycle and 0.2 to 0.3 uW for one behind a gate that is
nearly always closed. The kit's scan register gives its CLK pin power only
as state-dependent tables (such as ``!D * RESET_B * !SCE * !Q``), about
21.5 fJ a cycle for a register whose D equals its Q, which is 2.9 uW at
133 MHz. The layout tool's report leaves most of that out. We have not
found the rule by which it weighs those tables, so its register figures
must not be used for power decisions. The layout tool also counts 0.17 mW
of switching on the top's nets that the partitions drive, which the
sign-off and OpenROAD leave at zero.

Checks
------

The groups add up to the sign-off's total at both levels (22.0864 mW and
41.6830 mW, 0.000% apart), and so do the units. ``make
power-breakdown-fault`` gives the script two bad partition tables and the
flow's report one bad activity file, and each run fails::

    FAIL ohp_port: u_rx_path.u_framer.encoded_position[0]$_DFF_PP0_ is in the netlist but not in the power table
    FAIL ohp_port: groups add up to 19.9575 mW against 22.0864 mW from the sign-off (9.639%, at most 0.5%)
    Activity not from the file: u_rx_path.u_framer.encoded_position[0]$_DFF_PP0_/D 0.00000e+00 0.000 propagated

The first table lacks one framer register's row, and the second has the
internal power of the framer's registers set to zero. The activity file
lacks the line of that register's D pin.

What was not measured
---------------------

The activity comes from a simulation without cell delays, so glitch power
is left out. Only the workload run in mode func at the typical corner was
read, and there is no figure for the shift or BIST modes. The sign-off
counts each partition at the figure of its own run, where every output
drives the sign-off's fixed port load, and counts the top's nets driven by
the partitions as zero. The flow puts them at 0.17 mW, which no sign-off
figure covers. The SRAMs read as almost zero (0.3 uW per partition,
2.4 uW at the top), which was not checked against the macros' own data. The
split of logic and clock tree cells over units is an attribution by the
rules above, not a measurement. The tables were made on release 1.0's data
only, and the default inputs (the build's own sign-off folders) were not
run.
