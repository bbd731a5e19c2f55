# Layout through global placement, partition and top

PORT_LAYOUT := $(BUILD)/ohp_port/layout
TOP_LAYOUT := $(BUILD)/ohp_top/layout
PORT_SDC := constraints/ohp_port_func.sdc
TOP_SDC := constraints/ohp_top_func.sdc
PORT_CONSTRAINTS := $(wildcard constraints/ohp_port_*.sdc)
TOP_CONSTRAINTS := $(wildcard constraints/ohp_top_*.sdc)
VIEW_CORNERS := slow fast typ

PORT_SCRIPTS := flow/common.tcl flow/ohp_port/setup.tcl
TOP_SCRIPTS := flow/common.tcl flow/ohp_top/setup.tcl flow/spares.tcl

# One stage: layout folder, netlist, SDC, script, log name, partition views
define layout_stage
	mkdir -p $(1)/logs
	RUN_DIR=$(1) NETLIST=$(2) SDC=$(3) THREADS=$(THREADS) CORNER=$(CORNER) $(6) \
	    $(LAYOUT_RUN) $(4) > $(1)/logs/$(5).log 2>&1 \
	    || { tail -n 40 $(1)/logs/$(5).log; exit 1; }
	@grep -h "^Floorplan:\|^Grid:\|^Scan:\|^Utilization\|^Placement:\|: worst setup slack\|^Top:\|^Spares:" \
	    $(1)/logs/$(5).log || true
endef

port_stage = $(call layout_stage,$(PORT_LAYOUT),$(PORT_NETLIST),$(PORT_SDC),$(1),$(2))
port_eco_stage = $(call layout_stage,$(PORT_LAYOUT),$(PORT_NETLIST),$(PORT_SDC),$(1),$(2),ECO_STEP=$(3))
top_stage = $(call layout_stage,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_SDC),$(1),$(2),\
                PARTITION_LEF=$(PORT_LAYOUT)/ohp_port.lef PARTITION_LIB=$(PORT_LAYOUT)/ohp_port_slow.lib)

.PHONY: place-port abstract-port place-top check-floorplan
.PHONY: cts-port route-port eco-port eco-port-demo finish-port views-port

# Partition
place-port: $(PORT_LAYOUT)/placed.def

$(PORT_LAYOUT)/1_floorplan.odb: $(call stamp,flow/ohp_port/floorplan.tcl) $(PORT_NETLIST) $(call stamp,$(PORT_CONSTRAINTS)) $(call stamp,$(PORT_SCRIPTS))
	$(call port_stage,$(call unstamp,$<),1_floorplan)

$(PORT_LAYOUT)/2_macros.odb: $(call stamp,flow/ohp_port/macros.tcl) $(PORT_LAYOUT)/1_floorplan.odb $(call stamp,$(PORT_SCRIPTS))
	$(call port_stage,$(call unstamp,$<),2_macros)

$(PORT_LAYOUT)/3_pins.odb: $(call stamp,flow/ohp_port/pins.tcl) $(PORT_LAYOUT)/2_macros.odb $(call stamp,$(PORT_SCRIPTS))
	$(call port_stage,$(call unstamp,$<),3_pins)

$(PORT_LAYOUT)/4_grid.odb: $(call stamp,flow/ohp_port/grid.tcl) $(PORT_LAYOUT)/3_pins.odb $(call stamp,$(PORT_SCRIPTS))
	$(call port_stage,$(call unstamp,$<),4_grid)

$(PORT_LAYOUT)/5_scan.odb: $(call stamp,flow/ohp_port/scan_swap.tcl) $(PORT_LAYOUT)/4_grid.odb $(call stamp,$(PORT_SCRIPTS)) $(call stamp,flow/scan.tcl)
	$(call port_stage,$(call unstamp,$<),5_scan)

$(PORT_LAYOUT)/6_global.odb: $(call stamp,flow/ohp_port/place.tcl) $(PORT_LAYOUT)/5_scan.odb $(call stamp,$(PORT_CONSTRAINTS)) $(call stamp,$(PORT_SCRIPTS))
	$(call port_stage,$(call unstamp,$<),6_global)

