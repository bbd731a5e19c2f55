Runs
====

Every layout run that decided something, in order. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.25 ns of setup uncertainty,
hold at the fast corner. Placement figures use estimated wires and ideal
clocks. Area is the standard-cell and macro area of the level, the top's
without the partitions. The commit is the one whose files made the run.

==========  =========================  ========  ========  ========  ========  =========  =====  ============  ===================
level       run                        stage     WNS (ns)  TNS (ns)  hold      overflow   DRC    area (um2)    record
==========  =========================  ========  ========  ========  ========  =========  =====  ============  ===================
ohp_port    first synthesis            synth     --        --        --        --         --     490,350       cells.rst, db816f4
ohp_port    trial placement            placed    +0.553    0         --        0.098      --     578,243       placement.rst, db816f4
ohp_top     first placement            placed    -0.807    -1.341    --        --         --     --            placement.rst, db816f4
ohp_top     scan_out budget            placed    +0.077    0         --        --         --     --            placement.rst, 5ad0499
ohp_top     top scan stitched          placed    -0.760    -4.489    --        --         --     --            placement.rst, 5ad0499
ohp_top     register file fixed        placed    -0.020    -0.020    --        --         --     --            placement.rst, 93d0e63
ohp_port    first pass, sign-off       GDS       +0.299    0         +0.092    0          0      622,333       ohp_port_first_pass.rst, 0bbaf5a
ohp_top     first pass, flow           GDS       +0.894    0         +0.075    0          0      --            ohp_top_first_pass.rst, 201518b
ohp_port    second pass, sign-off      GDS       +0.299    0         +0.092    0          0      622,333       ohp_top_second_pass.rst, 4103856
ohp_top     second pass, flow          GDS       +0.907    0         +0.092    0          0      --            ohp_top_second_pass.rst, 7e7b344
ohp_top     second pass, sign-off      GDS       +0.575    0         +0.066    0          0      --            ohp_top_second_pass.rst, fa9345a
ohp_top     views by corner, flow      GDS       +0.621    0         +0.092    0          0      593,216       ohp_top_second_pass.rst, 1e63c64
ohp_top     views by corner, sign-off  GDS       +0.438    0         +0.065    0          0      593,216       ohp_top_second_pass.rst, 1e63c64
ohp_port    ECO repair path, sign-off  GDS       +0.300    0         +0.143    --         0      --            eco_demo.rst, ed4ed42
ohp_port    third pass, sign-off       GDS       +0.299    0         +0.092    0          0      622,333       third_pass.rst, acc6c52
ohp_top     third pass, sign-off       GDS       +0.438    0         +0.065    0          0      593,216       third_pass.rst, c8720d2
ohp_port    closure, GDS fill          GDS       +0.455    0         +0.079    0          0      625,566       closure.rst, 023387e
ohp_top     closure, GDS fill          GDS       +0.563    0         +0.054    0          0      572,711       closure.rst, bc1b6de
ohp_port    closure, sign-off          GDS       +0.455    0         +0.079    0          0      625,566       closure.rst, 8a4f84c
ohp_top     closure, sign-off          GDS       +0.716    0         +0.025    0          0      571,195       closure.rst, 8a4f84c
ohp_top     guard band, sign-off       GDS       +0.428    0         +0.066    0          0      570,866       release.rst, cbfee63
ohp_port    release 1.0                GDS       +0.455    0         +0.079    0          0      625,566       release.rst, f9092a0
ohp_top     release 1.0                GDS       +0.428    0         +0.066    0          0      570,866       release.rst, f9092a0
ohp_port    timing correlation, flow   GDS       +0.359    0         +0.079    0          0      625,566       correlation.rst, 9e0c6e2
ohp_top     timing correlation, flow   GDS       +0.411    0         +0.068    0          0      570,866       correlation.rst, 9e0c6e2
ohp_port    power, sign-off            GDS       +0.406    0         +0.091    0          0      623,769       power_fixes.rst, abade1f
ohp_top     power, slack check         GDS       +0.349    0         +0.101    --         --     --            power_fixes.rst, abade1f
ohp_port    ECO on final wires         GDS       +0.413    0         +0.090    0          0      548,907       correlation.rst, 3468145
ohp_top     ECO on final wires         GDS       +0.536    0         +0.062    0          0      580,490       release_1_1.rst, 3468145
ohp_port    release 1.1 layouts        GDS       +0.414    0         +0.091    0          0      548,767       release_1_1.rst, 8534cf0
ohp_top     release 1.1 layouts        GDS       +0.689    0         +0.099    0          --     583,788       release_1_1.rst, 8534cf0
ohp_top     clock slew fix, record     GDS       +0.634    0         +0.099    0          --     583,796       release_1_1.rst, c1d6b4e
ohp_port    release 1.1                GDS       +0.414    0         +0.091    0          0      548,767       release_1_1.rst, 9979df5
ohp_top     release 1.1                GDS       +0.634    0         +0.099    0          0      583,796       release_1_1.rst, 9979df5
ohp_top     clock trunk, slack check   GDS       +0.571    0         +0.100    0          0      --            clock_trunk.rst, 84fa095
ohp_port    outline only, flow         GDS       +0.219    0         +0.092    --         --     --            spares.rst, 245913a
ohp_port    spare cells, sign-off      GDS       +0.321    0         +0.093    --         --     551,960       spares.rst, a1edd93
ohp_top     spare cells, sign-off      GDS       +0.683    0         +0.094    --         --     585,497       spares.rst, a1edd93
ohp_port    integrated, one ECO round  ECO       +0.209    0         +0.106    --         --     --            release_1_2.rst, 552b47f
ohp_top     integrated, one session    GDS       -2.248    --        -2.290    --         --     --            release_1_2.rst, 552b47f
ohp_port    0.45 ns before routing     ECO       +0.330    0         +0.108    --         --     --            release_1_2.rst, 928c7ea
ohp_top     tree stages, 120 ps        ECO       +0.350    0         +0.101    --         --     --            release_1_2.rst, beb89c6
ohp_port    release 1.2, whole         GDS       +0.411    0         +0.099    0          0      550,175       release_1_2.rst, 243090f
ohp_top     release 1.2, whole         GDS       +0.821    0         +0.109    0          0      591,790       release_1_2.rst, 243090f
ohp_port    functional repairs, whole  GDS       +0.573    0         +0.085    0          0      548,622       repairs.rst, a4ab74f
ohp_top     functional repairs, whole  GDS       +0.462    0         +0.119    0          0      601,070       repairs.rst, a4ab74f
ohp_top     clamp enables fenced       GDS       +0.416    0         +0.097    --         --     --            repairs.rst, trial
ohp_top     partition pins delayed     GDS       +0.299    0         +0.086    --         --     --            repairs.rst, e1bad9a
ohp_top     output budgets only        GDS       +0.331    0         +0.045    --         --     --            port_budgets.rst, trial
ohp_port    port budgets, whole        GDS       +0.573    0         +0.085    0          0      548,622       port_budgets.rst, 834e034
ohp_top     port budgets, whole        GDS       +0.474    0         +0.120    0          0      602,390       port_budgets.rst, 834e034
ohp_port    release 1.3                GDS       +0.573    0         +0.085    0          0      548,622       port_budgets.rst, 684cbc2
ohp_top     release 1.3                GDS       +0.474    0         +0.120    0          0      602,390       port_budgets.rst, 684cbc2
ohp_top     fenced and pins delayed    GDS       +0.211    0         +0.104    --         --     --            repairs.rst, trial
ohp_top     APS mode change, first     ECO       +0.347    0         +0.100    --         --     --            aps_mode.rst, trial
ohp_top     APS mode change, split     ECO       +0.421    0         +0.103    --         --     --            aps_mode.rst, 203fcf5
ohp_top     APS mode change, top only  GDS       +0.549    0         +0.100    --         --     595,206       aps_mode.rst, 203fcf5
ohp_port    APS mode change, whole     GDS       +0.573    0         +0.085    0          0      548,622       aps_mode.rst, 3293e53
ohp_top     APS mode change, whole     GDS       +0.549    0         +0.100    0          0      595,206       aps_mode.rst, 3293e53
ohp_port    release 1.4                GDS       +0.573    0         +0.085    0          0      548,622       aps_mode.rst, ac989ea
ohp_top     release 1.4                GDS       +0.549    0         +0.100    0          0      595,206       aps_mode.rst, ac989ea
ohp_port    bench gaps, whole          GDS       +0.573    0         +0.085    0          0      548,622       bench_gaps.rst, 91a1a3e
ohp_top     bench gaps, whole          GDS       +0.549    0         +0.100    0          0      595,206       bench_gaps.rst, 91a1a3e
==========  =========================  ========  ========  ========  ========  =========  =====  ============  ===================

