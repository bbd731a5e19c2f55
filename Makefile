# Pielinen-OHP build: synthesis, layout, equivalence, simulation and sign-off.
# Every result lands under build/.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build
.DEFAULT_GOAL := all

# Kit
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

# Sources, as the design files list them
field = $(shell scripts/design_field.py $(1) $(2))
TOP_RTL := $(call field,design.json,files)
PORT_RTL := $(call field,designs/ohp_port.json,files)

# Synthesized netlists, read by the layout flow
PORT_SYNTH := $(BUILD)/ohp_port/synth
TOP_SYNTH := $(BUILD)/ohp_top/synth
PORT_NETLIST := $(PORT_SYNTH)/ohp_port.v
TOP_NETLIST := $(TOP_SYNTH)/ohp_top.v

# The partition's sizing parameter, for counting cells at each value
POINTER_LANES ?=

# Content stamps: a stage is redone when the content of a committed input
# changes, not its date, so a fresh checkout keeps a build folder's results
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))
unstamp = $(patsubst $(STAMPS)/%.sha,%,$(1))

$(STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $< | cut -d ' ' -f 1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include checks/gatesim.mk
include checks/layout.mk
include flow/power.mk

# Layout results, as the sign-off configurations name them
PORT_PLACED_DEF := $(PORT_LAYOUT)/placed.def
PORT_PLACED_NETLIST := $(PORT_LAYOUT)/placed.v
PORT_FINAL ?= $(PORT_LAYOUT)/final.def $(PORT_LAYOUT)/final.gds
TOP_FINAL ?= $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds

.PHONY: all cases model sim sim-aps sim-aps-direct sim-bridge picture picture-final check-floorplan-fault synth-port synth-top lanes early-port early-top \
        equiv-port equiv-top check-port check-top check-levels ci signoff-port signoff-top signoff

all: synth-port synth-top

# Bench data from the reference model, and the APS protocol models
cases:
	python3 model/gen_cases.py

model:
	$(MAKE) -C model/aps

# Unit testbenches: each passes when every one of its tests passes
define unit_bench
	mkdir -p $(BUILD)/$@
	$(SIMULATE_UNIT) $(1) $(2) > $(BUILD)/$@/run.log 2>&1 || { tail -n 20 $(BUILD)/$@/run.log; exit 1; }
	grep -qE '^[1-9][0-9]* passed, 0 failed' $(BUILD)/$@/run.log
	tail -n 2 $(BUILD)/$@/run.log
endef

# The APS controller, with the protocol models' counterexamples, and one
# controller driven directly for the hold-off and the 1+1 far-end decode
APS_RTL := rtl/ohp_aps.sv rtl/ohp_aps_group.sv rtl/ohp_aps_linear.sv rtl/ohp_aps_ring.sv

sim-aps:
	$(call unit_bench,ohp_aps_tb,$(APS_RTL) tb/ohp_aps_tb.sv)

sim-aps-direct:
	$(call unit_bench,ohp_aps_direct_tb,$(APS_RTL) tb/ohp_aps_direct_tb.sv)

# The APB bridge, with core resets at every phase of an access
BRIDGE_RTL := rtl/ohp_sync.sv rtl/ohp_apb_bridge.sv

sim-bridge:
	$(call unit_bench,ohp_apb_bridge_tb,$(BRIDGE_RTL) tb/ohp_apb_bridge_tb.sv)

# Picture of the placed top for the README, drawn by KLayout
picture: $(TOP_LAYOUT)/placed.def $(PORT_LAYOUT)/ohp_port.lef flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(TOP_LAYOUT)/placed.def \
	    -rd partition_lef=$(PORT_LAYOUT)/ohp_port.lef -rd image=runs/ohp_top_placed.png \
	    -rd width=1000 -rd height=320

# Picture of the routed top, with the routed partition's abstract
picture-final: $(TOP_LAYOUT)/final.def $(PORT_LAYOUT)/routed/ohp_port.lef flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(TOP_LAYOUT)/final.def \
	    -rd partition_lef=$(PORT_LAYOUT)/routed/ohp_port.lef -rd image=runs/ohp_top_final.png \
	    -rd width=1000 -rd height=320

# Pictures drawn from the merged top's GDS and the routed partition's, with
# the regions marked; the README's picture stays the DEF one
PICTURE_DIR ?= runs

.PHONY: picture-gds
picture-gds: $(TOP_LAYOUT_DIR)/final.gds $(TOP_LAYOUT_DIR)/final.def $(PORT_LAYOUT_DIR)/final.gds \
             $(PORT_LAYOUT_DIR)/final.def $(PORT_LAYOUT_DIR)/placed.def flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd level=top -rd gds=$(TOP_LAYOUT_DIR)/final.gds \
	    -rd def_file=$(TOP_LAYOUT_DIR)/final.def -rd image=$(PICTURE_DIR)/ohp_top_gds.png -rd width=1400 -rd height=460
	klayout -zz -r flow/picture_gds.py -rd level=port -rd gds=$(PORT_LAYOUT_DIR)/final.gds \
	    -rd def_file=$(PORT_LAYOUT_DIR)/final.def -rd region_def=$(PORT_LAYOUT_DIR)/placed.def \
	    -rd image=$(PICTURE_DIR)/ohp_port_gds.png -rd width=800 -rd height=800

# Tables of the integration notes, from the hand-off views, the sign-off
# configuration, the scan trace and flat timing at every corner
INTEGRATION := $(BUILD)/integration
INTEGRATION_VIEWS ?= $(HANDOFF)
INTEGRATION_LEF ?= $(INTEGRATION_VIEWS)/ohp_top.lef
INTEGRATION_TABLES ?= doc/generated
INTEGRATION_CORNERS := slow typ fast
INTEGRATION_LIBS := $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_VIEWS)/ohp_top_$(corner).lib)
INTEGRATION_FLAT := $(foreach corner,$(INTEGRATION_CORNERS),$(FLAT_DIR)/$(corner)/slack.tsv)