$(PORT_LAYOUT)/7_stitch.odb: $(call stamp,flow/ohp_port/scan_stitch.tcl) $(PORT_LAYOUT)/6_global.odb $(call stamp,$(PORT_SCRIPTS)) $(call stamp,flow/scan.tcl)
	$(call port_stage,$(call unstamp,$<),7_stitch)

$(PORT_LAYOUT)/placed.def: $(call stamp,flow/ohp_port/detail.tcl) $(PORT_LAYOUT)/7_stitch.odb $(call stamp,$(PORT_CONSTRAINTS)) $(call stamp,$(PORT_SCRIPTS) flow/spares.tcl)
	$(call port_stage,$(call unstamp,$<),8_placed)

# Clock tree, routing and the final layout
cts-port: $(PORT_LAYOUT)/9_cts.odb
route-port: $(PORT_LAYOUT)/11_route.odb
eco-port: $(PORT_LAYOUT)/11_eco.odb
finish-port: $(PORT_LAYOUT)/final.gds

PORT_CLOSING := $(PORT_SCRIPTS) flow/ohp_port/timing.tcl

$(PORT_LAYOUT)/9_cts.odb: $(call stamp,flow/ohp_port/cts.tcl) $(PORT_LAYOUT)/placed.def $(call stamp,$(PORT_CONSTRAINTS)) $(call stamp,$(PORT_CLOSING) tools/layout_hooks.tcl)
	$(call port_stage,$(call unstamp,$<),9_cts)

$(PORT_LAYOUT)/10_global_route.odb: $(call stamp,flow/ohp_port/global_route.tcl) $(PORT_LAYOUT)/9_cts.odb $(call stamp,$(PORT_CLOSING))
	$(call port_stage,$(call unstamp,$<),10_global_route)

$(PORT_LAYOUT)/11_route.odb: $(call stamp,flow/ohp_port/route.tcl) $(PORT_LAYOUT)/10_global_route.odb $(call stamp,$(PORT_CLOSING))
	$(call port_stage,$(call unstamp,$<),11_route)
	@grep -h "Number of violations =" $(PORT_LAYOUT)/logs/11_route.log | tail -n 1

# Timing ECO on the routed database, in two rounds: one session judges, a
# second one repairs only where the first found a violation
$(PORT_LAYOUT)/11_eco.odb: $(call stamp,flow/ohp_port/eco.tcl) $(PORT_LAYOUT)/11_route.odb $(call stamp,$(PORT_CLOSING) flow/eco.tcl flow/extract.tcl tools/layout_hooks.tcl flow/ohp_port/metal_fill.json)
	$(call port_eco_stage,$(call unstamp,$<),11_eco_judge,judge ECO_ROUND=1)
	$(call port_eco_stage,$(call unstamp,$<),11_eco_1,repair ECO_ROUND=1)
	$(call port_eco_stage,$(call unstamp,$<),11_eco_judge_2,judge ECO_ROUND=2)
	$(call port_eco_stage,$(call unstamp,$<),11_eco,repair ECO_ROUND=2)

# The ECO's repair path on a copy of the routed partition, with a hold
# margin that the routed layout does not meet
PORT_ECO_DEMO := $(BUILD)/ohp_port/eco_demo
eco-port-demo: $(PORT_LAYOUT)/11_route.odb
	rm -rf $(PORT_ECO_DEMO)
	mkdir -p $(PORT_ECO_DEMO)
	cp $(PORT_LAYOUT)/11_route.odb $(PORT_LAYOUT)/11_route.def $(PORT_ECO_DEMO)/
	$(call layout_stage,$(PORT_ECO_DEMO),$(PORT_NETLIST),$(PORT_SDC),flow/ohp_port/eco.tcl,11_eco_judge,ECO_STEP=judge ECO_ROUNDS=1 ECO_HOLD_MARGIN=0.15)
	$(call layout_stage,$(PORT_ECO_DEMO),$(PORT_NETLIST),$(PORT_SDC),flow/ohp_port/eco.tcl,11_eco,ECO_STEP=repair ECO_ROUNDS=1 ECO_HOLD_MARGIN=0.15)
	$(call layout_stage,$(PORT_ECO_DEMO),$(PORT_NETLIST),$(PORT_SDC),flow/ohp_port/finish.tcl,12_final)
	grep -h "^ECO\|Number of violations =\|Inserted" $(PORT_ECO_DEMO)/logs/11_eco*.log
	signoff run signoff/ohp_port.toml -D build=$(BUILD) -D layout=$(PORT_ECO_DEMO) --only slack -j $(THREADS) \
	    --out $(BUILD)/signoff/ohp_port.eco_demo

