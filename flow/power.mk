# Power breakdown of the signed-off layouts, at the typical corner

POWER_PORT_SIGNOFF ?= $(BUILD)/signoff/ohp_port.full
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/ohp_top.full
POWER_PORT_LAYOUT ?= $(PORT_LAYOUT)
POWER_TOP_LAYOUT ?= $(TOP_LAYOUT)
POWER_TABLES ?= runs
POWER_DIR := $(BUILD)/power

POWER_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
              $(POWER_PORT_LAYOUT)/routed/ohp_port_typ.lib

# Tables from two sign-off folders: partition, top, output folder
define power_tables
	python3 flow/power_breakdown.py --port-signoff $(1) --top-signoff $(2) \
	    --port-netlist $(POWER_PORT_LAYOUT)/final.v --top-netlist $(POWER_TOP_LAYOUT)/final.v \
	    $(addprefix --liberty ,$(POWER_LIBS)) --port-flow $(POWER_DIR)/ohp_port --top-flow $(POWER_DIR)/ohp_top \
	    --command "make power-breakdown (flow/power_breakdown.py)" --out $(3)
endef

# The flow's own report on the final database and extraction: level,
# layout folder, SDC, activity file, output folder, more variables
power_session = RUN_DIR=$(5) LEVEL=$(1) LAYOUT_DB=$(2)/12_final.odb SPEF=$(2)/12_final/nominal.spef SDC=$(3) \
                ACTIVITY=$(4) THREADS=$(THREADS) $(6) $(LAYOUT_RUN) flow/power_report.tcl > $(5)/session.log 2>&1

define power_report
	mkdir -p $(@D)
	$(call power_session,$(1),$(2),$(3),$(4)/activity/activity.tcl,$(@D),$(5)) \
	    || { tail -n 20 $(@D)/session.log; exit 1; }
	@grep -h "^Activity:" $(@D)/session.log
endef

.PHONY: power-breakdown power-breakdown-fault

power-breakdown: $(POWER_DIR)/ohp_port/report_power.txt $(POWER_DIR)/ohp_top/report_power.txt \
                 flow/power_breakdown.py
	$(call power_tables,$(POWER_PORT_SIGNOFF),$(POWER_TOP_SIGNOFF),$(POWER_TABLES))

$(POWER_DIR)/ohp_port/report_power.txt: flow/power_report.tcl $(POWER_PORT_LAYOUT)/12_final.odb \
                                        $(POWER_PORT_SIGNOFF)/activity/activity.tcl $(PORT_CONSTRAINTS)
	$(call power_report,ohp_port,$(POWER_PORT_LAYOUT),$(PORT_SDC),$(POWER_PORT_SIGNOFF))

$(POWER_DIR)/ohp_top/report_power.txt: flow/power_report.tcl $(POWER_TOP_LAYOUT)/12_final.odb \
                                       $(POWER_TOP_SIGNOFF)/activity/activity.tcl $(TOP_CONSTRAINTS)
	$(call power_report,ohp_top,$(POWER_TOP_LAYOUT),$(TOP_SDC),$(POWER_TOP_SIGNOFF),\
	    PARTITION_LEF=$(POWER_PORT_LAYOUT)/routed/ohp_port.lef PARTITION_LIB=$(POWER_PORT_LAYOUT)/routed/ohp_port_slow.lib)

# The breakdown must fail on a partition table that lost one register's row,
# and on one whose framer registers lost their internal power, which the
# groups no longer add up to. The flow's report must fail on an activity
# file without that register's D pin.
POWER_FAULT := $(POWER_DIR)/fault
POWER_FAULT_REGISTER := u_rx_path.u_framer.encoded_position[0]$$_DFF_PP0_

power-breakdown-fault: $(POWER_DIR)/ohp_port/report_power.txt $(POWER_DIR)/ohp_top/report_power.txt
	rm -rf $(POWER_FAULT)
	for case in missing framer; do \
	    mkdir -p $(POWER_FAULT)/$$case/power; \
	    ln -s $(abspath $(POWER_PORT_SIGNOFF))/activity $(POWER_FAULT)/$$case/activity; \
	    ln -s $(abspath $(POWER_PORT_SIGNOFF))/report.json $(POWER_FAULT)/$$case/report.json; \
	done
	awk -F '\t' '$$1 != "$(POWER_FAULT_REGISTER)"' $(POWER_PORT_SIGNOFF)/power/instances.tsv \
	    > $(POWER_FAULT)/missing/power/instances.tsv
	test $$(wc -l < $(POWER_FAULT)/missing/power/instances.tsv) -eq $$(($$(wc -l < $(POWER_PORT_SIGNOFF)/power/instances.tsv) - 1))
	awk -F '\t' -v OFS='\t' '$$1 ~ /^u_rx_path\.u_framer\./ && $$2 ~ /^sg13g2_sdf/ { $$3 = 0; $$6 = $$4 + $$5 } { print }' \
	    $(POWER_PORT_SIGNOFF)/power/instances.tsv > $(POWER_FAULT)/framer/power/instances.tsv
	for case in missing framer; do \
	    if ( $(call power_tables,$(POWER_FAULT)/$$case,$(POWER_TOP_SIGNOFF),$(POWER_FAULT)/$$case/tables) ) \
	            > $(POWER_FAULT)/$$case/run.log 2>&1; then \
	        echo "the power breakdown took the $$case table"; exit 1; \
	    fi; \
	done
	grep -F 'FAIL ohp_port: $(POWER_FAULT_REGISTER) is in the netlist but not in the power table' $(POWER_FAULT)/missing/run.log
	grep "^FAIL ohp_port: groups add up to" $(POWER_FAULT)/framer/run.log
	mkdir -p $(POWER_FAULT)/activity
	grep -vF '$(subst [,\[,$(subst ],\],$(subst $$,\$$,$(POWER_FAULT_REGISTER)))).D)' \
	    $(POWER_PORT_SIGNOFF)/activity/activity.tcl > $(POWER_FAULT)/activity/activity.tcl
	test $$(wc -l < $(POWER_FAULT)/activity/activity.tcl) -eq $$(($$(wc -l < $(POWER_PORT_SIGNOFF)/activity/activity.tcl) - 1))
	if $(call power_session,ohp_port,$(POWER_PORT_LAYOUT),$(PORT_SDC),$(POWER_FAULT)/activity/activity.tcl,$(POWER_FAULT)/activity); then \
	    echo "the flow's power report took an activity file without a pin"; exit 1; \
	fi
	grep -F 'Activity not from the file: $(POWER_FAULT_REGISTER)/D' $(POWER_FAULT)/activity/session.log