.PHONY: integration-tables integration-tables-fault
integration-tables: $(INTEGRATION_LEF) $(INTEGRATION_VIEWS)/manifest.txt $(INTEGRATION_LIBS) $(INTEGRATION_FLAT) \
                    gatesim-netlists flow/handoff/integration_tables.py signoff/ohp_top.toml constraints/ohp_top_shift.sdc
	mkdir -p $(INTEGRATION)
	python3 $(GATESIM_DIR)/scan_chains.py $(GATESIM_READ) --plusargs $(INTEGRATION)/chains.f \
	    --report $(INTEGRATION)/chains.rpt > $(INTEGRATION)/chains.log || { tail -n 20 $(INTEGRATION)/chains.log; exit 1; }
	python3 flow/handoff/integration_tables.py --lef $(INTEGRATION_LEF) --manifest $(INTEGRATION_VIEWS)/manifest.txt \
	    --config signoff/ohp_top.toml --chains $(INTEGRATION)/chains.rpt --shift-sdc constraints/ohp_top_shift.sdc \
	    --arrivals $(foreach corner,$(INTEGRATION_CORNERS),$(FLAT_DIR)/$(corner)/arrivals.tsv) \
	    --liberty $(INTEGRATION_LIBS) --out $(INTEGRATION_TABLES)

# The tables must fail on a LEF that lost one of the VDD_SW taps that the
# sign-off feeds.
integration-tables-fault: $(INTEGRATION_VIEWS)/ohp_top.lef
	mkdir -p $(INTEGRATION)/fault
	awk '/^  PIN VDD_SW/ { pin = 1 } pin && /PORT/ && !done { skip = 1 } !skip { print } \
	     skip && $$1 == "END" && NF == 1 { skip = 0; done = 1 } /^  END VDD_SW/ { pin = 0 }' $< > $(INTEGRATION)/fault/ohp_top.lef
	test $$(grep -c PORT $(INTEGRATION)/fault/ohp_top.lef) -eq $$(($$(grep -c PORT $<) - 1))
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory integration-tables \
	        INTEGRATION_LEF=$(INTEGRATION)/fault/ohp_top.lef INTEGRATION_TABLES=$(INTEGRATION)/fault/tables \
	        > $(INTEGRATION)/fault/tables.log 2>&1; then \
	    echo "the integration tables took a LEF without one VDD_SW tap"; exit 1; \
	fi
	grep "^FAIL VDD_SW tap" $(INTEGRATION)/fault/tables.log

