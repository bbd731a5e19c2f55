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

The picture is the merged, routed top of the current layouts
(`make picture-gds`, drawn from the final GDS). Grey gives the density of
logic cells, orange the SRAMs and red the bus pipeline's three stages. The
routed partition alone, with its framer region, is in
runs/ohp_port_gds.png.

**Status: release 1.4, commit ac989ea.** Release 1.4 is release 1.3 with
one more functional fault repaired in the RTL: a write of APS_CFG that
changes the mode while a command is in effect no longer makes the group act
on that command for a cycle in the new mode (run record APS mode change,
specification section RTL freeze). The tests that show it fail on the RTL
of release 1.3 in 8 unit tests and in the bench run `aps_mode`. The RTL
reaches the top alone, so the top was laid out again from synthesis; the
partition is release 1.3's. The top's timing ECO now also mends a clock
net whose driver has no larger size, which the new clock tree needed.
Every bar of the specification holds, flat timing through the partitions
included (+0.421 ns of setup, +0.092 ns of hold). From a clean clone of ac989ea with an empty build folder and
home, `make THREADS=4 finish-top views-port` (19 minutes, made while the
recorded runs ran, at 3293e53, whose layout inputs are the same) and then
`make THREADS=4 SIGNOFF_FLAGS=--release signoff` (47 minutes) ended with
exit status 0: SIGNOFF PASS in the release runs of `ohp_port` (30
checks, record 17 of 17) and `ohp_top` (31 checks, record 18 of 18), and
all 17 own-check steps. Its final DEFs and hand-off DEF, LEF and Liberty
views are byte-identical to those of the whole runs made with `--record`
and without `--only`, which also ran DRC with the kit's extra rules (862
rules, and the density rules at the top) and found no marker; the release
runs leave those rules out of a release over 10,000 cells (590 rules). Releases
1.3 (684cbc2), 1.2 (243090f), 1.1 (9979df5) and 1.0 (f9092a0) stay
reachable. Nothing stands in signoff/pending.

Since release 1.4 the testbench holds three more tests, for one-line
faults in the pointer interpreter's majority vote, the APS status word and
the March C- engine that passed every test before (run record Bench gaps).
One of them shows only in four states, so CI now runs the top's testbench
in the simulator as well. The RTL and the layouts are release 1.4's. Whole
runs with `--record` on the files of 91a1a3e gave SIGNOFF PASS at both
levels with every figure of release 1.4. The interface description now
says that of equal 1+1 priorities the request for channel 1 ranks higher
for a written command too (section APS registers), as the RTL has always
done.

The new layout was made by the flow; no ECO or metal change by hand was
made for it or for the layout of release 1.3, so no ECO script or patch
is left over from either.

**Against release 1.3.** The APS repair, the new top layout and `make
sim`, which now reads the kit's UDP file and runs again.

| figure | release 1.3 (684cbc2) | release 1.4 (ac989ea) | run |
|---|---|---|---|
| workload power, die (typical corner) | 76.87 mW | 77.36 mW (goal at most 117.0 mW) | top whole run |
| workload power, each partition | 10.27 mW | 10.27 mW | partition whole run |
| workload power, top's own cells | 35.78 mW | 36.26 mW | top whole run, die less four partitions |
| partition slack, every mode and corner | setup +0.573 ns, hold +0.085 ns | setup +0.573 ns, hold +0.085 ns | partition whole run |
| top slack, every mode and corner | setup +0.474 ns, hold +0.120 ns | setup +0.549 ns, hold +0.100 ns | top whole run |
| flat timing through the partitions | setup +0.322 ns, hold +0.092 ns | setup +0.421 ns, hold +0.092 ns (bars +0.30 and +0.05 ns) | `make check-flat-timing` |
| clock-path slew (150 ps) | 126.3 ps | 142.6 ps | `make check-clock-slew` |
| partition views against flat timing | 4 ps guard, largest spread 1.4 ps | 4 ps guard, largest spread 1.6 ps | `make check-views-timing` |
| IR drop, top / partition | VDD 0.45%, VDD_SW 0.05%, VSS 0.80% / 0.041% | VDD 0.42%, VDD_SW 0.05%, VSS 0.76% / 0.041% (limits 1.35% and 0.25%) | whole runs |
| mutants caught, partition / top | 27 of 30 and 19 of 20 / 26 of 30 and 19 of 20 | 27 of 30 and 19 of 20 / 26 of 30 and 19 of 20 | whole runs |
| coverage, partition / top | 98.8%, 97.6% / 96.6%, 94.9% | 98.8%, 97.6% / 96.6%, 94.9% | whole runs |
| die-wide clock skew, slow corner (no bound) | 0.553 ns | 0.458 ns | `make check-floorplan-figures` |

