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

![Merged, routed top: the four port partitions along the south edge with their two SRAMs each, the band with the top's logic and its two SRAMs above them, and the three bus stages](runs/ohp_top_gds.png)

The picture is the merged, routed top of the release 1.2 layouts
(`make picture-gds`, drawn from the final GDS). Grey gives the density of
logic cells, orange the SRAMs and red the bus pipeline's three stages. The
routed partition alone, with its framer region, is in
runs/ohp_port_gds.png.

**Status: release 1.2, commit 243090f.** Every figure below comes from
that commit's files unless its row names another. Both levels' whole
sign-off runs on its layouts, made with `--record` and without `--only`,
gave SIGNOFF PASS: `ohp_port` with 29 checks and `ohp_top` with 30, DRC
with the kit's extra rules (862 rules, and the density rules at the top)
and no marker (run record Release 1.2). From a clean checkout of 243090f
with an empty build folder, `make THREADS=4 SIGNOFF_FLAGS=--release
signoff` built both levels from the sources to GDS and ended with exit
status 0 after 72 minutes: SIGNOFF PASS in the release runs of `ohp_port`
(29 checks) and `ohp_top` (30 checks), their record checks 17 of 17 and
18 of 18 against runs/signoff.csv, and all 17 own-check steps passed. Its
final DEFs and the partition's views are byte-identical to those of the
recorded runs. The release runs leave the kit's extra DRC rules out above
10,000 cells, so their DRC ran 590 rules; the recorded runs ran all 862.
The clone had no lock folder beside it, so the release runs' lock check
read not applicable; the lock check run alone in the same clone with the
lock beside it passed at both levels. Nothing stands in signoff/pending.
The open items at the end of this page list what is still weak. Release
1.1 is commit 9979df5 and release 1.0 commit f9092a0.

**Release 1.2 against release 1.1.** Release 1.2 is a base for metal-only
ECOs. Both levels carry spare cells, about 1% of each level's cells in
clusters over the control logic, tied, locked and out of the scan chains
(run record Spare cells). The outlines are release 1.0's again and fixed
in the floorplan scripts, and every pin and supply tap of both levels is
where release 1.0's hand-off LEFs put it, which `make
check-floorplan-figures` holds to a generated table. The project's own
layout checks, the timing ECO and the partition's views now read one
extraction, with the technology LEF's vias, corner scaling and the metal
fill on the pessimistic side of each check (run record Extraction of the
own checks). The views' guard band is derived from their measured spread,
4 ps in place of 30 ps, after the cause of the optimism at `mbist_start`
was found and fixed in the views (run record Partition views). The top's
clock tree stage now mends the nets that no size can, so every tree pin of
the die meets 150 ps on those wires (run records Clock trunk of the top
and Release 1.2).

| figure | release 1.1 (9979df5) | release 1.2 | run |
|---|---|---|---|
| workload power, die (typical corner) | 77.13 mW | 76.82 mW (goal at most 117.0 mW) | top whole run |
| workload power, each partition | 10.59 mW | 10.38 mW | partition whole run |
| workload power, top's own cells | 34.75 mW | 35.30 mW | top whole run, die less four partitions |
| partition slack, every mode and corner | setup +0.414 ns, hold +0.091 ns | setup +0.411 ns, hold +0.099 ns | partition whole run |
| top slack, every mode and corner | setup +0.634 ns, hold +0.099 ns | setup +0.821 ns, hold +0.109 ns | top whole run |
| flat timing through the partitions | setup +0.511 ns, hold +0.093 ns (platform's via estimate) | setup +0.340 ns, hold +0.082 ns (one extraction) | `make check-flat-timing` |
| clock-path slew (150 ps) | 136.6 ps (platform's via estimate), 154.8 ps on the new wires | 147.4 ps at an `inv_16` of a gated tree | `make check-clock-slew` |
| partition views against flat timing | 30 ps guard, 29.3 ps below flat at least | 4 ps guard, largest spread 0.9 ps | `make check-views-timing` |
| IR drop, top / partition | VDD 0.38%, VDD_SW 0.05%, VSS 0.74% / 0.035% | VDD 0.38%, VDD_SW 0.05%, VSS 0.73% / 0.042% (limits 1.35% and 0.25%) | whole runs |
| die outline, partition / top | 1,071.84 x 1,073.52 um / 4,517.76 x 1,425.06 um | 1,072.80 x 1,073.52 um / 4,521.60 x 1,425.06 um, release 1.0's, with its pins and taps | `make check-floorplan-figures` |
| spare cells, partition / top | none | 208 gates and 65 tie cells in 13 clusters / 192 and 60 in 12 clusters | `make check-spares`, integration notes |
| top DRC | 590 rules and density (release run) | 862 rules and density, no marker | top whole run |
| mutants caught, partition / top | 27 of 30 and 19 of 20 / 26 of 30 and 20 of 20 | the same | whole runs |
| coverage, partition / top | 98.2%, 96.9% / 96.1%, 94.4% | 98.2%, 96.9% / 96.1%, 94.4% | whole runs |
| die-wide clock skew, slow corner (no bound) | 0.260 ns | 0.392 ns | `make check-floorplan-figures` |

The whole runs are those of the run record Release 1.2, recorded in
runs/signoff.csv.

## Targets and results

The whole runs are those of the run record Release 1.2, on the layouts of
243090f, made with `--record` and without `--only`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| line rate, four ports | at least 9,953 Mb/s | 9,953 Mb/s | bench `test=workload`, whole runs of both levels | 243090f |
| bus latency | exactly 3 cycles | 3 | bench `test=workload`, whole runs | 243090f |
| signal fail to selector | at most 5 cycles | 3 | bench `test=aps`, whole runs | 243090f |
| pointer settle, 4 lanes | 200 / 4 + 12 = 62 cycles | at most 60, APB read included | bench `test=pointers` | 7d3602d |
| mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | top whole run | 243090f |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | partition whole run | 243090f |
| coverage, both levels | 90% lines and branches | 98.2% lines, 96.9% branches (partition), 96.1% lines, 94.4% branches (top) | whole runs | 243090f |
| partition cells | about 18,000 | 18,095 (`POINTER_LANES` = 4), and 273 spare cells | partition whole run | 243090f |
| top cells (own) | about 14,000 | 12,784 after synthesis, and 252 spare cells | top whole run | 243090f |
| clock gating | full scan and clock gating | RTL gates over the banks that change a few times a frame at both levels, and the gates that synthesis infers, test enable on `scan_en` (specification, section RTL freeze) | `make synth-top`, `make synth-port` | 243090f |
| partition utilization | 52% at the start | 52.0% (floorplan), 52.4% after the scan swap | layout log, `make check-floorplan-figures` | 243090f |
| channels between partitions | at most 30 um | 20.16, 19.68, 20.16 um | `make check-floorplan-figures` | 243090f |
| outline, pins and taps | release 1.0's | partition 1,072.80 x 1,073.52 um, top 4,521.60 x 1,425.06 um, every pin and tap shape of both levels equal to release 1.0's hand-off LEFs | `make check-floorplan-figures` | 243090f |
| clock insertion, top | none set | the die's registers 2.49 to 2.88 ns after the pin at the slow corner, skew 0.392 ns | `make check-floorplan-figures` | 243090f |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +0.411 ns, hold +0.099 ns, no DRC marker in 862 rules, LVS clean | run record Release 1.2 | 243090f |
| partition IR drop | at most 0.25% | 0.042% at 10.38 mW | partition whole run | 243090f |
| partition die area | at most 1,152,000 um2 | 1,151,672 um2 (1,072.80 x 1,073.52 um) | partition whole run | 243090f |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.821 ns, hold +0.109 ns, 76.82 mW | run record Release 1.2 | 243090f |
| top slack, every mode and corner | at least +0.30 ns setup and +0.05 ns hold | setup +0.821 ns, hold +0.109 ns, on the partitions' views | top whole run | 243090f |
| flat timing through the partitions | at least +0.30 ns setup and +0.05 ns hold | setup +0.340 ns (slow), hold +0.082 ns (fast), every mode, on the own checks' extraction | `make check-flat-timing` | 243090f |
| partition views against flat timing | as pessimistic as flat timing | every pin at or below flat timing, every mode, slow and fast, with a guard band of 4 ps derived from a largest spread of 2.0 ps (0.9 ps on these layouts) | `make check-views-timing` | 243090f |
| clock-path slew | 150 ps (specification, Clock slew) | 147.4 ps worst at the slow corner, 81.5 ps at the fast, every tree pin of the die, every mode, on the own checks' extraction | `make check-clock-slew` | 243090f |
| top IR drop | at most 1.35% | VDD 0.38%, VDD_SW 0.05%, VSS 0.73%, at release 1.0's taps | top whole run | 243090f |
| workload power, typical corner | at most 117.0 mW (the top's goal) | 76.82 mW for the die, 35.30 mW of it the top's own cells and 10.38 mW each partition; the 1,344 spare cells leak about 0.18 uW | whole runs | 243090f |
| top die area | at most 6,444,000 um2 | 6,443,551 um2 (4,521.60 x 1,425.06 um) | top whole run | 243090f |
| top DRC, LVS | clean | no DRC marker in 862 rules and the density rules, LVS clean | top whole run | 243090f |
| scan chains | 11, none ending on a synchronizer's first stage | 11 shift intact through the gated banks, also with 1s in the reset and clamp registers, no spare flop on a chain; the sign-off's crossings check passes | `make gatesim-scan`, whole runs | 243090f |
| unpowered four-state simulation | top registers known | all 4,497 top registers and every output known at the end, the same set with ports 2 and 3 powered and clamped; ports 0 and 1 and the bus pass data, BIST ends | `make gatesim-unpowered` | 243090f |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest 5.000 um | `make check-tm2-spacing` | 243090f |
| antenna rules on nets across the partitions' edges | the kit's rule values (Ant.b 200) | no marker in 31 rules, diode credited per layer | `make check-antenna-strict` | 243090f |

The outlines are fixed at release 1.0's in the floorplan scripts and
derived in the specification's section Sizes and margins. The RTL changes
since the freeze are listed, with their reasons, in the specification's
section RTL freeze; release 1.2 changed no RTL.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs each step and fails if any fails:

- the unit testbenches of the APS controller and of the APB bridge in the
  simulator (`make sim-aps`, `make sim-aps-direct`, `make sim-bridge`);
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
sign-off of the partition and then of the top, and the project's own
checks, each with a target that shows it failing on a bad input. The own
checks that read only the layouts run beside the top's sign-off, and flat
timing and the layout fault cases after it, since they compare with its
report. The sign-off runs its checks in `SIGNOFF_JOBS` jobs (12):

| target | what it checks |
|---|---|
| `gatesim-scan` | scan shift through all 11 chains of the final netlists, with 1s in the reset and clamp registers (design review DR-01) |
| `gatesim-reset` | no control output unknown after the reset sequence, four-state from X |
| `gatesim-unpowered` | ports 2 and 3 at X from time 0, then powered and clamped: every top register and output known at the end in both runs, the same registers known, ports 0 and 1 and the bus pass data, BIST ends (DR-02) |
| `check-flat-timing` | setup and hold through the partitions, both netlists with corner extractions, every mode |
| `check-clock-slew` | slew at every clock-tree pin of the die, in every mode and corner, against each mode's clock-path limit |
| `check-views-timing` | each partition pin's worst setup and hold path on the partition's views against flat timing, every mode at both corners |
| `check-tm2-spacing` | the kit's TopMetal2 wide-line spacing (TM2.bR) on the merged GDS |
| `check-antenna-strict` | the kit's antenna rules on the merged GDS, with a diode credited to a layer only once the net reaches it there, for the nets that cross a partition's edge (about 25 minutes) |
| `check-floorplan-figures` | partition utilization, channel widths, clock insertion and skew over every register of the die |
| `check-upf`, `check-clamps` | the UPF reads on the final netlist, and each output of ports 2 and 3 passes a clamp of its strategy |
| `check-spares` | every spare cell of both final layouts is where the placed stage left it, with its master, ties and flags (specification, section Spare cells) |
| `handoff` | in `build/handoff`, with a manifest: the top's GDS, LEF, Liberty and SPEF at each corner, netlist, UPF, routed DEF and database; the partition's own views and database; plain SDCs by level, mode and corner, each timed alone against the project's |

The faults are `gatesim-faults`, `layout-checks-faults` (which includes
`check-fill-fault`, the fill step's density check on a die whose
partitions hold no fill), `check-upf-fault`, `check-clamps-fault`, `check-spares-fault` and
`check-handoff-fault`. In the release run of release 1.2 (run record
Release 1.2), from a clean checkout of 243090f, both levels gave SIGNOFF
PASS with `--release` and all 17 own-check steps passed, in 72 minutes in
all; release 1.1's took 80 minutes and release 1.0's, at f9092a0, 120
minutes with the sign-off at four jobs.
`make signoff SIGNOFF_FLAGS=--record` writes the runs' figures to
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` makes them release runs.
make redoes a stage only when the content of one of its committed inputs
changes (stamps under `build/stamps`), so a fresh checkout keeps the
results in its build folder.

CI (`.ci/run`) passed all 10 steps in 21 minutes on a clean checkout of
243090f, on a machine that was running the release run beside it. The two
levels' bench, coverage and mutant runs take most of that time.

Other targets: `make sim` (all bench runs in the simulator), `make sim-aps`
and `make sim-aps-direct` (the APS controller's unit testbenches), `make
sim-bridge` (the APB bridge's unit testbench, with core resets at every
phase of an access), `make cases` (regenerates
`tests/cases/` from the reference model), `make model` (the Murphi models of
the APS protocol, outside CI; needs the Debian package `rumur`),
`make finish-top`, `make picture-final`, `make picture-gds` (the merged top
and the routed partition drawn from their GDS), `make integration-tables`
(the generated tables of the integration notes), `make spares-table` (the
spare cells' table of the integration notes), and `make eco-port-demo`, which
runs the timing ECO's repair path on a copy of the routed partition with a
hold margin that it does not meet (run record "Timing ECO, repair path").
`make power-breakdown` writes the workload power by level, group, unit and
clock gate from the sign-off's power figures (run record Power breakdown of
release 1.0). `make report-clock-tree` writes the clock tree's record (specification,
section Clock tree), and `make equiv-top` proves the top's synthesized
netlist equal to its RTL. The integration notes (Pielinen-OHP integration notes, in `doc/`) are
written for the team that places the block.

The layout flow ends each level with a timing ECO on the routed database
(specification, section Layout stages). It judges the extracted wires at
both corners and repairs only where they miss its margins, in two rounds,
the second judging the first one's repair on extracted wires. On the
release 1.2 layouts the first round repaired setup and hold in the
partition (from +0.003 to +0.330 ns of setup on its wires) and hold and
two clock tree drivers at the top; the second found the partition clean
and the top with one clock net over its threshold (Open items).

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

- The release plan asked that the timing ECO's clock slew repair find
  nothing to do on the release layouts. It did not: its first round found
  three tree nets of the top over its 145 ps threshold, upsized two, and
  left `clknet_3_1_0__00678_` (an `inv_16`) at 147 ps, under the 150 ps
  limit. The tree stage's scaled estimate read that net at 125 ps or less.
  Three fixes in the tree stage and the floorplan took four other nets
  under the limit, and sizing the drivers to 120 ps made another tree with
  a net at 163 ps, so it was taken back (run record Release 1.2). Every
  tree pin of the die meets 150 ps, the worst with 2.6 ps in hand.
- The partition's final stage reads +0.281 ns of setup on its `dsc`
  outputs, where the timing ECO's wires read +0.330 ns and the sign-off
  +0.411 ns; the sessions take the port budgets from different reference
  registers near the mean clock arrival.
- The views' guard band of 4 ps is twice the largest spread over six
  layouts (2.0 ps). A layout whose spread grows past what is left of the
  guard would fail `make check-views-timing`, and the guard would have to
  be derived again.
- The fill is floating metal. The own checks, the ECO and the partition's
  views count it at the slow and typical corners and leave it out at the
  fast one, the pessimistic side of each check; the sign-off's own
  extraction appears not to count it. Its real effect lies between and was
  not measured. In the release 1.0 run Metal3 cleared its 35% density floor
  on the die by 1.95 points.
- The top's first whole run on the release 1.1 layouts, on commit 3468145,
  failed the crossings check in the BIST mode alone, on a netlist
  structure that the functional mode passed; why the two modes differ
  there was not found (run record Release 1.1).
- The sign-off's own extraction of the top scales the wires' capacitance
  by corner and not their resistance. Flat timing scales both and passes,
  0.48 ns below the sign-off's top setup figure, on a path inside the
  partitions.
- No die-wide clock skew bound is specified. Over every register of the
  die the skew is 0.392 ns at the slow corner on the release 1.2 layouts,
  against 0.260 ns in release 1.1 (`make check-floorplan-figures`).
- The TopMetal2 straps keep exactly the 5 um of TM2.bR, with no margin.
- The slew check's fault case is a lowered or missing limit, not a broken
  layout.
- In the BIST mode case analysis stops the clocks of the top's gated
  event-log and counter banks, so 983 tree pins and 598 registers have no
  clock there; the slew check and the hand-off comparison judge them in
  the other modes.
- No metal ECO has been made with the spare cells yet, and a spare flop
  has no clock until one is made. One spread cluster of the partition fell
  inside the framer's region, which admits only framer cells, and was
  placed along the region's north edge, about 80 um from its centre.
- The flow's antenna check warns that its guides differ from the routes
  (GRT-1282). The strict antenna check stands in for the nets that cross a
  partition's edge; its fault cases are single inverters, not a net of the
  real top.
- The bench can't reach a failing SRAM, since the sign-off keeps testbenches
  out of the design's hierarchy, so a BIST mutant survives at each level,
  with two lost resets and the APB request synchronizer's reset at the top
  (testbench notes). The line DCC buffer's capture and read arbitration is
  raced at the exact cycle; the section buffer's is not.
- The unpowered simulation holds only the top's registers to be known: 72
  flops without a reset in ports 0 and 1 stay unknown, and the clamps'
  opening at power-up is not simulated.
- On the RTL of release 1.0, the framer's region as one unit raised the
  partition's power by 0.57 mW, all of it in the ungated tree's leaf
  drivers (run record Framer region); the cause was not found.
- Two power changes were taken back because each left a mutant that the
  locked bench can't reach (the counters' idle timer split and two gates in
  each APS group), and a gate's reset term stuck at 0 in the pointer merge
  survives, because the bench's reset has a falling edge (run record Power
  fixes of release 1.1).
- The hand-off SDCs name the reference pins of the routed netlists, so an
  ECO that renames one of those registers needs new files. The databases
  in the hand-off are the router's own format; the DEF is the portable
  form.
- The top's worst VSS drop, 0.73% against the limit of 1.35%, lies at a
  hold buffer of the timing ECO at the die's east end (`hold11539`).
