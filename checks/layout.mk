# Layout checks that the sign-off does not make at this scope: flat timing
# through the partitions, clock slew, TopMetal2 spacing, strict antenna rules
# and floorplan figures

CHECKS := $(BUILD)/checks
TOP_LAYOUT_DIR ?= $(BUILD)/ohp_top/layout
PORT_LAYOUT_DIR ?= $(BUILD)/ohp_port/layout
PORT_SPEF_DIR ?= $(PORT_LAYOUT_DIR)/routed
SIGNOFF_REPORT ?= $(BUILD)/signoff/ohp_top.full/report.json
FLAT_CORNERS ?= slow fast

# Wires at each corner
# Both levels' final databases are extracted as the timing ECO judges its
# layouts (flow/extract.tcl), one session a level for every corner.
WIRE_CORNERS := slow fast typ
WIRE_SCRIPTS := checks/layout/extract.tcl flow/extract.tcl flow/common.tcl
.SECONDARY: $(foreach level,top port,$(foreach corner,$(WIRE_CORNERS),$(CHECKS)/wires/$(level)_$(corner).spef))

define extract_wires
	rm -rf $(CHECKS)/wires/$(1)
	mkdir -p $(CHECKS)/wires/$(1)
	ODB=$(2) LEVEL=$(3) CORNERS="$(WIRE_CORNERS)" OUT_DIR=$(CHECKS)/wires/$(1) RUN_DIR=$(CHECKS)/wires/$(1) THREADS=$(THREADS) \
	    $(LAYOUT_RUN) checks/layout/extract.tcl > $(CHECKS)/wires/$(1)_extract.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/wires/$(1)_extract.log; exit 1; }
	for corner in $(WIRE_CORNERS); do \
	    mv $(CHECKS)/wires/$(1)/$$corner.spef $(CHECKS)/wires/$(1)_$$corner.spef || exit 1; \
	done
	grep "^Extraction:" $(CHECKS)/wires/$(1)_extract.log
endef

$(foreach corner,$(WIRE_CORNERS),$(CHECKS)/wires/top_$(corner).spef) &: $(TOP_LAYOUT_DIR)/12_final.odb $(WIRE_SCRIPTS) \
                                                                        flow/ohp_top/metal_fill.json
	$(call extract_wires,top,$<,ohp_top)

$(foreach corner,$(WIRE_CORNERS),$(CHECKS)/wires/port_$(corner).spef) &: $(PORT_LAYOUT_DIR)/12_final.odb $(WIRE_SCRIPTS) \
                                                                         flow/ohp_port/metal_fill.json
	$(call extract_wires,port,$<,ohp_port)

# The partition's nominal SPEF without its resistance unit, without its
# capacitance unit, and without its first net must each stop the extraction.
.PHONY: check-wires-fault
check-wires-fault: $(CHECKS)/wires/port_slow.spef
	rm -rf $(CHECKS)/fault/wires
	mkdir -p $(CHECKS)/fault/wires
	ODB=$(PORT_LAYOUT_DIR)/12_final.odb SPEF=$(CHECKS)/wires/port/nominal_fill1.spef OUT_DIR=$(CHECKS)/fault/wires \
	    RUN_DIR=$(CHECKS)/fault/wires THREADS=$(THREADS) $(LAYOUT_RUN) checks/layout/wires_fault.tcl \
	    > $(CHECKS)/fault/wires/check.log 2>&1 || { tail -n 20 $(CHECKS)/fault/wires/check.log; exit 1; }
	grep "^FAIL" $(CHECKS)/fault/wires/check.log

# Flat sessions, one a corner and mode. The port references of the SDC
# are measured when it is read, and in a session of several modes they
# can come from a register that another mode gates off.
FLAT_DIR ?= $(CHECKS)/flat
FLAT_SDCS ?= func constraints/ohp_top_func.sdc shift constraints/ohp_top_shift.sdc mbist constraints/ohp_top_mbist.sdc
FLAT_PORT_SPEF ?=
FLAT_TABLES := slack.tsv arrivals.tsv clock_slew.tsv