The whole runs are those of the run record APS mode change, recorded in
runs/signoff.csv.

## Targets and results

The whole runs are those of the run record Bench gaps, made with
`--record` and without `--only` on the files of 91a1a3e. Every figure
equals that of release 1.4's recorded runs (run record APS mode change,
3293e53).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| line rate, four ports | at least 9,953 Mb/s | 9,953 Mb/s | bench `test=workload`, whole runs of both levels | 91a1a3e |
| bus latency | exactly 3 cycles | 3 | bench `test=workload`, whole runs | 91a1a3e |
| signal fail to selector | at most 5 cycles | 3 | bench `test=aps`, whole runs | 91a1a3e |
| pointer settle, 4 lanes | 200 / 4 + 12 = 62 cycles | at most 60, APB read included | bench `test=pointers` | 7d3602d |
| mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | top whole run | 91a1a3e |
| mutants caught, partition | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | partition whole run | 91a1a3e |
| coverage, both levels | 90% lines and branches | 98.8% lines, 97.6% branches (partition), 96.6% lines, 94.9% branches (top) | whole runs | 91a1a3e |
| partition cells | about 18,000 | 18,134 (`POINTER_LANES` = 4), and 273 spare cells | partition whole run | 91a1a3e |
| top cells (own) | about 14,000 | 12,799 after synthesis, and 252 spare cells | top whole run | 91a1a3e |
| clock gating | full scan and clock gating | RTL gates over the banks that change a few times a frame at both levels, and the gates that synthesis infers, test enable on `scan_en` (specification, section RTL freeze) | `make synth-top`, `make synth-port` | 91a1a3e |
| partition utilization | 52% at the start | 52.0% (floorplan), 52.4% after the scan swap | layout log, `make check-floorplan-figures` | 91a1a3e |
| channels between partitions | at most 30 um | 20.16, 19.68, 20.16 um | `make check-floorplan-figures` | 91a1a3e |
| outline, pins and taps | release 1.0's | partition 1,072.80 x 1,073.52 um, top 4,521.60 x 1,425.06 um, every pin and tap shape of both levels equal to release 1.0's hand-off LEFs | `make check-floorplan-figures` | 91a1a3e |
| clock insertion, top | none set | the die's registers 2.97 to 3.43 ns after the pin at the slow corner, skew 0.458 ns | `make check-floorplan-figures` | 91a1a3e |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +0.573 ns, hold +0.085 ns, no DRC marker in 862 rules, LVS clean | run record Bench gaps | 91a1a3e |
| partition IR drop | at most 0.25% | 0.041% at 10.27 mW | partition whole run | 91a1a3e |
| partition die area | at most 1,152,000 um2 | 1,151,672 um2 (1,072.80 x 1,073.52 um) | partition whole run | 91a1a3e |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks: setup +0.549 ns, hold +0.100 ns, 77.36 mW | run record Bench gaps | 91a1a3e |
| top slack, every mode and corner | at least +0.30 ns setup and +0.05 ns hold | setup +0.549 ns, hold +0.100 ns, on the partitions' views | top whole run | 91a1a3e |
| flat timing through the partitions | at least +0.30 ns setup and +0.05 ns hold | setup +0.421 ns (slow, every mode), hold +0.092 ns (fast), on the own checks' extraction | `make check-flat-timing` | 91a1a3e |
| partition views against flat timing | as pessimistic as flat timing | every pin at or below flat timing, every mode, slow and fast, with a guard band of 4 ps derived from a largest spread of 2.0 ps (1.6 ps on these layouts) | `make check-views-timing` | 91a1a3e |
| clock-path slew | 150 ps (specification, Clock slew) | 142.6 ps worst at the slow corner, 79.4 ps at the fast, every tree pin of the die, every mode, on the own checks' extraction | `make check-clock-slew` | 91a1a3e |
| top IR drop | at most 1.35% | VDD 0.42%, VDD_SW 0.05%, VSS 0.76%, at release 1.0's taps | top whole run | 91a1a3e |
| workload power, typical corner | at most 117.0 mW (the top's goal) | 77.36 mW for the die, 36.26 mW of it the top's own cells and 10.27 mW each partition; the 1,344 spare cells leak about 0.18 uW | whole runs | 91a1a3e |
| top die area | at most 6,444,000 um2 | 6,443,551 um2 (4,521.60 x 1,425.06 um) | top whole run | 91a1a3e |
| top DRC, LVS | clean | no DRC marker in 862 rules and the density rules, LVS clean | top whole run | 91a1a3e |
| scan chains | 11, none ending on a synchronizer's first stage | 11 shift intact through the gated banks, also with 1s in the reset and clamp registers, no spare flop on a chain; the sign-off's crossings check passes | `make gatesim-scan`, whole runs | 91a1a3e |
| unpowered four-state simulation | top registers known | all 4,490 top registers and every output known at the end, the same set with ports 2 and 3 powered and clamped; ports 0 and 1 and the bus pass data, BIST ends | `make gatesim-unpowered` | 91a1a3e |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest 5.000 um | `make check-tm2-spacing` | 91a1a3e |
| antenna rules on nets across the partitions' edges | the kit's rule values (Ant.b 200) | no marker in 31 rules, diode credited per layer | `make check-antenna-strict` | 91a1a3e |

The outlines are fixed at release 1.0's in the floorplan scripts and
derived in the specification's section Sizes and margins. The RTL changes
since the freeze are listed, with their reasons, in the specification's
section RTL freeze, the functional repairs among them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs each step and fails if any fails:

- the unit testbenches of the APS controller and of the APB bridge in the
  simulator (`make sim-aps`, `make sim-aps-direct`, `make sim-bridge`);
- all 12 runs of the top's testbench in the simulator (`make sim`), in four
  states, where an undriven bit shows that Verilator's two states hide;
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
| `check-flat-timing` | setup and hold through the partitions, both netlists with corner extractions, every mode, against the bars of +0.30 and +0.05 ns |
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
`check-handoff-fault`. In the release run of release 1.4 (run record APS
mode change), from a clean checkout of ac989ea, both levels gave SIGNOFF
PASS with `--release` and all 17 own-check steps passed, in 66 minutes
with the layouts; release 1.3's took 83 minutes, release 1.2's 72, release 1.1's 80 and
release 1.0's, at f9092a0, 120 minutes with the sign-off at four jobs.
`make signoff SIGNOFF_FLAGS=--record` writes the runs' figures to
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` makes them release runs.
make redoes a stage only when the content of one of its committed inputs
changes (stamps under `build/stamps`), so a fresh checkout keeps the
results in its build folder.

CI (`.ci/run`) passed all 14 steps in 25 minutes on a clean checkout of
499aaf9, with an empty home folder. The two levels' bench, coverage and
mutant runs take most of that time (20 minutes), and `make sim` 2.

Other targets: `make sim` (all 12 bench runs in the simulator), `make sim-aps`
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
current layouts both rounds found the partition clean (+0.429 ns of setup,
+0.085 ns of hold on its wires). At the top the first round repaired setup
and hold from +0.114 and +0.067 ns, split the clock trunk
`clknet_1_0_0_clk_core` (150.3 ps) with a `buf_16` halfway to each of its
loads and routed a clock gate's net again (195 ps, the router had gone
round), and the second round found the top clean at +0.421 and +0.103 ns
with no clock net over 145 ps (run record APS mode change).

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

- The top's flow takes its second port budgets from the partitions' views,
  not from the partitions' registers: the earliest partition binds, up to
  50 ps ahead of the die's mean, the slow corner's clock tree path serves
  the output budgets at the fast corner too and the fast corner's lead
  the input hold budgets at the slow corner too. Output hold and input
  setup keep the SDC's budgets alone, which are the tighter ones while the
  partitions' registers run ahead of the top's (0.10 ns on these layouts).
  The clamp enable registers still sit over 1,150 um west of their clamps;
  their paths were mended by sizing and buffering (run record Port
  budgets of the top's flow).
- The partition's final stage reads +0.454 ns of setup, where the timing
  ECO's wires read +0.429 ns and the sign-off +0.573 ns; the sessions take
  the port budgets from different reference registers near the mean clock
  arrival.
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
  die the skew is 0.458 ns at the slow corner on these layouts, against
  0.553 ns in release 1.3 and 0.392 ns in release 1.2 (`make
  check-floorplan-figures`).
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
  out of the design's hierarchy, so a BIST mutant survives at each level.
  At the top two lost synchronizer resets, `defects_previous`'s reset and
  `b2_valid`'s reset survive as well, and in the partition the B1 check's
  `previous_complete` stuck at 1, which no run tells apart (not traced
  further), `good_frame`'s reset and the pointer merge gate's
  reset term (testbench notes). The line DCC buffer's capture and read
  arbitration is raced at the exact cycle; the section buffer's is not.
- The APB bridge's testbench forces the split of its state register and
  request by their names, because RTL simulation gives every register the
  same edge. The top bench reads B1 and B2 through the counters and the
  BER count, not `st_b2_errors`, and a degrade with a hold-off is tested
  in the APS unit testbench only.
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
- A write of APS_CFG that changes the mode clears the command, its span
  and wait-to-restore, but not the selector: a ring node switched for a
  far end's request alone that is made non-revertive 1+1 stays on
  protection with DNR. The interface does not say otherwise, and no test
  covers it. No test changes the mode with a lockout, an exercise, a manual
  switch to working or a pass-through in effect, or rewrites APS_CFG with
  bits 2:0 unchanged. The direct APS testbench takes the RTL's two edges from a
  configuration change to the outputs as given (run record APS mode
  change).
- The partition's sign-off runs the top bench with its own list of runs,
  which does not name `aps_mode`.
- An undriven register bit shows only in four states, so the faults of
  that kind are caught by `make sim` and the direct APS testbench and not
  by the sign-off's bench, which runs in Verilator. The mbist run's cut
  leaves ones in the upper half of each SRAM only, and the aps_mode run's
  quiet window reads APS_STATUS at its ends only. The pointers run's close
  votes invert I bits or D bits alone, on single STS-1s. The reference
  model lets a new pointer end a run of invalid pointers toward LOP-P,
  where the RTL counts it as one of the eight; no run mixes the two (run
  record Bench gaps, testbench notes).
- The top's tree stage put the new trunk `clknet_1_0_0_clk_core` at
  121.3 ps on its scaled estimate, 29 ps under the ECO's wires, where 20 ps
  had been the most seen (specification, Clock slew). The timing ECO
  mended it by a split; the bound was not derived again. Routing a clock
  gate's net again is a retry, which mended the one net it met and gives
  no guarantee of a short route.
- The top's worst VSS drop, 0.76% against the limit of 1.35%, lies at a
  hold buffer of the timing ECO at the die's east end (`hold12156`).
