# Power intent and hand-off views of the top

HANDOFF := $(BUILD)/handoff
UPF_BUILD := $(BUILD)/upf
TOP_LAYOUT_DIR ?= $(TOP_LAYOUT)
PORT_VIEWS_DIR ?= $(PORT_LAYOUT)/routed
TOP_UPF := upf/ohp_top.upf
CHECK_VIEW := python3 flow/handoff/check_view.py --top ohp_top

# Mode files and the files that they source from the constraints folder.
# The interfaces file also sources the sign-off's SDC procedures by their
# installed path, which the receiving team must have or replace.
HANDOFF_SDC_SOURCES := $(TOP_CONSTRAINTS)
HANDOFF_SDCS := $(addprefix $(HANDOFF)/sdc/,$(notdir $(HANDOFF_SDC_SOURCES)))

HANDOFF_VIEWS := $(HANDOFF)/ohp_top.gds $(HANDOFF)/ohp_top.lef $(HANDOFF)/ohp_top.v $(HANDOFF)/ohp_top.upf \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/ohp_top_$(corner).lib $(HANDOFF)/ohp_top_$(corner).spef) \
                 $(HANDOFF_SDCS)

# One layout session on the final top: script, log name, variables
define handoff_session
	mkdir -p $(HANDOFF)/logs
	RUN_DIR=$(HANDOFF)/logs THREADS=$(THREADS) TOP_DB=$(TOP_LAYOUT_DIR)/12_final.odb \
	    PARTITION_LEF=$(PORT_VIEWS_DIR)/ohp_port.lef PARTITION_LIB=$(PORT_VIEWS_DIR)/ohp_port_slow.lib $(3) \
	    $(LAYOUT_RUN) $(1) > $(HANDOFF)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(HANDOFF)/logs/$(2).log; exit 1; }
endef

# The power intent read on a netlist: UPF, netlist, output folder, script
upf_check = mkdir -p $(3) && RUN_DIR=$(3) THREADS=$(THREADS) UPF=$(1) NETLIST=$(2) TOP_RTL=rtl/ohp_top.sv \
    PARTITION_LEF=$(PORT_VIEWS_DIR)/ohp_port.lef PARTITION_LIB=$(PORT_VIEWS_DIR)/ohp_port_slow.lib \
    $(LAYOUT_RUN) flow/handoff/$(4).tcl > $(3)/$(4).log 2>&1

define upf_session
	$(call upf_check,$(1),$(2),$(3),$(4)) \
	    || { grep -h "^power domains:\|^isolation strategies:\|^clamp cells:\|rror" $(3)/$(4).log | head -n 40; exit 1; }
	@grep -h "^UPF:\|^Clamps:" $(3)/$(4).log
endef

.PHONY: handoff check-upf check-upf-fault check-clamps check-clamps-fault check-handoff-fault

# Power intent
check-upf: $(TOP_UPF) $(TOP_LAYOUT_DIR)/final.v $(PORT_VIEWS_DIR)/ohp_port.lef
	$(call upf_session,$(TOP_UPF),$(TOP_LAYOUT_DIR)/final.v,$(UPF_BUILD),check_upf)

# The check must fail on a copy whose switched domain names a partition
# that the top does not have.
check-upf-fault: $(TOP_UPF) $(TOP_LAYOUT_DIR)/final.v $(PORT_VIEWS_DIR)/ohp_port.lef
	mkdir -p $(UPF_BUILD)/fault
	sed 's/-elements {u_port2 u_port3}/-elements {u_port2 u_port9}/' $(TOP_UPF) > $(UPF_BUILD)/fault/ohp_top.upf
	grep -q u_port9 $(UPF_BUILD)/fault/ohp_top.upf
	if $(call upf_check,$(UPF_BUILD)/fault/ohp_top.upf,$(TOP_LAYOUT_DIR)/final.v,$(UPF_BUILD)/fault,check_upf); then \
	    echo "the UPF check passed a domain of a missing instance"; exit 1; \
	fi
	grep "names u_port9, which is no instance" $(UPF_BUILD)/fault/check_upf.log

# Every output crossing of the switched domain on a clamp cell of its strategy
check-clamps: $(TOP_UPF) $(TOP_LAYOUT_DIR)/final.v $(PORT_VIEWS_DIR)/ohp_port.lef
	$(call upf_session,$(TOP_UPF),$(TOP_LAYOUT_DIR)/final.v,$(UPF_BUILD)/clamps,check_clamps)