$(FLAT_DIR)/%/slack.tsv: $(CHECKS)/wires/top_%.spef $(CHECKS)/wires/port_%.spef $(TOP_LAYOUT_DIR)/final.v \
                         $(PORT_LAYOUT_DIR)/final.v $(TOP_CONSTRAINTS) checks/layout/flat_timing.tcl \
                         checks/layout/annotation.tcl
	rm -rf $(@D)
	set -- $(FLAT_SDCS); \
	while [ $$# -ge 2 ]; do \
	    mkdir -p $(@D)/$$1; \
	    CORNER=$* OUT_DIR=$(@D)/$$1 RUN_DIR=$(@D)/$$1 THREADS=$(THREADS) MODE_SDCS="$$1 $$2" \
	        TOP_NETLIST=$(TOP_LAYOUT_DIR)/final.v PORT_NETLIST=$(PORT_LAYOUT_DIR)/final.v \
	        TOP_SPEF=$(CHECKS)/wires/top_$*.spef PORT_SPEF=$(or $(FLAT_PORT_SPEF),$(CHECKS)/wires/port_$*.spef) \
	        $(LAYOUT_RUN) checks/layout/flat_timing.tcl > $(@D)/$$1/session.log 2>&1 \
	        || { tail -n 30 $(@D)/$$1/session.log; exit 1; }; \
	    cp $(@D)/$$1/$$1.*.rpt $(@D)/$$1/$$1.effective.sdc $(@D)/; \
	    shift 2; \
	done
	for table in arrivals.tsv clock_slew.tsv clock_slew_limits.txt slack.tsv; do \
	    awk 'FNR > 1 || NR == 1 || FILENAME ~ /limits/' $(@D)/*/$$table > $(@D)/$$table.part \
	        && mv $(@D)/$$table.part $(@D)/$$table || exit 1; \
	done

FLAT_RESULTS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/slack.tsv)

# The specification's bars for flat timing, as for each level's sign-off
check-flat-timing: $(FLAT_RESULTS)
	python3 checks/layout/flat_report.py timing --signoff $(SIGNOFF_REPORT) --setup-bar 0.30 --hold-bar 0.05 \
	    $(dir $(FLAT_RESULTS))

# The partition's wires at three times their capacitance must cost setup.
check-flat-timing-fault: $(CHECKS)/wires/port_slow.spef
	rm -rf $(CHECKS)/fault/flat
	mkdir -p $(CHECKS)/fault
	checks/layout/scale_spef.py $< $(CHECKS)/fault/port_heavy.spef --cap 3 --res 1
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-timing FLAT_CORNERS=slow FLAT_DIR=$(CHECKS)/fault/flat \
	        FLAT_PORT_SPEF=$(CHECKS)/fault/port_heavy.spef > $(CHECKS)/fault/flat_timing.log 2>&1; then \
	    echo "the flat timing check passed partition wires at three times their capacitance"; exit 1; \
	fi
	grep "^FAIL setup" $(CHECKS)/fault/flat_timing.log

# Clock slew on every clock-tree pin of the flat die, against the clock-path
# limits of each mode's SDC
check-clock-slew: $(FLAT_RESULTS)
	python3 checks/layout/flat_report.py slew $(dir $(FLAT_RESULTS))

# Copies of the mode SDCs: func and mbist with their clock-path limit 10 ps
# under the worst slew measured at the slow corner, shift with none. Each
# mode must fail.
SLEW_FAULT_DIR := $(CHECKS)/fault/slew

check-clock-slew-fault: $(FLAT_DIR)/slow/slack.tsv
	rm -rf $(SLEW_FAULT_DIR)
	mkdir -p $(SLEW_FAULT_DIR)/sdc
	cp constraints/ohp_top_interfaces.sdc $(SLEW_FAULT_DIR)/sdc/
	limit=$$(awk -F'\t' 'NR > 1 { for (i = 6; i <= 7; i++) if ($$i > worst) worst = $$i } \
	        END { printf "%.4f", worst - 0.010 }' $(FLAT_DIR)/slow/clock_slew.tsv); \
	for mode in func mbist; do \
	    sed "s/^set_max_transition -clock_path [0-9.]* /set_max_transition -clock_path $$limit /" \
	        constraints/ohp_top_$$mode.sdc > $(SLEW_FAULT_DIR)/sdc/ohp_top_$$mode.sdc; \
	    grep "^set_max_transition -clock_path $$limit " $(SLEW_FAULT_DIR)/sdc/ohp_top_$$mode.sdc \
	        || { echo "ohp_top_$$mode.sdc has no clock-path limit to lower"; exit 1; }; \
	done
	grep -v "^set_max_transition -clock_path" constraints/ohp_top_shift.sdc > $(SLEW_FAULT_DIR)/sdc/ohp_top_shift.sdc
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-slew FLAT_CORNERS=slow \
	        FLAT_DIR=$(SLEW_FAULT_DIR)/flat FLAT_SDCS="$(foreach mode,func shift mbist,$(mode) $(SLEW_FAULT_DIR)/sdc/ohp_top_$(mode).sdc)" \
	        > $(SLEW_FAULT_DIR)/clock_slew.log 2>&1; then \
	    echo "the clock slew check passed a limit under the worst clock slew, and a mode without a limit"; exit 1; \
	fi
	grep "^ohp_top" $(SLEW_FAULT_DIR)/clock_slew.log
	for mode in func mbist; do \
	    grep -m 3 "^FAIL $$mode slow .* over the limit" $(SLEW_FAULT_DIR)/clock_slew.log \
	        || { tail -n 20 $(SLEW_FAULT_DIR)/clock_slew.log; exit 1; }; \
	done
	grep "^FAIL shift slow: the SDC sets no clock-path slew limit" $(SLEW_FAULT_DIR)/clock_slew.log \
	    || { tail -n 20 $(SLEW_FAULT_DIR)/clock_slew.log; exit 1; }

# TopMetal2 spacing on the merged GDS
TM2_GDS ?= $(TOP_LAYOUT_DIR)/final.gds

check-tm2-spacing: $(TM2_GDS)
	klayout -zz -r checks/layout/tm2_spacing.py -rd gds=$<

# A strap moved to 4 um from its neighbour must fail.
check-tm2-spacing-fault: $(TOP_LAYOUT_DIR)/final.gds
	mkdir -p $(CHECKS)/fault
	klayout -zz -r checks/layout/move_strap.py -rd gds=$< -rd out=$(CHECKS)/fault/moved_strap.gds -rd gap_um=4
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-tm2-spacing TM2_GDS=$(CHECKS)/fault/moved_strap.gds \
	        > $(CHECKS)/fault/tm2_spacing.log 2>&1; then \
	    echo "the TopMetal2 check passed a strap 4 um from its neighbour"; exit 1; \
	fi
	grep "^FAIL" $(CHECKS)/fault/tm2_spacing.log

# Utilization, channels, and clock arrival across the hierarchy. The start
# is the partition after the scan swap, before placement adds buffers; the
# tolerance of one point is the floorplan's own.
PORT_START_DEF ?= $(PORT_LAYOUT_DIR)/5_scan.def
FLOORPLAN_TOP_DEF ?= $(TOP_LAYOUT_DIR)/final.def
FLOORPLAN_LEFS := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                  $(PORT_SPEF_DIR)/ohp_port.lef

# Outline, pins and supply taps of both levels as release 1.0 handed them
# off. The table is generated from that release's hand-off LEFs (make
# handoff at its commit, then make outline-table OUTLINE_SOURCE=its
# hand-off folder).
OUTLINE_TABLE := checks/layout/outline_1_0.tsv
OUTLINE_TOP_LEF ?= $(HANDOFF)/ohp_top.lef
OUTLINE_LEFS = $(OUTLINE_TOP_LEF) $(PORT_SPEF_DIR)/ohp_port.lef

check-floorplan-figures: $(PORT_START_DEF) $(PORT_LAYOUT_DIR)/final.def $(FLOORPLAN_TOP_DEF) $(FLAT_RESULTS) \
                         $(OUTLINE_TABLE) $(OUTLINE_LEFS)
	python3 checks/layout/floorplan_figures.py --start $(PORT_START_DEF) --final $(PORT_LAYOUT_DIR)/final.def \
	    --top $(FLOORPLAN_TOP_DEF) --lef $(FLOORPLAN_LEFS) --partitions u_port0 u_port1 u_port2 u_port3 \
	    --utilization-pct 52 --utilization-tolerance 1 --channel-um 30
	python3 checks/layout/outline_table.py compare --table $(OUTLINE_TABLE) $(OUTLINE_LEFS)
	python3 checks/layout/flat_report.py arrival $(dir $(FLAT_RESULTS))

.PHONY: outline-table
outline-table:
	test -n "$(OUTLINE_SOURCE)" || { echo "OUTLINE_SOURCE must name release 1.0's hand-off folder"; exit 1; }
	python3 checks/layout/outline_table.py write \
	    --source "release 1.0's hand-off LEFs (make handoff at commit f9092a0)" \
	    $(OUTLINE_SOURCE)/ohp_top.lef $(OUTLINE_SOURCE)/ohp_port/ohp_port.lef > $(OUTLINE_TABLE)

# Port 1 moved 15 um east opens its west channel past 30 um, and the
# top's bus_in[0] moved 1.44 um down leaves the table.
check-floorplan-figures-fault: $(TOP_LAYOUT_DIR)/final.def
	mkdir -p $(CHECKS)/fault
	awk '$$1 == "-" && $$2 == "u_port1" && $$3 == "ohp_port" && $$6 == "(" { $$7 += 15000 } { print }' $< \
	    > $(CHECKS)/fault/moved_port.def
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-floorplan-figures FLOORPLAN_TOP_DEF=$(CHECKS)/fault/moved_port.def \
	        > $(CHECKS)/fault/floorplan_figures.log 2>&1; then \
	    echo "the floorplan figures passed a 35 um channel"; exit 1; \
	fi
	grep "^FAIL" $(CHECKS)/fault/floorplan_figures.log
	awk 'BEGIN { pin = 0 } /^  PIN / { pin = ($$2 == "bus_in[0]") } pin && $$1 == "RECT" && !done \
	        { $$3 = sprintf("%.2f", $$3 - 1.44); $$5 = sprintf("%.2f", $$5 - 1.44); done = 1 } { print }' \
	    $(OUTLINE_TOP_LEF) > $(CHECKS)/fault/moved_pin.lef
	! cmp -s $(OUTLINE_TOP_LEF) $(CHECKS)/fault/moved_pin.lef
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-floorplan-figures OUTLINE_TOP_LEF=$(CHECKS)/fault/moved_pin.lef \
	        > $(CHECKS)/fault/outline.log 2>&1; then \
	    echo "the floorplan figures passed a top pin moved 1.44 um"; exit 1; \
	fi
	grep "^FAIL" $(CHECKS)/fault/outline.log

layout-checks-faults: check-wires-fault check-flat-timing-fault check-clock-slew-fault check-tm2-spacing-fault check-floorplan-figures-fault check-antenna-strict-fault \
                      check-views-timing-fault check-fill-fault

# Strict antenna rules on the merged top. The deck is derived from the kit's
# at every run, because the kit's files all carry the same 1970 date and a
# changed kit deck would not look newer than the derived one.
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CELLS_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_DECK := $(CHECKS)/antenna/strict.drc
ANTENNA_GDS ?= $(TOP_LAYOUT_DIR)/final.gds
ANTENNA_TOP_CELL ?= ohp_top
ANTENNA_DIR ?= $(CHECKS)/antenna

.PHONY: check-antenna-strict check-antenna-strict-fault

# The deck saves its report relative to the GDS's folder, and a failed save
# still exits 0, so both paths are absolute and the parser finds no report.
check-antenna-strict: $(ANTENNA_GDS)
	checks/layout/antenna_strict.py $(ANTENNA_KIT_DECK) $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/strict.lyrdb
	start=$$SECONDS; \
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP_CELL) \
	    -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb -rd threads=$(THREADS) > $(ANTENNA_DIR)/strict.log 2>&1 \
	    || { tail -n 20 $(ANTENNA_DIR)/strict.log; exit 1; }; \
	echo "strict antenna deck on $(ANTENNA_TOP_CELL): $$((SECONDS - start)) s"
	checks/layout/antenna_report.py $(ANTENNA_DIR)/strict.lyrdb --cell $(ANTENNA_TOP_CELL)

# An inverter input with a 400 um2 Metal2 plate must fail twice: with no
# diode, and with a diode that only Metal3 joins. The kit's deck is run on
# the second case too, to show the credit that the strict deck takes away.
# A kit deck with a changed layer loop must stop the deck generator.
ANTENNA_FAULT_DIR := $(CHECKS)/fault/antenna

check-antenna-strict-fault:
	rm -rf $(ANTENNA_FAULT_DIR)
	mkdir -p $(ANTENNA_FAULT_DIR)
	for case in plain late_diode; do \
	    klayout -zz -r checks/layout/antenna_fault.py -rd cells=$(ANTENNA_CELLS_GDS) \
	        -rd out=$(ANTENNA_FAULT_DIR)/$$case.gds -rd case=$$case || exit 1; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-antenna-strict \
	            ANTENNA_GDS=$(ANTENNA_FAULT_DIR)/$$case.gds ANTENNA_TOP_CELL=antenna_fault \
	            ANTENNA_DIR=$(ANTENNA_FAULT_DIR)/$$case > $(ANTENNA_FAULT_DIR)/$$case.log 2>&1; then \
	        echo "the strict antenna check passed an inverter input with a 400 um2 plate ($$case)"; exit 1; \
	    fi; \
	    grep "^FAIL Ant.b_Metal2" $(ANTENNA_FAULT_DIR)/$$case.log || { tail -n 20 $(ANTENNA_FAULT_DIR)/$$case.log; exit 1; }; \
	done
	klayout -b -r $(ANTENNA_KIT_DECK) -rd input=$(abspath $(ANTENNA_FAULT_DIR))/late_diode.gds -rd topcell=antenna_fault \
	    -rd report=$(abspath $(ANTENNA_FAULT_DIR))/kit.lyrdb -rd threads=$(THREADS) > $(ANTENNA_FAULT_DIR)/kit.log 2>&1 \
	    || { tail -n 20 $(ANTENNA_FAULT_DIR)/kit.log; exit 1; }
	checks/layout/antenna_report.py $(ANTENNA_FAULT_DIR)/kit.lyrdb --cell antenna_fault > $(ANTENNA_FAULT_DIR)/kit_report.log; \
	status=$$?; [ $$status -le 1 ] || { cat $(ANTENNA_FAULT_DIR)/kit_report.log; exit 1; }
	echo "late diode, strict deck: $$(grep "^FAIL [0-9]* antenna markers" $(ANTENNA_FAULT_DIR)/late_diode.log)"
	echo "late diode, kit deck: $$(tail -n 1 $(ANTENNA_FAULT_DIR)/kit_report.log)"
	sed 's/{ var => eval/{ key => eval/' $(ANTENNA_KIT_DECK) > $(ANTENNA_FAULT_DIR)/changed_kit.drc
	if checks/layout/antenna_strict.py $(ANTENNA_FAULT_DIR)/changed_kit.drc $(ANTENNA_FAULT_DIR)/changed_strict.drc \
	        > $(ANTENNA_FAULT_DIR)/changed_kit.log 2>&1 || [ -e $(ANTENNA_FAULT_DIR)/changed_strict.drc ]; then \
	    echo "the deck generator took a kit deck whose layer loop it does not know"; exit 1; \
	fi
	grep "^FAIL" $(ANTENNA_FAULT_DIR)/changed_kit.log

# Clock tree record: the tree of clk_core on the flat die at each corner,
# the routing layers of its nets, and the clock-path derate of the
# worst paths between the partitions and the top's registers
.PHONY: report-clock-tree check-views-timing check-views-timing-fault

CLOCK_TREE_DIR ?= $(CHECKS)/clock_tree
TREE_CORNERS := slow fast

$(CLOCK_TREE_DIR)/%/tree.tsv: $(CHECKS)/wires/top_%.spef $(CHECKS)/wires/port_%.spef $(TOP_LAYOUT_DIR)/final.v \
                              $(PORT_LAYOUT_DIR)/final.v $(TOP_CONSTRAINTS) checks/layout/clock_tree.tcl \
                              checks/layout/annotation.tcl
	mkdir -p $(@D)
	CORNER=$* OUT_DIR=$(@D) RUN_DIR=$(@D) THREADS=$(THREADS) SDC=constraints/ohp_top_func.sdc \
	    TOP_NETLIST=$(TOP_LAYOUT_DIR)/final.v PORT_NETLIST=$(PORT_LAYOUT_DIR)/final.v \
	    TOP_SPEF=$(CHECKS)/wires/top_$*.spef PORT_SPEF=$(CHECKS)/wires/port_$*.spef \
	    $(LAYOUT_RUN) checks/layout/clock_tree.tcl > $(@D)/session.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(@D)/session.log; exit 1; }

$(CLOCK_TREE_DIR)/wires_top.tsv: $(TOP_LAYOUT_DIR)/12_final.odb $(CLOCK_TREE_DIR)/slow/tree.tsv
$(CLOCK_TREE_DIR)/wires_port.tsv: $(PORT_LAYOUT_DIR)/12_final.odb $(CLOCK_TREE_DIR)/slow/tree.tsv

$(CLOCK_TREE_DIR)/wires_%.tsv: checks/layout/clock_tree.tcl
	ODB=$(filter %.odb,$^) SCOPE=$* TREE=$(CLOCK_TREE_DIR)/slow/tree.tsv OUT_DIR=$(@D) RUN_DIR=$(@D) THREADS=$(THREADS) \
	    $(LAYOUT_RUN) checks/layout/clock_tree.tcl > $(@D)/wires_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(@D)/wires_$*.log; exit 1; }

report-clock-tree: $(foreach corner,$(TREE_CORNERS),$(CLOCK_TREE_DIR)/$(corner)/tree.tsv) \
                   $(CLOCK_TREE_DIR)/wires_top.tsv $(CLOCK_TREE_DIR)/wires_port.tsv checks/layout/clock_tree_report.py
	python3 checks/layout/clock_tree_report.py $(CLOCK_TREE_DIR) --top-layout $(TOP_LAYOUT_DIR) \
	    --port-layout $(PORT_LAYOUT_DIR) --corners $(TREE_CORNERS) > $(CLOCK_TREE_DIR)/report.txt
	cat $(CLOCK_TREE_DIR)/report.txt

# The partition's views against flat timing at the boundary: every
# partition pin's worst setup and hold path to or from the top's registers,
# once on the views and once flat, with the same top wires, by corner and
# mode. A view must be at least as pessimistic as flat timing, to the
# tables' resolution of 0.1 ps.
VIEWS_DIR ?= $(CHECKS)/views
VIEW_DIR ?= $(PORT_SPEF_DIR)
VIEW_CORNERS_CHECKED ?= slow fast
VIEW_MODES ?= func shift mbist
VIEW_TOLERANCE_PS ?= 0
BOUNDARY_PORT_SPEF ?=
# Pins whose whole paths each session writes to pins.rpt
VIEW_REPORT_PINS ?= u_port0/mbist_start u_port2/mbist_start

view_corner = $(word 1,$(subst /, ,$(1)))
view_mode = $(word 2,$(subst /, ,$(1)))

BOUNDARY_INPUTS := $(foreach corner,$(VIEW_CORNERS_CHECKED),$(CHECKS)/wires/top_$(corner).spef $(CHECKS)/wires/port_$(corner).spef) \
                   $(TOP_LAYOUT_DIR)/final.v $(PORT_LAYOUT_DIR)/final.v $(TOP_CONSTRAINTS) checks/layout/boundary_timing.tcl

define boundary_session
	mkdir -p $(@D)
	CORNER=$(call view_corner,$*) MODE=$(call view_mode,$*) SDC=constraints/ohp_top_$(call view_mode,$*).sdc \
	    OUT_DIR=$(@D) RUN_DIR=$(@D) THREADS=$(THREADS) REPORT_PINS='$(VIEW_REPORT_PINS)' $(1) \
	    TOP_NETLIST=$(TOP_LAYOUT_DIR)/final.v PORT_NETLIST=$(PORT_LAYOUT_DIR)/final.v \
	    TOP_SPEF=$(CHECKS)/wires/top_$(call view_corner,$*).spef \
	    PORT_SPEF=$(or $(BOUNDARY_PORT_SPEF),$(CHECKS)/wires/port_$(call view_corner,$*).spef) \
	    $(LAYOUT_RUN) checks/layout/boundary_timing.tcl > $(@D)/session.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(@D)/session.log; exit 1; }
endef

$(VIEWS_DIR)/%/flat/boundary.tsv: $(BOUNDARY_INPUTS) $(BOUNDARY_PORT_SPEF)
	$(call boundary_session)

$(VIEWS_DIR)/%/views/boundary.tsv: $(BOUNDARY_INPUTS) $(VIEW_DIR)/ohp_port.lef \
                                   $(foreach corner,$(VIEW_CORNERS_CHECKED),$(VIEW_DIR)/ohp_port_$(corner).lib)
	$(call boundary_session,VIEWS=1 PARTITION_LEF=$(VIEW_DIR)/ohp_port.lef PARTITION_LIB=$(VIEW_DIR)/ohp_port_slow.lib)

VIEW_FOLDERS = $(foreach corner,$(VIEW_CORNERS_CHECKED),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(corner)/$(mode)))

check-views-timing: $(foreach folder,$(VIEW_FOLDERS),$(folder)/views/boundary.tsv $(folder)/flat/boundary.tsv)
	python3 checks/layout/views_report.py --tolerance-ps $(VIEW_TOLERANCE_PS) --views $(VIEW_DIR) $(VIEW_FOLDERS)

# The partition's wires at 1.5 times their slow capacitance in the flat
# session make the views optimistic, which must fail.
check-views-timing-fault: $(CHECKS)/wires/port_slow.spef
	rm -rf $(CHECKS)/fault/views
	mkdir -p $(CHECKS)/fault/views
	checks/layout/scale_spef.py $< $(CHECKS)/fault/views/port_heavy.spef --cap 1.5 --res 1
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views-timing VIEW_CORNERS_CHECKED=slow \
	        VIEW_MODES=func VIEWS_DIR=$(CHECKS)/fault/views BOUNDARY_PORT_SPEF=$(CHECKS)/fault/views/port_heavy.spef \
	        > $(CHECKS)/fault/views/check.log 2>&1; then \
	    echo "the views check passed views against partition wires at 1.5 times their capacitance"; exit 1; \
	fi
	grep -m 5 "^FAIL func slow" $(CHECKS)/fault/views/check.log || { tail -n 20 $(CHECKS)/fault/views/check.log; exit 1; }
	grep "pin checks where the views are optimistic" $(CHECKS)/fault/views/check.log

# The die's density check must fail once the router's metal fill is taken
# out of the merged GDS
.PHONY: check-fill-fault
check-fill-fault: $(TOP_LAYOUT_DIR)/final.gds
	mkdir -p $(CHECKS)/fault
	klayout -zz -r checks/layout/strip_fill.py -rd in_gds=$(TOP_LAYOUT_DIR)/13_merged.gds \
	    -rd out_gds=$(CHECKS)/fault/unfilled.gds > $(CHECKS)/fault/fill.log 2>&1
	if klayout -zz -r flow/fill.py -rd in_gds=$(CHECKS)/fault/unfilled.gds -rd out_gds=$(CHECKS)/fault/unfilled_fill.gds \
	        -rd macros='RM_IHPSG13_.*' -rd layers=Activ -rd bounds=check -rd threads=$(THREADS) \
	        >> $(CHECKS)/fault/fill.log 2>&1; then \
	    echo "the density check passed a die without its metal fill"; exit 1; \
	fi
	grep "removed\|misses\|ERROR" $(CHECKS)/fault/fill.log