$(PORT_LAYOUT)/final.def: $(call stamp,flow/ohp_port/finish.tcl) $(PORT_LAYOUT)/11_eco.odb $(call stamp,$(PORT_CLOSING) flow/ohp_port/metal_fill.json flow/spares.tcl flow/report_mode.tcl)
	$(call port_stage,$(call unstamp,$<),12_final)
	$(call layout_stage,$(PORT_LAYOUT),$(PORT_NETLIST),$(PORT_SDC),flow/report_mode.tcl,12_final_shift,LEVEL=ohp_port MODE=shift)
	$(call layout_stage,$(PORT_LAYOUT),$(PORT_NETLIST),$(PORT_SDC),flow/report_mode.tcl,12_final_mbist,LEVEL=ohp_port MODE=mbist)

$(PORT_LAYOUT)/final.v $(PORT_LAYOUT)/12_final.odb: $(PORT_LAYOUT)/final.def ;

# GDS: the kit's cells and SRAMs under the routed DEF. The technology file
# names its LEFs relative to the DEF's folder, so it is written there.
PORT_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The database holds the metal fill. Activ fill goes into the partition's
# own cell here.
$(PORT_LAYOUT)/final.gds: $(PORT_LAYOUT)/final.def $(call stamp,flow/fill.py)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	    --output $(PORT_LAYOUT)/final.lyt --reference-dir $(PORT_LAYOUT) --map-files $(KIT_DIR)/sg13g2.map \
	    --lef-files $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=ohp_port -rd in_def=$< \
	    -rd in_files="$(PORT_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(PORT_LAYOUT)/final.lyt -rd out_file=$(PORT_LAYOUT)/12_cells.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PORT_LAYOUT)/logs/13_gds.log 2>&1 \
	    || { tail -n 20 $(PORT_LAYOUT)/logs/13_gds.log; rm -f $@; exit 1; }
	@grep -h "ERROR\|orphan\|matching" $(PORT_LAYOUT)/logs/13_gds.log || true
	klayout -zz -r flow/fill.py -rd in_gds=$(PORT_LAYOUT)/12_cells.gds -rd out_gds=$@ \
	    -rd macros='RM_IHPSG13_.*' -rd layers=Activ \
	    -rd threads=$(THREADS) > $(PORT_LAYOUT)/logs/14_fill.log 2>&1 \
	    || { tail -n 20 $(PORT_LAYOUT)/logs/14_fill.log; rm -f $@; exit 1; }
	@sed -n '/density over/,/wrote/p' $(PORT_LAYOUT)/logs/14_fill.log

# Views of the routed partition for the top, one corner per session
views-port: $(PORT_LAYOUT)/routed/ohp_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT_LAYOUT)/routed/ohp_port_$(corner).lib)

$(PORT_LAYOUT)/routed/ohp_port_%.lib: $(call stamp,flow/ohp_port/abstract.tcl) $(PORT_LAYOUT)/final.def $(call stamp,$(PORT_CONSTRAINTS)) $(call stamp,$(PORT_SCRIPTS)) \
                                     $(call stamp,flow/extract.tcl) $(call stamp,flow/guard_views.py)
	$(call layout_stage,$(PORT_LAYOUT),$(PORT_NETLIST),$(PORT_SDC),$(call unstamp,$<),views_$*,\
	    VIEW_STAGE=12_final VIEW_DIR=$(PORT_LAYOUT)/routed)

$(PORT_LAYOUT)/routed/ohp_port.lef: $(PORT_LAYOUT)/routed/ohp_port_slow.lib ;

$(PORT_LAYOUT)/routed/ohp_port_slow.lib: CORNER = slow
$(PORT_LAYOUT)/routed/ohp_port_fast.lib: CORNER = fast
$(PORT_LAYOUT)/routed/ohp_port_typ.lib: CORNER = typ

# Views of the placed partition for the top, one corner per session
abstract-port: $(PORT_LAYOUT)/ohp_port.lef $(foreach corner,$(VIEW_CORNERS),$(PORT_LAYOUT)/ohp_port_$(corner).lib)

