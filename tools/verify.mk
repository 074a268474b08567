# Netlist checks: scan shift, four-state reset simulation and equivalence with the RTL

VERIFY_DIR ?= build/verify
VERIFY_THREADS ?= 4
EQUIV_BUDGET_S ?= 5400
SIMULATE := tools/simulate.sh
EQUIV_RUN := tools/equiv.sh
export VERIFY_DIR VERIFY_THREADS EQUIV_BUDGET_S

# DATABASE names the layout to check, by default the newer of the routed and the placed one.
layout_database = $(or $(DATABASE),$(firstword $(shell ls -t $(FLOW_DIR)/final.odb $(FLOW_DIR)/8_detail_place.odb 2>/dev/null)))
layout_netlist = $(VERIFY_DIR)/$(notdir $(basename $(layout_database))).v

.PHONY: scan-shift reset-sim reset-sim-netlist equiv equiv-synth equiv-layout

# scan shift through every chain of the layout's netlist
scan-shift: $(FLOW_DIR)/8_detail_place.stamp
	PNR_RUN="$(PNR_RUN)" SIMULATE=$(SIMULATE) FLOW_DIR=$(FLOW_DIR) scripts/scan_shift $(layout_database)

# no unknown control output after both resets
reset-sim:
	SIMULATE=$(SIMULATE) scripts/reset_sim

reset-sim-netlist: $(FLOW_DIR)/synth/synth.stamp
	SIMULATE=$(SIMULATE) scripts/reset_sim $(FLOW_DIR)/synth/lonato_rvr.v

# equivalence of the synthesized and the layout netlist with the RTL
define equiv_synth
$(EQUIV_RUN) $(VERIFY_DIR)/equiv_synth $(FLOW_DIR)/synth/lonato_rvr.v $(FLOW_DIR)/synth/stages
endef

define equiv_layout
DATABASE=$(layout_database) NETLIST=$(layout_netlist) $(PNR_RUN) scripts/write_netlist.tcl \
	> $(VERIFY_DIR)/equiv_netlist.log 2>&1 \
	&& $(EQUIV_RUN) --scan $(VERIFY_DIR)/equiv_layout $(layout_netlist) $(FLOW_DIR)/synth/stages
endef

equiv-synth: $(FLOW_DIR)/synth/synth.stamp
	$(equiv_synth)

equiv-layout: $(FLOW_DIR)/8_detail_place.stamp
	@mkdir -p $(VERIFY_DIR)
	$(equiv_layout)

# Both runs go one after the other to keep to the thread count, and the second runs even if the first fails.
equiv: $(FLOW_DIR)/8_detail_place.stamp
	@mkdir -p $(VERIFY_DIR)
	status=0; \
	$(equiv_synth) || status=1; \
	$(equiv_layout) || status=1; \
	exit $$status
