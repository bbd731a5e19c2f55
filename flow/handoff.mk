# Power intent and hand-off views of the top and the partition

HANDOFF := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF)/ohp_port
UPF_BUILD := $(BUILD)/upf
TOP_LAYOUT_DIR ?= $(TOP_LAYOUT)
PORT_LAYOUT_DIR ?= $(PORT_LAYOUT)
PORT_VIEWS_DIR ?= $(PORT_LAYOUT)/routed
TOP_UPF := upf/ohp_top.upf
CHECK_VIEW := python3 flow/handoff/check_view.py --top ohp_top
CHECK_PORT_VIEW := python3 flow/handoff/check_view.py --top ohp_port

# Plain constraints: one file a level, mode and corner
HANDOFF_MODES := func shift mbist
HANDOFF_SDC_LOGS := $(HANDOFF)/logs/sdc
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/sdc/ohp_top_$(mode)_$(corner).sdc))
HANDOFF_PORT_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PORT)/sdc/ohp_port_$(mode)_$(corner).sdc))

HANDOFF_PORT_VIEWS := $(addprefix $(HANDOFF_PORT)/ohp_port,.gds .lef .v .def .odb) \
                      $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_PORT)/ohp_port_$(corner).lib $(HANDOFF_PORT)/ohp_port_$(corner).spef) \
                      $(HANDOFF_PORT_SDCS)
HANDOFF_VIEWS := $(HANDOFF)/ohp_top.gds $(HANDOFF)/ohp_top.lef $(HANDOFF)/ohp_top.v $(HANDOFF)/ohp_top.upf \
                 $(HANDOFF)/ohp_top.def $(HANDOFF)/ohp_top.odb \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/ohp_top_$(corner).lib $(HANDOFF)/ohp_top_$(corner).spef) \
                 $(HANDOFF_SDCS) $(HANDOFF_PORT_VIEWS)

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
.PHONY: check-handoff-sdc check-handoff-sdc-fault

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

# Routed databases with their DEF. The database is read back in a layout
# session, whose figures must agree with the DEF.
# Session: level, database, more variables
define handoff_database
	mkdir -p $(HANDOFF)/logs
	RUN_DIR=$(HANDOFF)/logs THREADS=$(THREADS) LEVEL=$(1) DB=$(2) SUMMARY=$(HANDOFF)/logs/$(1).odb.txt $(3) \
	    $(LAYOUT_RUN) flow/handoff/database.tcl > $(HANDOFF)/logs/$(1).odb.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/$(1).odb.log; exit 1; }
endef

$(HANDOFF)/ohp_top.def: $(TOP_LAYOUT_DIR)/final.def $(HANDOFF)/ohp_top.v
	cp $< $@
	$(CHECK_VIEW) def $@ --netlist $(HANDOFF)/ohp_top.v

$(HANDOFF)/ohp_top.odb: $(TOP_LAYOUT_DIR)/12_final.odb $(HANDOFF)/ohp_top.def flow/handoff/database.tcl \
                        $(HANDOFF_PORT)/ohp_port.lef $(HANDOFF_PORT)/ohp_port_slow.lib
	cp $< $@
	$(call handoff_database,ohp_top,$@,PARTITION_LEF=$(HANDOFF_PORT)/ohp_port.lef PARTITION_LIB=$(HANDOFF_PORT)/ohp_port_slow.lib)
	$(CHECK_VIEW) odb $@ --summary $(HANDOFF)/logs/ohp_top.odb.txt --layout $(HANDOFF)/ohp_top.def