$(PORT_LAYOUT)/ohp_port_%.lib: $(call stamp,flow/ohp_port/abstract.tcl) $(PORT_LAYOUT)/placed.def $(call stamp,$(PORT_CONSTRAINTS)) $(call stamp,$(PORT_SCRIPTS))
	$(call port_stage,$(call unstamp,$<),abstract_$*)

$(PORT_LAYOUT)/ohp_port.lef: $(PORT_LAYOUT)/ohp_port_slow.lib ;

$(PORT_LAYOUT)/ohp_port_slow.lib: CORNER = slow
$(PORT_LAYOUT)/ohp_port_fast.lib: CORNER = fast
$(PORT_LAYOUT)/ohp_port_typ.lib: CORNER = typ

# Floorplan and scan targets on the placed partition
PORT_PLACED_CHECK ?= $(PORT_LAYOUT)/placed.def
check-floorplan: $(PORT_LAYOUT)/placed.def
	python3 flow/check_floorplan.py --start $(PORT_LAYOUT)/5_scan.def --placed $(PORT_PLACED_CHECK) \
	    --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	    --settings flow/common.tcl flow/ohp_port/setup.tcl

# Spare cells of both final layouts against the placed stage's record
.PHONY: check-spares check-spares-fault spares-table
check-spares: $(PORT_LAYOUT)/final.def $(TOP_LAYOUT)/final.def
	$(call layout_stage,$(PORT_LAYOUT),$(PORT_NETLIST),$(PORT_SDC),flow/spares_check.tcl,spares_check,LEVEL=ohp_port)
	$(call top_closing_stage,flow/spares_check.tcl,spares_check,LEVEL=ohp_top)

# The check must fail on a copy of the final partition with one spare
# moved, and on one with a spare removed.
SPARES_FAULT := $(BUILD)/ohp_port/spares_fault
check-spares-fault: $(PORT_LAYOUT)/final.def
	rm -rf $(SPARES_FAULT)
	for fault in move remove; do \
	    mkdir -p $(SPARES_FAULT)/$$fault/logs; \
	    cp $(PORT_LAYOUT)/12_final.odb $(PORT_LAYOUT)/spares.tsv $(SPARES_FAULT)/$$fault/; \
	    RUN_DIR=$(SPARES_FAULT)/$$fault LEVEL=ohp_port SPARE_FAULT=$$fault THREADS=$(THREADS) \
	        $(LAYOUT_RUN) flow/spares_fault.tcl > $(SPARES_FAULT)/$$fault/logs/fault.log 2>&1 \
	        || { tail -n 20 $(SPARES_FAULT)/$$fault/logs/fault.log; exit 1; }; \
	    if RUN_DIR=$(SPARES_FAULT)/$$fault LEVEL=ohp_port THREADS=$(THREADS) \
	            $(LAYOUT_RUN) flow/spares_check.tcl > $(SPARES_FAULT)/$$fault/logs/check.log 2>&1; then \
	        echo "the spare check passed a final layout with the fault $$fault"; exit 1; \
	    fi; \
	    grep -h "^Spares: fault" $(SPARES_FAULT)/$$fault/logs/fault.log; \
	    grep -m 3 "^spare cells: " $(SPARES_FAULT)/$$fault/logs/check.log || exit 1; \
	done

# Spare cells of both levels for the integration notes, with their leakage
# on the sign-off's workload
SPARES_PORT_SIGNOFF ?= $(BUILD)/signoff/ohp_port.full
SPARES_TOP_SIGNOFF ?= $(BUILD)/signoff/ohp_top.full
spares-table: $(PORT_LAYOUT)/final.def $(TOP_LAYOUT)/final.def flow/spares_table.py
	python3 flow/spares_table.py --port-record $(PORT_LAYOUT)/spares.tsv --top-record $(TOP_LAYOUT)/spares.tsv \
	    --port-power $(SPARES_PORT_SIGNOFF)/power/instances.tsv --top-power $(SPARES_TOP_SIGNOFF)/power/instances.tsv \
	    --command "make spares-table (flow/spares_table.py)" --out doc/generated/spares.rst

# Top, on the partition's abstract
place-top: $(TOP_LAYOUT)/placed.def

