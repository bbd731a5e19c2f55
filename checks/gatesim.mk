# Gate-level simulation of the routed netlists: scan shift, reset from X, and
# ports 2 and 3 unpowered

TOP_FINAL_NETLIST ?= $(BUILD)/ohp_top/layout/final.v
PORT_FINAL_NETLIST ?= $(BUILD)/ohp_port/layout/final.v
GATESIM_BUILD ?= $(BUILD)/gatesim
GATESIM_OUT ?= $(GATESIM_BUILD)
GATESIM_TIMEOUT ?= 900

GATESIM_DIR := checks/gatesim
GATESIM_FAULTS := $(GATESIM_BUILD)/faults

GATESIM_MODELS := $(SIM_MODELS)

GATESIM = timeout $(GATESIM_TIMEOUT) env SIMULATOR=$(SIMULATOR) THREADS=$(THREADS) tools/gatesim.sh
GATESIM_NETLISTS = $(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST)
GATESIM_READ = --top $(TOP_FINAL_NETLIST) --partition $(PORT_FINAL_NETLIST) --models $(GATESIM_MODELS)

# Runs the simulator on one testbench: name, run folder, extra words
define gatesim_run
	$(GATESIM) $(1)_tb $(2)/sim.log include=$(GATESIM_DIR) include=$(2) $(3) \
	    $(GATESIM_MODELS) $(GATESIM_NETLISTS) $(GATESIM_DIR)/$(1)_tb.sv \
	    || { tail -n 30 $(2)/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(2)/sim.log || { tail -n 30 $(2)/sim.log; exit 1; }
endef

.PHONY: gatesim gatesim-netlists gatesim-scan gatesim-reset gatesim-unpowered
.PHONY: gatesim-faults gatesim-scan-fault gatesim-reset-fault gatesim-unpowered-fault

gatesim: gatesim-scan gatesim-reset gatesim-unpowered

gatesim-netlists:
	@for netlist in $(GATESIM_NETLISTS); do \
	    test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	done

# Chain lengths come from the netlist, through the SCD and SCE pins
gatesim-scan: gatesim-netlists
	mkdir -p $(GATESIM_OUT)/scan
	python3 $(GATESIM_DIR)/scan_chains.py $(GATESIM_READ) \
	    --plusargs $(GATESIM_OUT)/scan/chains.f --report $(GATESIM_OUT)/scan/chains.rpt
	$(call gatesim_run,scan,$(GATESIM_OUT)/scan,plusargs=$(GATESIM_OUT)/scan/chains.f)
	grep '^chain .* ok$$' $(GATESIM_OUT)/scan/sim.log

gatesim-reset: gatesim-netlists
	mkdir -p $(GATESIM_OUT)/reset
	python3 $(GATESIM_DIR)/probes.py $(GATESIM_READ) --out $(GATESIM_OUT)/reset/probes.svh
	$(call gatesim_run,reset,$(GATESIM_OUT)/reset)
	grep -E 'edges checked|flops with reset' $(GATESIM_OUT)/reset/sim.log

# One run of the unpowered bench: run name, extra words. The run's status is
# kept and judged after both runs, so that a failing run still gets compared.
define gatesim_clamped_run
	rm -f $(GATESIM_OUT)/$(1)/status $(GATESIM_OUT)/$(1)/unknown_registers.txt $(GATESIM_OUT)/$(1)/net_values.txt
	$(GATESIM) unpowered_tb $(GATESIM_OUT)/$(1)/sim.log include=$(GATESIM_DIR) include=$(GATESIM_OUT)/unpowered \
	    $(GATESIM_MODELS) $(GATESIM_NETLISTS) $(GATESIM_DIR)/unpowered_tb.sv +state=$(GATESIM_OUT)/$(1) $(2); \
	    echo $$? > $(GATESIM_OUT)/$(1)/status
endef

# Ports 2 and 3 clamped, once unpowered (X from time 0) and once powered: every
# top register must end known in both runs
gatesim-unpowered: gatesim-netlists
	mkdir -p $(GATESIM_OUT)/unpowered $(GATESIM_OUT)/powered
	python3 $(GATESIM_DIR)/probes.py $(GATESIM_READ) --unpowered u_port2 u_port3 --registers \
	    --out $(GATESIM_OUT)/unpowered/probes.svh
	$(call gatesim_clamped_run,unpowered)
	$(call gatesim_clamped_run,powered,+powered)
	failed=0; \
	for run in unpowered powered; do \
	    log=$(GATESIM_OUT)/$$run/sim.log; \
	    status=$$(cat $(GATESIM_OUT)/$$run/status 2>/dev/null || echo missing); \
	    grep -E '^(after|port [01]:|MBIST_STATUS|LOG_STATUS|[a-z]+ run:|[0-9]+ core edges)' $$log; \
	    if [ "$$status" != 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	        echo "$$run run failed, status $$status:"; \
	        grep -q '^BENCH FAIL' $$log || tail -n 20 $$log; \
	        grep -E '^(FAIL|apb:)' $$log | head -n 20; \
	        failed=1; \
	    fi; \
	done; \
	python3 $(GATESIM_DIR)/probes.py $(GATESIM_READ) --unpowered u_port2 u_port3 \
	    --report $(GATESIM_OUT)/unpowered $(GATESIM_OUT)/powered \
	    --nets $(GATESIM_OUT)/unpowered/net_names.txt --report-out $(GATESIM_OUT)/unpowered/registers.rpt \
	    || failed=1; \
	exit $$failed

# Each check must fail on a broken copy of the netlist: fault name, check,
# netlist variable, broken netlist, evidence in the log
define gatesim_fault
	mkdir -p $(GATESIM_FAULTS)/$(1)
	python3 $(GATESIM_DIR)/break_netlist.py $(1) $($(3)) $(GATESIM_FAULTS)/$(1)/final.v \
	    --models $(GATESIM_MODELS) --partition $(PORT_FINAL_NETLIST)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) $(3)=$(GATESIM_FAULTS)/$(1)/final.v GATESIM_OUT=$(GATESIM_FAULTS)/$(1) \
	        > $(GATESIM_FAULTS)/$(1)/check.log 2>&1; then \
	    echo "$(2) passed a netlist with the fault $(1)"; exit 1; \
	fi
	grep -m 5 -E '$(4)' $(GATESIM_FAULTS)/$(1)/check.log
endef

# Two scan inputs swapped: the trace finds flops cut off from their chain, or
# chains that end on the wrong scan_out.
# Port 2 reset by its software reset bit in test mode: its chains unload zeros.
# A spare flop renamed out of the spares: a flop without scan off the chains.
gatesim-scan-fault: gatesim-netlists
	$(call gatesim_fault,swap-scan,gatesim-scan,TOP_FINAL_NETLIST,^FAULT )
	$(call gatesim_fault,port-reset,gatesim-scan,TOP_FINAL_NETLIST,^chain [45] .*FAIL)
	$(call gatesim_fault,stray-spare,gatesim-scan,TOP_FINAL_NETLIST,^FAULT top: 1 flops without scan)

# sel_switch[0] from a flop without reset that never loads
gatesim-reset-fault: gatesim-netlists
	$(call gatesim_fault,no-reset,gatesim-reset,TOP_FINAL_NETLIST,unknown sel_switch)

# The clamp cell on port 2's mbist_done left open: a flop with reset goes X
# in the unpowered run alone, so the two runs differ as well.
# The clamp on port 2's mbist_fail left open and the reset taken off its
# capture register: only the rule on every top register sees it.
# A register without reset that never loads: unknown in both runs alike.
gatesim-unpowered-fault: gatesim-netlists
	$(call gatesim_fault,open-clamp,gatesim-unpowered,TOP_FINAL_NETLIST,^FAIL .*flops with reset unknown)
	grep -E '^(known in powered only|unpowered and powered differ)' $(GATESIM_FAULTS)/open-clamp/check.log
	$(call gatesim_fault,open-clamp-no-reset,gatesim-unpowered,TOP_FINAL_NETLIST,^unknown in unpowered: cap_mbist_fail)
	! grep '^FAIL .*flops with reset unknown' $(GATESIM_FAULTS)/open-clamp-no-reset/check.log
	$(call gatesim_fault,unloaded,gatesim-unpowered,TOP_FINAL_NETLIST,^unknown in .*holds its own X)
	grep 'know the same' $(GATESIM_FAULTS)/unloaded/check.log

gatesim-faults: gatesim-scan-fault gatesim-reset-fault gatesim-unpowered-fault