# The partition's own views, copied from its layout and its routed views
$(HANDOFF_PORT)/ohp_port.gds: $(PORT_LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(CHECK_PORT_VIEW) gds $@

$(HANDOFF_PORT)/ohp_port.v: $(PORT_LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@
	$(CHECK_PORT_VIEW) verilog $@

$(HANDOFF_PORT)/ohp_port.lef: $(PORT_VIEWS_DIR)/ohp_port.lef $(HANDOFF_PORT)/ohp_port.v
	cp $< $@
	$(CHECK_PORT_VIEW) lef $@ --netlist $(HANDOFF_PORT)/ohp_port.v

$(HANDOFF_PORT)/ohp_port_%.lib: $(PORT_VIEWS_DIR)/ohp_port_%.lib $(HANDOFF_PORT)/ohp_port.v
	cp $< $@
	$(CHECK_PORT_VIEW) lib $@ --netlist $(HANDOFF_PORT)/ohp_port.v

# Each corner's SPEF is written in the session of its Liberty view.
$(HANDOFF_PORT)/ohp_port_%.spef: $(PORT_VIEWS_DIR)/ohp_port_%.lib
	mkdir -p $(@D)
	cp $(PORT_VIEWS_DIR)/ohp_port_$*.spef $@
	$(CHECK_PORT_VIEW) spef $@

$(HANDOFF_PORT)/ohp_port.def: $(PORT_LAYOUT_DIR)/final.def $(HANDOFF_PORT)/ohp_port.v
	cp $< $@
	$(CHECK_PORT_VIEW) def $@ --netlist $(HANDOFF_PORT)/ohp_port.v

$(HANDOFF_PORT)/ohp_port.odb: $(PORT_LAYOUT_DIR)/12_final.odb $(HANDOFF_PORT)/ohp_port.def flow/handoff/database.tcl
	cp $< $@
	$(call handoff_database,ohp_port,$@)
	$(CHECK_PORT_VIEW) odb $@ --summary $(HANDOFF)/logs/ohp_port.odb.txt --layout $(HANDOFF_PORT)/ohp_port.def

# Plain constraints
# A session on the hand-off views reads the project's mode file after the
# clock tree and writes it out plain. A second session, in its log folder
# and with absolute paths alone, reads the plain file with the same views
# and the kit, and the two must time every endpoint alike.

# Session: role, level, mode, corner, SDC, figures, more variables
TOP_SESSION_VIEWS = PARTITION_LEF=$(abspath $(HANDOFF_PORT)/ohp_port.lef) PARTITION_LIB=$(abspath $(HANDOFF_PORT)/ohp_port_slow.lib)
mode_session = mkdir -p $(HANDOFF_SDC_LOGS) && cd $(abspath $(HANDOFF_SDC_LOGS)) && \
    RUN_DIR=$(abspath $(HANDOFF_SDC_LOGS)) THREADS=$(THREADS) ROLE=$(1) LEVEL=$(2) MODE=$(3) CORNER=$(4) \
    SDC=$(abspath $(5)) FIGURES=$(abspath $(6)) VIEWS=$(abspath $(if $(filter ohp_port,$(2)),$(HANDOFF_PORT),$(HANDOFF))) \
    $(if $(filter ohp_top,$(2)),$(TOP_SESSION_VIEWS)) $(7) $(LAYOUT_RUN) $(CURDIR)/flow/handoff/mode_timing.tcl \
    > $(abspath $(6)).log 2>&1 || { tail -n 20 $(abspath $(6)).log; exit 1; }

# Comparison: level, mode, corner, figures under the hand-off SDC, result
compare_mode = python3 flow/handoff/compare_timing.py $(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).project.tsv $(4).tsv \
    --label "$(1) $(2) $(3)" > $(5) 2>&1

HANDOFF_TIMING_SCRIPTS := flow/handoff/mode_timing.tcl flow/handoff/compare_timing.py flow/handoff/check_view.py

# Level, mode, corner, folder of the level's views, views of other levels
define plain_sdc_rule
$(4)/sdc/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc constraints/$(1)_interfaces.sdc $(4)/$(1).v \
        $(4)/$(1)_$(3).spef $(5) $(HANDOFF_TIMING_SCRIPTS) $(PORT_SCRIPTS) $(TOP_SCRIPTS)
	mkdir -p $$(@D)
	$$(call mode_session,project,$(1),$(2),$(3),$$<,$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).project,PLAIN_SDC=$$(abspath $$@))
	python3 flow/handoff/check_view.py --top $(1) sdc $$@
	$$(call mode_session,handoff,$(1),$(2),$(3),$$@,$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).handoff)
	$$(call compare_mode,$(1),$(2),$(3),$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).handoff,$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).compare) \
	    || { cat $(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).compare; exit 1; }
	cat $(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).compare
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call plain_sdc_rule,ohp_top,$(mode),$(corner),$(HANDOFF),\
        $(HANDOFF_PORT)/ohp_port.lef $(HANDOFF_PORT)/ohp_port_$(corner).lib))\
    $(eval $(call plain_sdc_rule,ohp_port,$(mode),$(corner),$(HANDOFF_PORT)))))

