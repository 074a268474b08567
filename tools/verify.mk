# Netlist checks: scan shift, four-state reset simulation and equivalence with the RTL, of the layout that
# LAYOUT names (the Makefile sets LAYOUT_DIR, ROUTED, LAYOUT_SYNTH, LAYOUT_RTL, LAYOUT_ID and VERIFY_DIR from it)

VERIFY_THREADS ?= 4
EQUIV_BUDGET_S ?= 5400
SIMULATE := tools/simulate.sh
EQUIV_RUN := tools/equiv.sh
export VERIFY_DIR VERIFY_THREADS EQUIV_BUDGET_S

# DATABASE names the layout to check, by default the routed one.
layout_database = $(or $(DATABASE),$(LAYOUT_DIR)/final.odb)
layout_netlist = $(VERIFY_DIR)/$(notdir $(basename $(layout_database))).v

.PHONY: scan-shift reset-sim reset-sim-netlist equiv equiv-synth equiv-layout

# scan shift through every chain of the layout's netlist
scan-shift: $(ROUTED)
	PNR_RUN="$(PNR_RUN)" SIMULATE=$(SIMULATE) FLOW_DIR=$(LAYOUT_DIR) scripts/scan_shift $(layout_database)

# no unknown control output after both resets, in the RTL and in the routed netlist
reset-sim: $(ROUTED)
	@mkdir -p $(VERIFY_DIR)
	RTL_LIST=$(LAYOUT_RTL) EXPECTED_ID=$(LAYOUT_ID) SIMULATE=$(SIMULATE) scripts/reset_sim
	DATABASE=$(layout_database) NETLIST=$(VERIFY_DIR)/reset_netlist.v $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(VERIFY_DIR)/reset_netlist.log 2>&1
	RTL_LIST=$(LAYOUT_RTL) EXPECTED_ID=$(LAYOUT_ID) SIMULATE=$(SIMULATE) scripts/reset_sim $(VERIFY_DIR)/reset_netlist.v

reset-sim-netlist: $(LAYOUT_SYNTH)/synth.stamp
	RTL_LIST=$(LAYOUT_RTL) EXPECTED_ID=$(LAYOUT_ID) SIMULATE=$(SIMULATE) scripts/reset_sim $(LAYOUT_SYNTH)/lonato_rvr.v

# equivalence of the synthesized and the layout netlist with the RTL
define equiv_synth
RTL_LIST=$(LAYOUT_RTL) $(EQUIV_RUN) $(VERIFY_DIR)/equiv_synth $(LAYOUT_SYNTH)/lonato_rvr.v $(LAYOUT_SYNTH)/stages
endef

define equiv_layout
DATABASE=$(layout_database) NETLIST=$(layout_netlist) $(PNR_RUN) scripts/write_netlist.tcl \
	> $(VERIFY_DIR)/equiv_netlist.log 2>&1 \
	&& RTL_LIST=$(LAYOUT_RTL) $(EQUIV_RUN) --scan $(VERIFY_DIR)/equiv_layout $(layout_netlist) $(LAYOUT_SYNTH)/stages
endef

equiv-synth: $(LAYOUT_SYNTH)/synth.stamp
	@mkdir -p $(VERIFY_DIR)
	$(equiv_synth)

equiv-layout: $(ROUTED)
	@mkdir -p $(VERIFY_DIR)
	$(equiv_layout)

# Both runs go one after the other to keep to the thread count, and the second runs even if the first fails.
equiv: $(ROUTED) $(LAYOUT_SYNTH)/synth.stamp
	@mkdir -p $(VERIFY_DIR)
	status=0; \
	$(equiv_synth) || status=1; \
	$(equiv_layout) || status=1; \
	exit $$status