TOP_VIEWS := $(PORT_LAYOUT)/ohp_port.lef $(PORT_LAYOUT)/ohp_port_slow.lib

$(TOP_LAYOUT)/1_floorplan.odb: $(call stamp,flow/ohp_top/floorplan.tcl) $(TOP_NETLIST) $(TOP_VIEWS) $(call stamp,$(TOP_SCRIPTS))
	$(call top_stage,$(call unstamp,$<),1_floorplan)

$(TOP_LAYOUT)/2_macros.odb: $(call stamp,flow/ohp_top/macros.tcl) $(TOP_LAYOUT)/1_floorplan.odb $(call stamp,$(TOP_SCRIPTS))
	$(call top_stage,$(call unstamp,$<),2_macros)

$(TOP_LAYOUT)/3_pins.odb: $(call stamp,flow/ohp_top/pins.tcl) $(TOP_LAYOUT)/2_macros.odb $(call stamp,$(TOP_SCRIPTS))
	$(call top_stage,$(call unstamp,$<),3_pins)

$(TOP_LAYOUT)/4_scan.odb: $(call stamp,flow/ohp_top/scan_swap.tcl) $(TOP_LAYOUT)/3_pins.odb $(call stamp,$(TOP_SCRIPTS)) $(call stamp,flow/scan.tcl)
	$(call top_stage,$(call unstamp,$<),4_scan)

$(TOP_LAYOUT)/5_grid.odb: $(call stamp,flow/ohp_top/grid.tcl) $(TOP_LAYOUT)/4_scan.odb $(call stamp,$(TOP_SCRIPTS))
	$(call top_stage,$(call unstamp,$<),5_grid)

$(TOP_LAYOUT)/6_global.odb: $(call stamp,flow/ohp_top/place.tcl) $(TOP_LAYOUT)/5_grid.odb $(call stamp,$(TOP_CONSTRAINTS)) $(call stamp,$(TOP_SCRIPTS))
	$(call top_stage,$(call unstamp,$<),6_global)

$(TOP_LAYOUT)/7_stitch.odb: $(call stamp,flow/ohp_top/scan_stitch.tcl) $(TOP_LAYOUT)/6_global.odb $(call stamp,$(TOP_SCRIPTS)) $(call stamp,flow/scan.tcl)
	$(call top_stage,$(call unstamp,$<),7_stitch)

$(TOP_LAYOUT)/placed.def: $(call stamp,flow/ohp_top/detail.tcl) $(TOP_LAYOUT)/7_stitch.odb $(call stamp,$(TOP_CONSTRAINTS)) $(call stamp,$(TOP_SCRIPTS))
	$(call top_stage,$(call unstamp,$<),8_placed)

# Top closing: clock tree, routing and the final layout on the routed
# partition's abstract and views
.PHONY: cts-top route-top eco-top finish-top

PORT_ROUTED := $(PORT_LAYOUT)/routed
TOP_CLOSING := $(TOP_SCRIPTS) flow/ohp_top/timing.tcl
TOP_ROUTED_VIEWS := $(PORT_ROUTED)/ohp_port.lef $(foreach corner,slow fast,$(PORT_ROUTED)/ohp_port_$(corner).lib)
top_closing_stage = $(call layout_stage,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_SDC),$(1),$(2),\
                        PARTITION_LEF=$(PORT_ROUTED)/ohp_port.lef PARTITION_LIB=$(PORT_ROUTED)/ohp_port_slow.lib $(3))

cts-top: $(TOP_LAYOUT)/9_cts.odb
route-top: $(TOP_LAYOUT)/11_route.odb
eco-top: $(TOP_LAYOUT)/11_eco.odb
finish-top: $(TOP_LAYOUT)/final.gds

$(TOP_LAYOUT)/9_cts.odb: $(call stamp,flow/ohp_top/cts.tcl) $(TOP_LAYOUT)/placed.def $(TOP_ROUTED_VIEWS) $(call stamp,$(TOP_CONSTRAINTS)) $(call stamp,$(TOP_CLOSING) tools/layout_hooks.tcl)
	$(call top_closing_stage,$(call unstamp,$<),9_cts)

$(TOP_LAYOUT)/10_global_route.odb: $(call stamp,flow/ohp_top/global_route.tcl) $(TOP_LAYOUT)/9_cts.odb $(call stamp,$(TOP_CLOSING))
	$(call top_closing_stage,$(call unstamp,$<),10_global_route)