The ECO row's DRC is the router's count after fill, since the sign-off ran
only its slack check there. The top's run "ECO on final wires" was a whole
sign-off that failed its crossings check (run record Release 1.1), and
its run "release 1.1 layouts" left DRC to the release run. The top's area is the sign-off's cell area
plus its two SRAMs (98,977 um2). The top's run "clock trunk, slack check" gives the sign-off's
slack and the router's DRC count, and its area was not measured. The top's earlier runs kept no
area figure, and their layouts were not kept, so those cells stay empty.
The rows "clamp enables fenced", "partition pins delayed" and "fenced and
pins delayed" give the top's final stage (the last the ECO's second
round) on trial layouts that were taken back; only the second was
committed.
The row "APS mode change, first" gives the timing ECO's second round on
the first layout of the repaired RTL, whose ECO left two clock nets over
145 ps; "top only" is the top's whole run that failed DRC, LVS and the
levels check because no run of the partition had judged its GDS.
The ECO rows of release 1.2 give the timing ECO's own figures on its
wires after its repair; the row "integrated, one session" gives the top's
final stage with all modes in one session, whose BIST mode the run record
Release 1.2 explains.

The top runs "top scan stitched" and "register file fixed" used the top's
scan scripts, which commit 8c7edbd adds after the commits named here.