check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_PORT_SDCS)
	cat $(foreach sdc,$^,$(HANDOFF_SDC_LOGS)/$(basename $(notdir $(sdc))).compare)

# The comparison must fail on a copy of the functional SDC at the slow
# corner without dsc0_sof's output delay, the stand-alone session on the
# project's own mode file, which sources its procedures, and the plain
# check on that file too.
SDC_FAULT := $(HANDOFF)/logs/fault/sdc
check-handoff-sdc-fault: $(HANDOFF)/sdc/ohp_top_func_slow.sdc
	rm -rf $(SDC_FAULT)
	mkdir -p $(SDC_FAULT)
	grep -v '^set_output_delay .*\[get_ports {dsc0_sof}\]$$' $< > $(SDC_FAULT)/ohp_top_func_slow.sdc
	test $$(( $$(wc -l < $<) - $$(wc -l < $(SDC_FAULT)/ohp_top_func_slow.sdc) )) -eq 2
	$(call mode_session,handoff,ohp_top,func,slow,$(SDC_FAULT)/ohp_top_func_slow.sdc,$(SDC_FAULT)/dropped)
	if $(call compare_mode,ohp_top,func,slow,$(SDC_FAULT)/dropped,$(SDC_FAULT)/dropped.compare); then \
	    echo "the comparison passed an SDC without the output delay of dsc0_sof"; exit 1; \
	fi
	grep -q "unconstrained endpoints dsc0_sof" $(SDC_FAULT)/dropped.compare
	cat $(SDC_FAULT)/dropped.compare
	cp constraints/ohp_top_func.sdc constraints/ohp_top_interfaces.sdc $(SDC_FAULT)/
	if ( $(call mode_session,handoff,ohp_top,func,slow,$(SDC_FAULT)/ohp_top_func.sdc,$(SDC_FAULT)/sourcing) ) \
	        > /dev/null; then \
	    echo "the stand-alone session read a mode file that sources"; exit 1; \
	fi
	grep -h "the hand-off SDC sources" $(SDC_FAULT)/sourcing.log
	if $(CHECK_VIEW) sdc $(SDC_FAULT)/ohp_top_func.sdc 2> $(SDC_FAULT)/check.log; then \
	    echo "the plain check passed a mode file with variables"; exit 1; \
	fi
	cat $(SDC_FAULT)/check.log

# Copies of the project's mode files from earlier hand-offs are removed
# first, or the manifest check finds them unlisted.
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/check_view.py
	rm -f $(addprefix $(HANDOFF)/sdc/,$(notdir $(TOP_CONSTRAINTS)))
	{ echo "ohp_top hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with local changes')"; \
	  echo "layout $(TOP_LAYOUT_DIR), partition layout $(PORT_LAYOUT_DIR) and views $(PORT_VIEWS_DIR)"; \
	  echo; \
	  for view in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); do \
	      echo "$$(sha256sum < $(HANDOFF)/$$view | cut -d ' ' -f 1) $$(stat -c %s $(HANDOFF)/$$view) $$view"; \
	  done; } > $@
	$(CHECK_VIEW) manifest $@
	@cat $@

# The Liberty check must fail on a copy of a model that lost one port, and
# the plain constraints' checks on their faults.
check-handoff-fault: $(HANDOFF)/ohp_top_slow.lib $(HANDOFF)/ohp_top.v check-handoff-sdc-fault
	mkdir -p $(HANDOFF)/logs/fault
	sed 's/pin("irq")/pin("irq_lost")/' $< > $(HANDOFF)/logs/fault/ohp_top_slow.lib
	if $(CHECK_VIEW) lib $(HANDOFF)/logs/fault/ohp_top_slow.lib --netlist $(HANDOFF)/ohp_top.v \
	        > $(HANDOFF)/logs/fault/check.log 2>&1; then \
	    echo "the Liberty check passed a model without irq"; exit 1; \
	fi
	grep "such as irq" $(HANDOFF)/logs/fault/check.log
