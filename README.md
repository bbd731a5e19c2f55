# Pielinen-OHP

Pielinen-OHP is the receive-side SONET/SDH section and line overhead
processor of a four-port OC-48 add-drop multiplexer, with automatic
protection switching. Four copies of a hardened port partition (`ohp_port`)
frame, descramble and check each line, interpret the pointers of its 48
STS-1s and capture its DCC. The top (`ohp_top`) runs APS for two protection
groups (1+1 or two-fiber ring), the B2 BER monitors, the performance counters
and event log, the APB3 registers, memory BIST for all ten SRAMs and a
272-bit pipeline for the neighbouring cross-connect's bus. It is built in IHP
SG13G2 for 133 MHz at the slow corner.

![Routed top: the four port partitions along the south edge, the band with the top's logic and its two SRAMs above them](runs/ohp_top_final.png)

The picture is the routed top of the run "views by corner, flow" in
runs/runs.rst, whose layout the third pass rebuilt unchanged
(`make picture-final`, drawn from the final DEF with the partitions as
their abstracts).

**Status: signed off at both levels.** The port
partition `ohp_port` and the top `ohp_top` each give SIGNOFF PASS in a whole
sign-off run, in every mode at the slow and fast corners, with DRC (the
kit's extra rules included) and LVS clean (runs/third_pass.rst, which
repeats the second pass's figures with the timing ECO stage in the flow).
The project's own checks pass on the same layouts, and the RTL is frozen.
The kit's density rules were not run, and the open items at the end of this
page list what is still weak.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| line rate, four ports | at least 9,953 Mb/s | 9,953 Mb/s | bench `test=workload`, whole runs of both levels | c8720d2 |
| bus latency | exactly 3 cycles | 3 | bench `test=workload`, whole runs | c8720d2 |
| signal fail to selector | at most 5 cycles | 3 | bench `test=aps`, whole runs | c8720d2 |
| pointer settle, 4 lanes | 200 / 4 + 12 = 62 cycles | at most 60, APB read included | bench `test=pointers` | 7d3602d |
| mutants caught, top | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | whole top run, runs/third_pass.rst | c8720d2 |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | whole partition run, runs/third_pass.rst | acc6c52 |
| coverage, both levels | 90% lines and branches | 98.1% lines, 96.5% branches (partition), 96.0% lines, 93.6% branches (top) | whole runs | acc6c52, c8720d2 |
| partition cells | about 18,000 | 18,093 (`POINTER_LANES` = 4) | whole partition run | acc6c52 |
| top cells (own) | about 14,000 | 15,855 after synthesis | `make synth-top` | 93d0e63 |
| partition utilization | 52% at the start | 52.3% (floorplan), 52.5% after the scan swap | `make check-floorplan-figures` | c8720d2 |
| channels between partitions | at most 30 um | 20.16, 19.68, 20.16 um | `make check-floorplan-figures` | c8720d2 |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.299 ns, hold +0.092 ns, no DRC marker, LVS clean | runs/third_pass.rst | acc6c52 |
| partition IR drop | at most 0.25% | 0.048% at 21.06 mW | whole partition run | acc6c52 |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | runs/third_pass.rst | c8720d2 |
| top slack, every mode and corner | 0 or more | setup +0.438 ns (slow), hold +0.065 ns (fast), on the partitions' views | whole top run | c8720d2 |
| flat timing through the partitions | 0 or more | setup +0.210 ns (slow), hold +0.065 ns (fast) | `make check-flat-timing` | c8720d2 |
| top IR drop | at most 1.35% | VDD 0.90%, VDD_SW 0.11%, VSS 0.85%, at the taps, 97.7 / 42.1 / 140 mW | whole top run | c8720d2 |
| top DRC, LVS | clean | no DRC marker in 862 rules (density not run), LVS clean | whole top run | c8720d2 |
| scan chains | 11, none ending on a synchronizer's first stage | 11 shift intact, also with 1s in the reset and clamp registers; the sign-off's crossings check passes | `make gatesim-scan`, whole top run | c8720d2 |
| unpowered four-state simulation | top registers known | every top register with a reset known, ports 0 and 1 and the bus pass data, BIST ends | `make gatesim-unpowered` | c8720d2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest 5.000 um | `make check-tm2-spacing` | c8720d2 |
| antenna rules on nets across the partitions' edges | the kit's rule values (Ant.b 200) | no marker in 31 rules, diode credited per layer | `make check-antenna-strict` | 991e2a8 |

The partition's die is 1,072.80 x 1,073.52 um (1.152 mm2) and the top's
4,521.60 x 1,425.06 um (6.444 mm2), larger than the plan's 980 um and
4.15 x 1.35 mm because the partition has 5,904 registers against the 4,400
planned. The RTL is frozen (specification, section RTL freeze).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs each step and fails if any fails:

- `signoff run --only lock,design,bench,coverage,mutants` on both levels,
  side by side with seven threads each (the bench in Verilator, 90% line
  and branch coverage, the mutant bars);
- synthesis and placement of `ohp_port`, which stop on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- equivalence of the placed partition netlist with its RTL;
- `signoff run --early` on both levels;
- `flow/check_floorplan.py`, which holds the placed partition to its
  floorplan and scan targets, and a step that shows it failing on a
  misplaced pin.

`make signoff` builds both levels from the sources to GDS, runs the whole
sign-off of the partition and then of the top, and then the project's own
checks, each with a target that shows it failing on a bad input:

| target | what it checks |
|---|---|
| `gatesim-scan` | scan shift through all 11 chains of the final netlists, with 1s in the reset and clamp registers (design review DR-01) |
| `gatesim-reset` | no control output unknown after the reset sequence, four-state from X |
| `gatesim-unpowered` | ports 2 and 3 at X from time 0: top registers known, ports 0 and 1 and the bus pass data, BIST ends (DR-02) |
| `check-flat-timing` | setup and hold through the partitions, both netlists with corner extractions, every mode |
| `check-clock-slew` | slew at every clock-tree pin against the SDC's clock-path limit (the SDCs set none) |
| `check-tm2-spacing` | the kit's TopMetal2 wide-line spacing (TM2.bR) on the merged GDS |
| `check-antenna-strict` | the kit's antenna rules on the merged GDS, with a diode credited to a layer only once the net reaches it there, for the nets that cross a partition's edge (about 25 minutes) |
| `check-floorplan-figures` | partition utilization, channel widths, clock insertion and skew over every register of the die |
| `check-upf`, `check-clamps` | the UPF reads on the final netlist, and each output of ports 2 and 3 passes a clamp of its strategy |
| `handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist, SDCs, UPF and a manifest in `build/handoff` |

The faults are `gatesim-faults`, `layout-checks-faults`, `check-upf-fault`,
`check-clamps-fault` and `check-handoff-fault`. In the third pass
(runs/third_pass.rst) the whole runs of both levels gave SIGNOFF PASS, and
12 of the 14 own-check steps passed at c8720d2. The strict antenna check and
its fault target failed there, because the antenna deck wrote its report
relative to the GDS's folder; with absolute paths (991e2a8) both passed,
the check in 38 minutes with no marker. From a clean checkout of c8720d2,
with that fix pulled in before its own checks began, `make THREADS=4
signoff` rebuilt both levels from the RTL, gave SIGNOFF PASS on both (the
record check within 2% of runs/signoff.csv) and passed all 14 own-check
steps, in 158 minutes. make redoes a stage only
when the content of one of its committed inputs changes (stamps under
`build/stamps`), so a fresh checkout keeps the results in its build folder.

CI (`.ci/run`) passed all 10 steps in 21 minutes on a clean checkout of
991e2a8, on a machine that was running a sign-off beside it, and in 18
minutes at 96143a3 on a quieter one. The two levels' bench, coverage and
mutant runs take 18 of those minutes.

Other targets: `make sim` (all bench runs in the simulator), `make sim-aps`
(the APS controller's unit testbench), `make cases` (regenerates
`tests/cases/` from the reference model), `make model` (the Murphi models of
the APS protocol, outside CI; needs the Debian package `rumur`),
`make finish-top`, `make picture-final`, `make picture-gds` (the merged top
and the routed partition drawn from their GDS), `make integration-tables`
(the generated tables of the integration notes), and `make eco-port-demo`, which
runs the timing ECO's repair path on a copy of the routed partition with a
hold margin that it does not meet (runs/eco_demo.rst).

The layout flow ends each level with a timing ECO on the routed database
(specification, section Layout stages). It judges the extracted wires at
both corners and repairs only where they miss its margins. Both levels
pass it unchanged today.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence use the tools described in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs. The open tools used directly
are KLayout (pictures, the GDS merge, the TopMetal2 measurement), Verilator
(through the sign-off) and the IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the APS unit testbench |
| `model/` | reference model, case generator and the APS protocol models |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of the top |
| `checks/` | the project's own gate-level and layout checks |
| `flow/` | layout scripts by level, hand-off views and the floorplan check |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table and run records |

## Open items

- The partition's timing views scale the wires' capacitance by corner and
  not their resistance, as the sign-off's own extraction does. Flat timing
  scales both and passes, 0.23 ns below the sign-off's setup figure, on a
  path inside the partitions.
- No die-wide clock skew bound is specified; over every register of the
  die the skew is 0.318 ns at the slow corner (`make check-floorplan-figures`).
- The TopMetal2 straps keep exactly the 5 um of TM2.bR, with no margin.
- The top got no clock gates from synthesis (runs/placement.rst).
- The flow's antenna check warns that its guides differ from the routes
  (GRT-1282). The strict antenna check stands in for the nets that cross a
  partition's edge; its fault cases are single inverters, not a net of the
  real top.
- The bench can't reach a failing SRAM, since the sign-off keeps testbenches
  out of the design's hierarchy, so a BIST mutant survives at each level,
  with two lost resets and the APB request synchronizer's reset at the top,
  and the B1 check's first frame in the partition, which the interface
  leaves open (tb/README.rst). The line DCC buffer's capture and read
  arbitration is raced at the exact cycle; the section buffer's is not.
- The unpowered simulation leaves 368 flops without a reset unknown after
  BIST, because nothing loads them, and does not tell those from flops that
  ports 2 and 3 would make unknown.
- The timing ECO judges on the flow's own extraction, which read the top's
  setup 0.075 ns better and the partition's 0.09 ns worse than the
  sign-off. Its repair path has run only on a copy of the partition, where
  the sign-off ran just its slack check (runs/eco_demo.rst).