# Testbench on the RTL
sim:
	$(SIMULATE) design.json $(BUILD)/sim $(SIM_MODELS)

# Synthesis
synth-port: $(PORT_NETLIST)
synth-top: $(TOP_NETLIST)

$(PORT_NETLIST): $(call stamp,$(PORT_RTL) constraints/ohp_port_func.sdc constraints/ohp_port_interfaces.sdc \
                 designs/ohp_port.json tools/synth.tcl tools/tools.mk)
	mkdir -p $(PORT_SYNTH)
	$(SYNTHESIZE) top=ohp_port out=$(PORT_SYNTH) sdc=constraints/ohp_port_func.sdc reset=rst_n \
	    $(addprefix param=POINTER_LANES=,$(POINTER_LANES)) $(addprefix rtl=,$(PORT_RTL)) \
	    > $(PORT_SYNTH)/synth.log 2>&1 || { tail -n 30 $(PORT_SYNTH)/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area\|slack" $(PORT_SYNTH)/results.txt

# The top holds the partition as a hardened block.
$(TOP_NETLIST): $(call stamp,$(TOP_RTL) constraints/ohp_top_func.sdc constraints/ohp_top_interfaces.sdc \
                design.json tools/synth.tcl tools/tools.mk)
	mkdir -p $(TOP_SYNTH)
	$(SYNTHESIZE) top=ohp_top out=$(TOP_SYNTH) sdc=constraints/ohp_top_func.sdc \
	    reset=rst_core_n@clk_core reset=presetn@pclk blackbox=ohp_port $(addprefix rtl=,$(TOP_RTL)) \
	    > $(TOP_SYNTH)/synth.log 2>&1 || { tail -n 30 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area\|slack" $(TOP_SYNTH)/results.txt

# Partition cells at each allowed POINTER_LANES, without touching the RTL
LANES := 1 2 3 4
lanes:
	for lanes in $(LANES); do \
	    $(MAKE) --no-print-directory PORT_SYNTH=$(BUILD)/ohp_port/lanes$$lanes POINTER_LANES=$$lanes \
	        $(BUILD)/ohp_port/lanes$$lanes/ohp_port.v || exit 1; \
	done
	for lanes in $(LANES); do \
	    echo "POINTER_LANES=$$lanes $$(grep -h '^cells\|^registers\|^area' $(BUILD)/ohp_port/lanes$$lanes/results.txt | tr '\n' ' ')"; \
	done

# Equivalence of the partition's placed netlist, with its scan chains and
# every buffer that placement added, with its RTL
equiv-port: $(PORT_PLACED_NETLIST) $(PORT_NETLIST)
	$(EQUIVALENCE) designs/ohp_port.json $(PORT_PLACED_NETLIST) $(PORT_SYNTH)/stages \
	    $(BUILD)/ohp_port/equiv $(SLOW_LIB) $(SRAM_SLOW_LIBS)

# Equivalence of the top's synthesized netlist with its RTL, the partitions
# kept as boxes on both sides
equiv-top: $(TOP_NETLIST)
	BLACKBOX=ohp_port $(EQUIVALENCE) design.json $(TOP_NETLIST) $(TOP_SYNTH)/stages \
	    $(BUILD)/ohp_top/equiv $(SLOW_LIB) $(SRAM_SLOW_LIBS)

# The detail placement step writes the netlist beside the DEF
$(PORT_PLACED_NETLIST): $(PORT_PLACED_DEF) ;

# Sign-off: sources, bench, coverage, mutants and lock
check-port:
	signoff run signoff/ohp_port.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ohp_port.check

check-top:
	signoff run signoff/ohp_top.toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ohp_top.check

# Constraints and taps before routing
early-port: $(PORT_PLACED_DEF)
	signoff run signoff/ohp_port.toml -D build=$(BUILD) --early $(PORT_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/ohp_port.early

early-top: $(TOP_NETLIST) abstract-port
	signoff run signoff/ohp_top.toml -D build=$(BUILD) --early $(TOP_NETLIST) -j $(THREADS) --out $(BUILD)/signoff/ohp_top.early

# The floorplan check must fail on a placed partition with a north pin moved
# to the south edge, and on one with a spare flop renamed out of the spares.
check-floorplan-fault: $(PORT_LAYOUT)/placed.def
	mkdir -p $(BUILD)/ohp_port/fault
	scripts/misplace_pin.py $(PORT_LAYOUT)/placed.def $(BUILD)/ohp_port/fault/placed.def 'dsc_data[0]'
	if $(MAKE) --no-print-directory check-floorplan PORT_PLACED_CHECK=$(BUILD)/ohp_port/fault/placed.def \
	        > $(BUILD)/ohp_port/fault/check.log 2>&1; then \
	    echo "the floorplan check passed a misplaced pin"; exit 1; \
	fi
	grep -i "dsc_data\[0\]" $(BUILD)/ohp_port/fault/check.log
	sed 's/spare_lane0_dfrbp0/lane0_dfrbp0/g' $(PORT_LAYOUT)/placed.def > $(BUILD)/ohp_port/fault/renamed.def
	grep -q " lane0_dfrbp0 sg13g2_dfrbp_1" $(BUILD)/ohp_port/fault/renamed.def
	if $(MAKE) --no-print-directory check-floorplan PORT_PLACED_CHECK=$(BUILD)/ohp_port/fault/renamed.def \
	        > $(BUILD)/ohp_port/fault/renamed.log 2>&1; then \
	    echo "the floorplan check passed a flop without scan that is no spare"; exit 1; \
	fi
	grep "^FAIL  flops without scan" $(BUILD)/ohp_port/fault/renamed.log

# Both levels' bench, coverage and mutant runs side by side, seven
# threads each
check-levels:
	$(MAKE) --no-print-directory -k -j 2 check-port check-top THREADS=7

# What CI runs at every landing. The top's bench runs here in four states,
# where an undriven bit shows, as well as in the sign-off's two-state bench.
CI_STEPS := sim-aps sim-aps-direct sim-bridge sim check-levels synth-port place-port equiv-port early-port check-floorplan check-floorplan-fault abstract-port synth-top early-top
ci:
	scripts/steps.sh $(CI_STEPS)

# Whole sign-off, partition first; SIGNOFF_FLAGS can add --record or --release.
# The sign-off's own checks run side by side in SIGNOFF_JOBS jobs, apart
# from the layout's thread count, which fixes the layouts.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 12
signoff-port: $(PORT_FINAL)
	signoff run signoff/ohp_port.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ohp_port.full

# The top's sign-off reads the partition's views at every corner, the
# typical one too, which the top's layout does not need
signoff-top: $(TOP_FINAL) views-port
	signoff run signoff/ohp_top.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) -D partition_views=$(PORT_LAYOUT)/routed -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ohp_top.full

# The project's own checks of the final layouts and netlists, each with a
# target that shows it failing on a bad input
OWN_CHECKS := gatesim gatesim-faults check-flat-timing check-clock-slew check-views-timing check-tm2-spacing check-antenna-strict \
              check-floorplan-figures layout-checks-faults check-upf check-upf-fault \
              check-clamps check-clamps-fault check-spares check-spares-fault handoff check-handoff-fault
.PHONY: own-checks own-checks-layouts own-checks-signoff
own-checks:
	scripts/steps.sh $(OWN_CHECKS)

# Flat timing and its fault case compare with the top's sign-off report;
# the other own checks read only the layouts, so they can run beside the
# top's sign-off.
OWN_CHECKS_SIGNOFF := check-flat-timing layout-checks-faults
own-checks-layouts: $(TOP_FINAL) views-port
	scripts/steps.sh $(filter-out $(OWN_CHECKS_SIGNOFF),$(OWN_CHECKS))
own-checks-signoff:
	scripts/steps.sh $(OWN_CHECKS_SIGNOFF)

# Every level from the sources to GDS, the sign-off command on each, and
# the project's own checks and the hand-off views, most of them beside the
# top's sign-off
signoff: signoff-port
	$(MAKE) --no-print-directory -k -j 2 signoff-top own-checks-layouts
	$(MAKE) --no-print-directory own-checks-signoff