# The clamp check must pass on the synthesized netlist and fail on a copy
# in which one clamp of port 2 became a three-input gate, as repair does.
CLAMP_FAULT := $(UPF_BUILD)/clamps-fault
check-clamps-fault: $(TOP_UPF) $(TOP_NETLIST) $(PORT_VIEWS_DIR)/ohp_port.lef
	$(call upf_session,$(TOP_UPF),$(TOP_NETLIST),$(CLAMP_FAULT)/synth,check_clamps)
	sed 's/^\( *\)sg13g2_and2_1 \(\\g_isolation\[2\]\.g_clamp\.u_clamp_and\.g_bit\[0\]\.u_cell \)/\1sg13g2_and3_1 \2/' \
	    $(TOP_NETLIST) > $(CLAMP_FAULT)/ohp_top.v
	grep -q 'sg13g2_and3_1 .g_isolation.2..g_clamp' $(CLAMP_FAULT)/ohp_top.v
	if $(call upf_check,$(TOP_UPF),$(CLAMP_FAULT)/ohp_top.v,$(CLAMP_FAULT),check_clamps); then \
	    echo "the clamp check passed a clamp of the wrong cell"; exit 1; \
	fi
	grep "u_port2/mbist_fail drives .*(sg13g2_and3_1)" $(CLAMP_FAULT)/check_clamps.log

# Hand-off views
handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/ohp_top.gds: $(TOP_LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(CHECK_VIEW) gds $@

$(HANDOFF)/ohp_top.v: $(TOP_LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@
	$(CHECK_VIEW) verilog $@

$(HANDOFF)/ohp_top.upf: $(TOP_UPF) $(HANDOFF)/ohp_top.v flow/handoff/check_upf.tcl
	cp $< $@
	$(CHECK_VIEW) upf $@
	$(call upf_session,$@,$(HANDOFF)/ohp_top.v,$(HANDOFF)/logs,check_upf)

$(HANDOFF)/ohp_top.lef: flow/handoff/abstract.tcl $(TOP_LAYOUT_DIR)/final.def $(PORT_VIEWS_DIR)/ohp_port.lef \
                        $(HANDOFF)/ohp_top.v $(TOP_SCRIPTS)
	$(call handoff_session,$<,abstract,LEF=$@)
	$(CHECK_VIEW) lef $@ --netlist $(HANDOFF)/ohp_top.v

# Each corner in a session of its own, with the partitions' views of that
# corner
$(HANDOFF)/ohp_top_%.lib $(HANDOFF)/ohp_top_%.spef: flow/handoff/corner.tcl $(TOP_LAYOUT_DIR)/final.def \
        $(PORT_VIEWS_DIR)/ohp_port.lef $(PORT_VIEWS_DIR)/ohp_port_%.lib $(HANDOFF)/ohp_top.v \
        $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)
	$(call handoff_session,$<,corner_$*,CORNER=$* VIEW_DIR=$(HANDOFF) SDC=$(TOP_SDC))
	$(CHECK_VIEW) spef $(HANDOFF)/ohp_top_$*.spef
	$(CHECK_VIEW) lib $(HANDOFF)/ohp_top_$*.lib --netlist $(HANDOFF)/ohp_top.v

# The mode files keep their sources beside them, as they name them.
$(HANDOFF_SDCS) &: $(HANDOFF_SDC_SOURCES)
	mkdir -p $(HANDOFF)/sdc
	cp $^ $(HANDOFF)/sdc/
	for sdc in $(filter %.sdc,$(HANDOFF_SDCS)); do $(CHECK_VIEW) sdc $$sdc || exit 1; done

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/check_view.py
	{ echo "ohp_top hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with local changes')"; \
	  echo "layout $(TOP_LAYOUT_DIR), partition views $(PORT_VIEWS_DIR)"; \
	  echo; \
	  for view in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); do \
	      echo "$$(sha256sum < $(HANDOFF)/$$view | cut -d ' ' -f 1) $$(stat -c %s $(HANDOFF)/$$view) $$view"; \
	  done; } > $@
	$(CHECK_VIEW) manifest $@
	@cat $@

# The Liberty check must fail on a copy of a model that lost one port.
check-handoff-fault: $(HANDOFF)/ohp_top_slow.lib $(HANDOFF)/ohp_top.v
	mkdir -p $(HANDOFF)/logs/fault
	sed 's/pin("irq")/pin("irq_lost")/' $< > $(HANDOFF)/logs/fault/ohp_top_slow.lib
	if $(CHECK_VIEW) lib $(HANDOFF)/logs/fault/ohp_top_slow.lib --netlist $(HANDOFF)/ohp_top.v \
	        > $(HANDOFF)/logs/fault/check.log 2>&1; then \
	    echo "the Liberty check passed a model without irq"; exit 1; \
	fi
	grep "such as irq" $(HANDOFF)/logs/fault/check.log