$(TOP_LAYOUT)/11_route.odb: $(call stamp,flow/ohp_top/route.tcl) $(TOP_LAYOUT)/10_global_route.odb $(call stamp,$(TOP_CLOSING))
	$(call top_closing_stage,$(call unstamp,$<),11_route)
	@grep -h "Number of violations =" $(TOP_LAYOUT)/logs/11_route.log | tail -n 1

$(TOP_LAYOUT)/11_eco.odb: $(call stamp,flow/ohp_top/eco.tcl) $(TOP_LAYOUT)/11_route.odb $(call stamp,$(TOP_CLOSING) flow/eco.tcl flow/extract.tcl tools/layout_hooks.tcl flow/ohp_top/metal_fill.json)
	$(call top_closing_stage,$(call unstamp,$<),11_eco_judge,ECO_STEP=judge ECO_ROUND=1)
	$(call top_closing_stage,$(call unstamp,$<),11_eco_1,ECO_STEP=repair ECO_ROUND=1)
	$(call top_closing_stage,$(call unstamp,$<),11_eco_judge_2,ECO_STEP=judge ECO_ROUND=2)
	$(call top_closing_stage,$(call unstamp,$<),11_eco,ECO_STEP=repair ECO_ROUND=2)

$(TOP_LAYOUT)/final.def: $(call stamp,flow/ohp_top/finish.tcl) $(TOP_LAYOUT)/11_eco.odb $(call stamp,$(TOP_CLOSING) flow/ohp_top/metal_fill.json flow/spares.tcl flow/report_mode.tcl)
	$(call top_closing_stage,$(call unstamp,$<),12_final)
	$(call top_closing_stage,flow/report_mode.tcl,12_final_shift,LEVEL=ohp_top MODE=shift)
	$(call top_closing_stage,flow/report_mode.tcl,12_final_mbist,LEVEL=ohp_top MODE=mbist)

$(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/12_final.odb: $(TOP_LAYOUT)/final.def ;

# GDS: the kit's cells and the SRAM under the routed DEF first, with the
# partitions left empty, then each partition's own GDS merged in their place
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(PORT_LAYOUT)/final.gds $(call stamp,flow/ohp_top/merge_gds.py flow/fill.py)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt \
	    --output $(TOP_LAYOUT)/final.lyt --reference-dir $(TOP_LAYOUT) --map-files $(KIT_DIR)/sg13g2.map \
	    --lef-files $(TECH_LEF) $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	    $(PORT_ROUTED)/ohp_port.lef
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)|ohp_port$$' klayout -zz -rd design_name=ohp_top -rd in_def=$< \
	    -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TOP_LAYOUT)/final.lyt -rd out_file=$(TOP_LAYOUT)/12_cells.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LAYOUT)/logs/13_gds.log 2>&1 \
	    || { tail -n 20 $(TOP_LAYOUT)/logs/13_gds.log; exit 1; }
	klayout -zz -r flow/ohp_top/merge_gds.py -rd in_gds=$(TOP_LAYOUT)/12_cells.gds -rd out_gds=$(TOP_LAYOUT)/13_merged.gds \
	    -rd partitions="$(PORT_LAYOUT)/final.gds" -rd allow_empty='$(SRAM_EMPTY_CELLS)' \
	    >> $(TOP_LAYOUT)/logs/13_gds.log 2>&1 \
	    || { tail -n 20 $(TOP_LAYOUT)/logs/13_gds.log; rm -f $@; exit 1; }
	@grep -h "ERROR\|orphan\|matching\|wrote\|from" $(TOP_LAYOUT)/logs/13_gds.log || true
	klayout -zz -r flow/fill.py -rd in_gds=$(TOP_LAYOUT)/13_merged.gds -rd out_gds=$@ \
	    -rd macros='RM_IHPSG13_.*' -rd layers=Activ -rd bounds=check \
	    -rd threads=$(THREADS) > $(TOP_LAYOUT)/logs/14_fill.log 2>&1 \
	    || { tail -n 20 $(TOP_LAYOUT)/logs/14_fill.log; rm -f $@; exit 1; }
	@sed -n '/density over/,/wrote/p' $(TOP_LAYOUT)/logs/14_fill.log
