# Lonato-RVR build

THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= rtl/files.f
KIT_DIR := build/kit
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

include tools/tools.mk

export THREADS FLOW_DIR

STAMP := $(PYTHON) flow/stamp.py
KIT := $(KIT_DIR)/kit.tcl
COMMON := --in flow/common.tcl --in flow/settings.tcl --in flow/layer_rc.tcl --in $(KIT)
CONSTRAINTS := --in constraints/flow.sdc --in constraints/func.sdc

.PHONY: all kit synth floorplan place image check signoff-early ties cts groute route gds final \
	insertion clock-slew rc-correlation margins tm2-spacing feed-points stage-table congestion-map tightenings views picture signoff \
	reset-crossings spares base-layers FORCE
all: compact

# kit set-up
kit: $(KIT_DIR)/kit.stamp
$(KIT_DIR)/kit.stamp: FORCE
	@$(STAMP) $@ --in flow/kit_setup.py --log $(KIT_DIR)/kit_setup.log -- $(PYTHON) flow/kit_setup.py $(KIT_DIR)

# synthesis
synth: $(FLOW_DIR)/synth/cells.stamp
$(FLOW_DIR)/synth/synth.stamp: $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(FLOW_DIR)/synth
	@$(STAMP) $@ --in tools/synth.tcl --in $(KIT) --list $(RTL_FILES) $(CONSTRAINTS) --log $(FLOW_DIR)/synth/synth.log \
	    -- $(SYNTH_RUN) $(KIT) $(RTL_FILES) constraints/flow.sdc $(FLOW_DIR)/synth $(THREADS)
$(FLOW_DIR)/synth/cells.stamp: $(FLOW_DIR)/synth/synth.stamp FORCE
	@$(STAMP) $@ --in flow/count_cells.py --in $(FLOW_DIR)/synth/lonato_rvr.v --in $(KIT) \
	    -- sh -c '$(PYTHON) flow/count_cells.py $(FLOW_DIR)/synth/lonato_rvr.v \
	    $$(sed -n "s/^set kit(lib,slow) {\(.*\)}/\1/p" $(KIT) | sed "s/[^ ]*/--lib &/g") -o $(FLOW_DIR)/synth/cells.txt'

# layout stages, each from the database of the one before
# $(call stage,NAME,PREREQUISITES,SCRIPT,INPUTS,FLOW,ENVIRONMENT,SETTINGS): one stage of the layout in folder FLOW;
# a derivative's stages name its settings file, which the environment hands to the scripts
define stage
$(5)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ --in flow/$(3).tcl $$(COMMON) $(7) $(4) --log $(5)/$(1).log -- $(6) $$(PNR_RUN) flow/$(3).tcl
endef

# $(call layout_stages,FLOW,ENVIRONMENT,SETTINGS): every stage from the floorplan to detailed routing
define layout_stages
$(eval $(call stage,1_floorplan,$(1)/synth/synth.stamp,floorplan,$(CONSTRAINTS) --in $(1)/synth/lonato_rvr.v,$(1),$(2),$(3)))
$(eval $(call stage,2_macros,$(1)/1_floorplan.stamp,macros,--in $(1)/1_floorplan.odb,$(1),$(2),$(3)))
$(eval $(call stage,3_pins,$(1)/2_macros.stamp,pins,--in $(1)/2_macros.odb --in flow/pin_plan.txt,$(1),$(2),$(3)))
$(eval $(call stage,4_scan_swap,$(1)/3_pins.stamp,scan_swap,--in $(1)/3_pins.odb,$(1),$(2),$(3)))
$(eval $(call stage,5_power,$(1)/4_scan_swap.stamp,power,--in $(1)/4_scan_swap.odb,$(1),$(2),$(3)))
$(eval $(call stage,6_global_place,$(1)/5_power.stamp,global_place,$(CONSTRAINTS) --in $(1)/5_power.odb,$(1),$(2),$(3)))
$(eval $(call stage,6_spares,$(1)/6_global_place.stamp,spares,--in $(1)/6_global_place.odb --in flow/spare_grid.py,$(1),$(2),$(3)))
$(eval $(call stage,7_scan_stitch,$(1)/6_spares.stamp,scan_stitch,--in $(1)/6_spares.odb --in $(1)/synth/synchronizers.txt,$(1),$(2),$(3)))
$(eval $(call stage,8_detail_place,$(1)/7_scan_stitch.stamp,detail_place,$(CONSTRAINTS) --in $(1)/7_scan_stitch.odb,$(1),$(2),$(3)))
$(eval $(call stage,8_place_report,$(1)/8_detail_place.stamp,place_report,$(CONSTRAINTS) --in $(1)/8_detail_place.odb,$(1),$(2),$(3)))
$(eval $(call stage,9_ties,$(1)/8_detail_place.stamp,ties,$(CONSTRAINTS) --in $(1)/8_detail_place.odb,$(1),$(2),$(3)))
$(eval $(call stage,10_cts,$(1)/9_ties.stamp,cts,$(CONSTRAINTS) --in $(1)/9_ties.odb,$(1),$(2),$(3)))
$(eval $(call stage,11_global_route,$(1)/10_cts.stamp,global_route,$(CONSTRAINTS) --in $(1)/10_cts.odb --in tools/route_overflow.tcl --in tools/route_estimate.tcl --in signoff/pending,$(1),$(2),$(3)))
$(eval $(call stage,12_detail_route,$(1)/11_global_route.stamp,detail_route,$(CONSTRAINTS) --in $(1)/11_global_route.odb --in scripts/scale_spef.py,$(1),$(2),$(3)))

# GDS of the routed layout, merged with the cell and SRAM layouts
$(1)/gds.stamp: $(1)/12_detail_route.stamp FORCE
	@$$(STAMP) $$@ --in flow/gds.py --in $$(KIT) --in $(1)/final.def --log $(1)/gds.log \
	    -- $$(KLAYOUT_PYTHON) flow/gds.py --kit $$(KIT) --def $(1)/final.def -o $(1)/final.gds

# picture of the routed layout
$(1)/final.stamp: $(1)/12_detail_route.stamp FORCE
	@$$(STAMP) $$@ --in flow/image.tcl --in $$(KIT) --in $(1)/final.def --log $(1)/final_image.log \
	    -- env QT_QPA_PLATFORM=offscreen LAYOUT=$(1)/final.def PICTURE=$(1)/final.png \
	    $$(OPENROAD) -exit -no_init flow/image.tcl

# picture of the placed layout
$(1)/place.stamp: $(1)/8_detail_place.stamp FORCE
	@$$(STAMP) $$@ --in flow/image.tcl --in $$(KIT) --in $(1)/8_detail_place.def --log $(1)/image.log \
	    -- env QT_QPA_PLATFORM=offscreen $(2) $$(OPENROAD) -exit -no_init flow/image.tcl
endef

$(eval $(call layout_stages,$(FLOW_DIR),,))

floorplan: $(FLOW_DIR)/5_power.stamp
place: $(FLOW_DIR)/8_place_report.stamp
ties: $(FLOW_DIR)/9_ties.stamp
cts: $(FLOW_DIR)/10_cts.stamp
groute: $(FLOW_DIR)/11_global_route.stamp
route: $(FLOW_DIR)/12_detail_route.stamp
final: gds $(FLOW_DIR)/final.stamp

gds: $(FLOW_DIR)/gds.stamp
image: $(FLOW_DIR)/place.stamp


# ECO 1 (revision 2), made on a copy of the release's routed layout. The patches in eco/ are applied to
# copies of rtl/, tb/ and model/ under build/eco/src; the patched RTL is synthesized once whole, as the
# reference of the equivalence proofs.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/model.patch)

.PHONY: eco-sources eco-synth eco-model-tests eco-formal
eco-sources: $(ECO_DIR)/sources.stamp
$(ECO_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ --in scripts/eco_sources.sh --list rtl/files.f --list tb/bench.f --in model/rvr_model.py \
	    --in model/signals.py $(foreach patch,$(ECO_PATCHES),--in $(patch)) --log $(ECO_DIR)/sources.log \
	    -- scripts/eco_sources.sh $(ECO_SRC) $(ECO_PATCHES)

eco-synth: $(ECO_DIR)/synth/synth.stamp
$(ECO_DIR)/synth/synth.stamp: $(ECO_DIR)/sources.stamp $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(ECO_DIR)/synth
	@$(STAMP) $@ --in tools/synth.tcl --in $(KIT) --list $(ECO_SRC)/files.f $(CONSTRAINTS) --log $(ECO_DIR)/synth/synth.log \
	    -- $(SYNTH_RUN) $(KIT) $(ECO_SRC)/files.f constraints/flow.sdc $(ECO_DIR)/synth $(THREADS)

# the patched model's censored-gate count and ID
eco-model-tests: eco-sources
	$(PYTHON) -m pytest -q tests/test_model_eco.py

# saturation of the censored-gate counter, proved on the counter alone, and seen to fail on a copy that wraps
eco-formal: eco-sources
	scripts/eco_formal.sh

# the new module's own synthesis and the register block's new logic, as data for the netlist stage
ECO_PATCH := $(ECO_DIR)/patch
$(ECO_PATCH)/censored_count.stamp: $(ECO_DIR)/sources.stamp $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(ECO_PATCH)
	@$(STAMP) $@ --in tools/synth_module.tcl --in $(KIT) --in eco/patch.sdc --in $(ECO_SRC)/rtl/rvr_censored_count.sv \
	    --in scripts/eco_netlist.py --log $(ECO_PATCH)/censored_count.log \
	    -- sh -c '$(SYNTH_MODULE) $(KIT) rvr_censored_count $(ECO_PATCH)/censored_count.v eco/patch.sdc \
	    $(ECO_SRC)/rtl/rvr_censored_count.sv && $(PYTHON) scripts/eco_netlist.py $(ECO_PATCH)/censored_count.v \
	    --top rvr_censored_count -o $(ECO_PATCH)/censored_count.tcl'
$(ECO_PATCH)/regs_patch.stamp: $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(ECO_PATCH)
	@$(STAMP) $@ --in tools/synth_module.tcl --in $(KIT) --in eco/regs_patch.sv --in scripts/eco_netlist.py \
	    --log $(ECO_PATCH)/regs_patch.log \
	    -- sh -c '$(SYNTH_MODULE) $(KIT) rvr_regs_patch $(ECO_PATCH)/regs_patch.v none eco/regs_patch.sv \
	    && $(PYTHON) scripts/eco_netlist.py $(ECO_PATCH)/regs_patch.v --top rvr_regs_patch -o $(ECO_PATCH)/regs_patch.tcl'

# ECO stages, each from the database of the one before; the first starts from a copy of the release's
# routed database, which the release's unchanged stages build.
ECO_ENV := FLOW_DIR=$(ECO_FLOW) RELEASE_REGISTERS=$(FLOW_DIR)/synth/registers.tsv \
	SYNCHRONIZERS=$(FLOW_DIR)/synth/synchronizers.txt ECO_PATCH_DIR=$(ECO_PATCH)
ECO_COMMON := $(COMMON) --in flow/eco_common.tcl

$(ECO_FLOW)/eco_0_start.stamp: $(FLOW_DIR)/12_detail_route.stamp FORCE
	@mkdir -p $(ECO_FLOW)
	@$(STAMP) $@ --in $(FLOW_DIR)/final.odb -- cp $(FLOW_DIR)/final.odb $(ECO_FLOW)/eco_0_start.odb

define eco_stage
$(ECO_FLOW)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ --in flow/$(3).tcl $$(ECO_COMMON) $(4) --log $(ECO_FLOW)/$(1).log -- env $$(ECO_ENV) $$(PNR_RUN) flow/$(3).tcl
endef

$(eval $(call eco_stage,eco_1_netlist,$(ECO_FLOW)/eco_0_start.stamp $(ECO_PATCH)/censored_count.stamp \
	$(ECO_PATCH)/regs_patch.stamp,eco_netlist,--in $(ECO_FLOW)/eco_0_start.odb --in $(ECO_PATCH)/censored_count.tcl \
	--in $(ECO_PATCH)/regs_patch.tcl --in $(FLOW_DIR)/synth/registers.tsv))
$(eval $(call eco_stage,eco_2_place,$(ECO_FLOW)/eco_1_netlist.stamp,eco_place,--in $(ECO_FLOW)/eco_1_netlist.odb \
	--in $(ECO_FLOW)/eco_1_added.txt))
$(eval $(call eco_stage,eco_3_clock,$(ECO_FLOW)/eco_2_place.stamp,eco_clock,$(CONSTRAINTS) --in $(ECO_FLOW)/eco_2_place.odb \
	--in $(ECO_FLOW)/eco_1_added.txt --in $(FLOW_DIR)/synth/registers.tsv --in $(FLOW_DIR)/synth/synchronizers.txt))
$(eval $(call eco_stage,eco_4_global_route,$(ECO_FLOW)/eco_3_clock.stamp,eco_global_route,$(CONSTRAINTS) \
	--in $(ECO_FLOW)/eco_3_clock.odb --in $(ECO_FLOW)/eco_1_added.txt --in $(ECO_FLOW)/eco_3_added.txt \
	--in $(ECO_FLOW)/eco_1_touched.txt --in $(ECO_FLOW)/eco_3_touched.txt --in tools/route_overflow.tcl --in tools/route_estimate.tcl))
$(eval $(call eco_stage,eco_5_detail_route,$(ECO_FLOW)/eco_4_global_route.stamp,eco_detail_route,$(CONSTRAINTS) \
	--in $(ECO_FLOW)/eco_4_global_route.odb --in $(ECO_FLOW)/eco_4_added.txt --in $(ECO_FLOW)/eco_fillers.txt \
	--in scripts/scale_spef.py))

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/eco_5_detail_route.stamp FORCE
	@$(STAMP) $@ --in flow/gds.py --in $(KIT) --in $(ECO_FLOW)/final.def --log $(ECO_FLOW)/gds.log \
	    -- $(KLAYOUT_PYTHON) flow/gds.py --kit $(KIT) --def $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.gds

# picture of the ECO's part of the layout with the new cells marked
eco-picture: $(ECO_FLOW)/eco_5_detail_route.stamp
	env QT_QPA_PLATFORM=offscreen LAYOUT=$(ECO_FLOW)/final.def PICTURE=runs/eco1-cells.png \
	    ADDED="$(ECO_ADDED)" $(OPENROAD) -gui -no_init flow/eco_image.tcl > $(ECO_FLOW)/eco_picture.log 2>&1

# worst paths through the new cells, in both modes at the slow and the fast corner
ECO_ADDED = $(ECO_FLOW)/eco_1_added.txt $(ECO_FLOW)/eco_3_added.txt $(ECO_FLOW)/eco_4_added.txt
eco-paths: $(ECO_FLOW)/eco_5_detail_route.stamp
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(ECO_FLOW)/eco_paths_$${mode}_$$corner.log; \
	    DATABASE=$(ECO_FLOW)/final.odb SPEF=$(ECO_FLOW)/final_$$corner.spef CORNER=$$corner MODE=$$mode \
	        ADDED="$(ECO_ADDED)" $(PNR_RUN) scripts/eco_paths.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep '^eco_paths\|^group\|^counter\|^register_logic\|^buffers' $$log; \
	done; done

# pins of release 1.0's cells that the ECO moved to another net
eco-rewired: $(ECO_FLOW)/eco_5_detail_route.stamp
	$(PYTHON) scripts/eco_rewired.py $(FLOW_DIR)/final.def $(ECO_FLOW)/final.def > $(ECO_FLOW)/eco_rewired.txt
	tail -1 $(ECO_FLOW)/eco_rewired.txt

.PHONY: eco eco-route eco-picture eco-paths eco-rewired spares-picture
eco-route: $(ECO_FLOW)/eco_5_detail_route.stamp $(ECO_DIR)/synth/synth.stamp
eco: eco-route $(ECO_FLOW)/gds.stamp

# ECO 2 (revision 3), a metal-only change on a copy of ECO 1's routed layout that uses spare cells only.
# Revision 3's patches in eco/rev3 are applied after revision 2's; the result is synthesized once whole, as the
# reference of ECO 2's proofs.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_PATCHES := $(ECO_PATCHES) eco/rev3/rtl.patch $(wildcard eco/rev3/tb.patch) $(wildcard eco/rev3/model.patch)

.PHONY: eco2-sources eco2-synth eco2-model-tests
eco2-sources: $(ECO2_DIR)/sources.stamp
$(ECO2_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO2_DIR)
	@$(STAMP) $@ --in scripts/eco_sources.sh --list rtl/files.f --list tb/bench.f --in model/rvr_model.py \
	    --in model/signals.py $(foreach patch,$(ECO2_PATCHES),--in $(patch)) --log $(ECO2_DIR)/sources.log \
	    -- scripts/eco_sources.sh $(ECO2_SRC) $(ECO2_PATCHES)

eco2-synth: $(ECO2_DIR)/synth/synth.stamp
$(ECO2_DIR)/synth/synth.stamp: $(ECO2_DIR)/sources.stamp $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(ECO2_DIR)/synth
	@$(STAMP) $@ --in tools/synth.tcl --in $(KIT) --list $(ECO2_SRC)/files.f $(CONSTRAINTS) --log $(ECO2_DIR)/synth/synth.log \
	    -- $(SYNTH_RUN) $(KIT) $(ECO2_SRC)/files.f constraints/flow.sdc $(ECO2_DIR)/synth $(THREADS)

# the revision-3 model at the recovery limit's boundary
eco2-model-tests: eco2-sources
	$(PYTHON) -m pytest -q tests/test_model_eco2.py

# ECO 2 stages, each from the database of the one before; the first starts from a copy of ECO 1's routed
# database. Spare cells are wired in and nets rerouted; no cell is added, moved or resized.
ECO2_ENV := FLOW_DIR=$(ECO2_FLOW) RELEASE_REGISTERS=$(FLOW_DIR)/synth/registers.tsv

$(ECO2_FLOW)/eco2_0_start.stamp: $(ECO_FLOW)/eco_5_detail_route.stamp FORCE
	@mkdir -p $(ECO2_FLOW)
	@$(STAMP) $@ --in $(ECO_FLOW)/final.odb -- cp $(ECO_FLOW)/final.odb $(ECO2_FLOW)/eco2_0_start.odb

define eco2_stage
$(ECO2_FLOW)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ --in flow/$(3).tcl $$(ECO_COMMON) $(4) --log $(ECO2_FLOW)/$(1).log -- env $$(ECO2_ENV) $$(PNR_RUN) flow/$(3).tcl
endef

$(eval $(call eco2_stage,eco2_1_netlist,$(ECO2_FLOW)/eco2_0_start.stamp,eco2_netlist,--in $(ECO2_FLOW)/eco2_0_start.odb \
	--in scripts/eco2_points.py --in $(FLOW_DIR)/synth/registers.tsv))
$(eval $(call eco2_stage,eco2_2_global_route,$(ECO2_FLOW)/eco2_1_netlist.stamp,eco2_global_route,$(CONSTRAINTS) \
	--in $(ECO2_FLOW)/eco2_1_netlist.odb --in $(ECO2_FLOW)/eco2_1_touched.txt --in tools/route_overflow.tcl \
	--in tools/route_estimate.tcl))
$(eval $(call eco2_stage,eco2_3_detail_route,$(ECO2_FLOW)/eco2_2_global_route.stamp,eco2_detail_route,$(CONSTRAINTS) \
	--in $(ECO2_FLOW)/eco2_2_global_route.odb --in scripts/scale_spef.py))

$(ECO2_FLOW)/gds.stamp: $(ECO2_FLOW)/eco2_3_detail_route.stamp FORCE
	@$(STAMP) $@ --in flow/gds.py --in $(KIT) --in $(ECO2_FLOW)/final.def --log $(ECO2_FLOW)/gds.log \
	    -- $(KLAYOUT_PYTHON) flow/gds.py --kit $(KIT) --def $(ECO2_FLOW)/final.def -o $(ECO2_FLOW)/final.gds

.PHONY: eco2 eco2-tests eco2-compare
eco2: $(ECO2_FLOW)/eco2_3_detail_route.stamp $(ECO2_FLOW)/gds.stamp $(ECO2_DIR)/synth/synth.stamp

# ECO 2's point finder on ECO 1's routed netlist and on a copy that it must refuse, and the DEF comparison on
# small DEFs
eco2-tests: $(ECO_FLOW)/eco_5_detail_route.stamp
	ECO2_NETLIST=$(ECO_FLOW)/final.v ECO2_REGISTERS=$(FLOW_DIR)/synth/registers.tsv \
	    $(PYTHON) -m pytest -q tests/test_eco2_points.py tests/test_eco_def_diff.py

# cells and nets of ECO 2 against ECO 1, failing on any cell that changed
eco2-compare: $(ECO2_FLOW)/eco2_3_detail_route.stamp
	@$(PYTHON) scripts/eco_def_diff.py $(ECO_FLOW)/final.def $(ECO2_FLOW)/final.def > $(ECO2_FLOW)/eco2_compare.txt; \
	    status=$$?; cat $(ECO2_FLOW)/eco2_compare.txt; exit $$status


# the spare groups of ECO 2's layout, with the spares that ECO 2 used in a colour of their own
spares-picture: $(ECO2_FLOW)/eco2_3_detail_route.stamp
	$(MAKE) --no-print-directory spares LAYOUT=eco2
	env QT_QPA_PLATFORM=offscreen LAYOUT=$(ECO2_FLOW)/final.def USED=$(ECO2_FLOW)/spares.tsv PICTURE=runs/spares.png \
	    $(OPENROAD) -gui -no_init flow/spares_image.tcl > $(ECO2_FLOW)/spares_picture.log 2>&1
	grep '^spares_image' $(ECO2_FLOW)/spares_picture.log

# Revision 4: the commit queue and synchronous resets at the noise macro's pins and the table enables. Its patches
# in eco/rev4 are applied after revision 3's, and the result is synthesized whole.
REV4_DIR := build/rev4
REV4_SRC := $(REV4_DIR)/src
REV4_PATCHES := $(ECO2_PATCHES) eco/rev4/rtl.patch $(wildcard eco/rev4/tb.patch) $(wildcard eco/rev4/model.patch)

.PHONY: rev4-sources rev4-synth
rev4-sources: $(REV4_DIR)/sources.stamp
$(REV4_DIR)/sources.stamp: FORCE
	@mkdir -p $(REV4_DIR)
	@$(STAMP) $@ --in scripts/eco_sources.sh --list rtl/files.f --list tb/bench.f --in model/rvr_model.py \
	    --in model/signals.py $(foreach patch,$(REV4_PATCHES),--in $(patch)) --log $(REV4_DIR)/sources.log \
	    -- scripts/eco_sources.sh $(REV4_SRC) $(REV4_PATCHES)

rev4-synth: $(REV4_DIR)/synth/synth.stamp
$(REV4_DIR)/synth/synth.stamp: $(REV4_DIR)/sources.stamp $(KIT_DIR)/kit.stamp FORCE
	@mkdir -p $(REV4_DIR)/synth
	@$(STAMP) $@ --in tools/synth.tcl --in $(KIT) --list $(REV4_SRC)/files.f $(CONSTRAINTS) --log $(REV4_DIR)/synth/synth.log \
	    -- $(SYNTH_RUN) $(KIT) $(REV4_SRC)/files.f constraints/flow.sdc $(REV4_DIR)/synth $(THREADS)

# Revision 4's layout: its whole synthesis laid out in the compact outline of release 2.0 by the same stage scripts,
# with the outline's own figures in its settings file
COMPACT_DIR ?= build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_SETTINGS ?= flow/compact.tcl
COMPACT_ENV := env FLOW_DIR=$(COMPACT_FLOW) LAYOUT_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_SYNTH_FILES := lonato_rvr.v synchronizers.txt registers.tsv

$(COMPACT_FLOW)/synth/synth.stamp: $(REV4_DIR)/synth/synth.stamp FORCE
	@mkdir -p $(COMPACT_FLOW)/synth
	@$(STAMP) $@ $(foreach file,$(COMPACT_SYNTH_FILES),--in $(REV4_DIR)/synth/$(file)) \
	    -- cp $(foreach file,$(COMPACT_SYNTH_FILES),$(REV4_DIR)/synth/$(file)) $(COMPACT_FLOW)/synth

$(eval $(call layout_stages,$(COMPACT_FLOW),$(COMPACT_ENV),--in $(COMPACT_SETTINGS)))

.PHONY: compact compact-place compact-groute compact-route
compact-place: $(COMPACT_FLOW)/8_place_report.stamp $(COMPACT_FLOW)/place.stamp
compact-groute: $(COMPACT_FLOW)/11_global_route.stamp
compact-route: $(COMPACT_FLOW)/12_detail_route.stamp
compact: $(COMPACT_FLOW)/gds.stamp $(COMPACT_FLOW)/final.stamp $(COMPACT_FLOW)/8_place_report.stamp $(REV4_DIR)/synth/synth.stamp

# the README's picture of revision 4's routed layout, at 4 um a pixel
.PHONY: picture
picture: $(COMPACT_FLOW)/12_detail_route.stamp
	env QT_QPA_PLATFORM=offscreen LAYOUT=$(COMPACT_FLOW)/final.def PICTURE=doc/layout.png RESOLUTION=4.0 \
	    $(OPENROAD) -exit -no_init flow/image.tcl > $(COMPACT_FLOW)/picture.log 2>&1

# The measurements below judge revision 4's layout unless LAYOUT names another: release (revision 1), eco (ECO 1) or
# eco2 (ECO 2), the released layouts of releases 1.3 and 2.0.
LAYOUT ?= compact
ifeq ($(LAYOUT),release)
LAYOUT_DIR := $(FLOW_DIR)
ROUTED := $(FLOW_DIR)/12_detail_route.stamp
LAYOUT_GDS := $(FLOW_DIR)/gds.stamp
LAYOUT_STAGES := --flow $(FLOW_DIR)
SIGNOFF_CONFIG := signoff/lonato_rvr.toml
SIGNOFF_OUT := build/signoff
LAYOUT_SYNTH := $(FLOW_DIR)/synth
LAYOUT_RTL := rtl/files.f
LAYOUT_ID := 52565201
VERIFY_DIR := build/verify
else ifeq ($(LAYOUT),eco)
LAYOUT_DIR := $(ECO_FLOW)
ROUTED := $(ECO_FLOW)/eco_5_detail_route.stamp
LAYOUT_GDS := $(ECO_FLOW)/gds.stamp
LAYOUT_STAGES := --flow $(ECO_FLOW) --global-route eco_4_global_route --database eco_5_detail_route
SIGNOFF_CONFIG := signoff/lonato_rvr_eco1.toml
SIGNOFF_OUT := build/signoff_eco1
LAYOUT_SYNTH := $(ECO_DIR)/synth
LAYOUT_RTL := $(ECO_SRC)/files.f
LAYOUT_ID := 52565202
VERIFY_DIR := $(ECO_DIR)/verify
else ifeq ($(LAYOUT),eco2)
LAYOUT_DIR := $(ECO2_FLOW)
ROUTED := $(ECO2_FLOW)/eco2_3_detail_route.stamp
LAYOUT_GDS := $(ECO2_FLOW)/gds.stamp
LAYOUT_STAGES := --flow $(ECO2_FLOW) --global-route eco2_2_global_route --database eco2_3_detail_route
SIGNOFF_CONFIG := signoff/lonato_rvr_eco2.toml
SIGNOFF_OUT := build/signoff_eco2
LAYOUT_SYNTH := $(ECO2_DIR)/synth
LAYOUT_RTL := $(ECO2_SRC)/files.f
LAYOUT_ID := 52565203
VERIFY_DIR := $(ECO2_DIR)/verify
else ifeq ($(LAYOUT),compact)
LAYOUT_DIR := $(COMPACT_FLOW)
ROUTED := $(COMPACT_FLOW)/12_detail_route.stamp
LAYOUT_GDS := $(COMPACT_FLOW)/gds.stamp
LAYOUT_STAGES := --flow $(COMPACT_FLOW)
SIGNOFF_CONFIG := signoff/lonato_rvr_compact.toml
SIGNOFF_OUT := build/signoff_compact
LAYOUT_SYNTH := $(REV4_DIR)/synth
LAYOUT_RTL := $(REV4_SRC)/files.f
LAYOUT_ID := 52565204
VERIFY_DIR := $(COMPACT_DIR)/verify
else
$(error LAYOUT must be release, eco, eco2 or compact, not $(LAYOUT))
endif

# the layout's own settings over the released ones, its flow folder and its chip feed points
LAYOUT_SETTINGS := flow/settings.tcl $(if $(filter compact,$(LAYOUT)),$(COMPACT_SETTINGS))
LAYOUT_FLOW := $(if $(filter compact,$(LAYOUT)),$(COMPACT_FLOW),$(FLOW_DIR))
FEED_POINTS := signoff/feed_points$(if $(filter compact,$(LAYOUT)),_compact).toml

include tools/verify.mk

# floorplan and scan targets: of revision 1's placed layout, or of an ECO's or the derivative's routed one, each
# held to its own outline's figures
CHECKED_DEF := $(if $(filter release,$(LAYOUT)),$(FLOW_DIR)/8_detail_place.def,$(LAYOUT_DIR)/final.def)
# First the layout is held to the other outline's starting utilization, which must fail.
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --def $(CHECKED_DEF) $(foreach file,$(LAYOUT_SETTINGS),--settings $(file)) \
	--kit $(KIT) --floorplan-def $(LAYOUT_FLOW)/1_floorplan.def --synchronizers $(LAYOUT_FLOW)/synth/synchronizers.txt
OTHER_UTILIZATION = $(if $(filter compact,$(LAYOUT)),$$(sed -n 's/^set utilization //p' flow/settings.tcl),$$(sed -n \
	's/^set utilization //p' $(COMPACT_SETTINGS)))
check: $(if $(filter release,$(LAYOUT)),$(FLOW_DIR)/8_detail_place.stamp,$(ROUTED))
	@mkdir -p build/check_bad
	@echo "set utilization $(OTHER_UTILIZATION)" > build/check_bad/$(LAYOUT)_utilization.tcl
	@if $(CHECK_FLOORPLAN) --settings build/check_bad/$(LAYOUT)_utilization.tcl > build/check_bad/$(LAYOUT).log; then \
	    echo "check_floorplan: passed with the utilization $(OTHER_UTILIZATION) of the other outline"; exit 1; fi
	@grep -q '^MISS utilization at floorplan' build/check_bad/$(LAYOUT).log \
	    || { echo "check_floorplan: failed on the wrong utilization without its miss"; tail -5 build/check_bad/$(LAYOUT).log; exit 1; }
	@echo "check_floorplan: rejected with the other outline's utilization: $$(grep -m1 '^MISS utilization' build/check_bad/$(LAYOUT).log)"
	$(CHECK_FLOORPLAN)

# measurements of the routed layout, with its extracted parasitics of each corner
FINAL := DATABASE=$(LAYOUT_DIR)/final.odb

insertion: $(ROUTED)
	@status=0; for corner in slow typ fast; do \
	    log=$(LAYOUT_DIR)/insertion_$$corner.log; \
	    $(FINAL) SPEF=$(LAYOUT_DIR)/final_$$corner.spef CORNER=$$corner $(PNR_RUN) scripts/insertion_delay.tcl > $$log 2>&1 \
	        || status=1; \
	    grep '^insertion_delay\|^clock\|^clk\|rror' $$log; \
	done; exit $$status

clock-slew: $(ROUTED)
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
	    log=$(LAYOUT_DIR)/clock_slew_$${mode}_$$corner.log; \
	    $(FINAL) SPEF=$(LAYOUT_DIR)/final_$$corner.spef CORNER=$$corner MODE=$$mode $(PNR_RUN) scripts/clock_slew.tcl \
	        > $$log 2>&1 || status=1; \
	    grep '^clock_slew\|rror' $$log; \
	done; done; exit $$status

rc-correlation: $(ROUTED)
	$(PYTHON) scripts/rc_correlation.py --pnr "$(PNR_RUN)" $(LAYOUT_STAGES) --kit $(KIT)

# against sign-off's slack too, where the layout's sign-off folder holds a run
# the placement report stage gives the first reading, and a clean build of the routed layout alone lacks it
margins: $(ROUTED) $(LAYOUT_FLOW)/8_place_report.stamp
	$(PYTHON) scripts/margin_schedule.py $(foreach file,$(LAYOUT_SETTINGS),--settings $(file)) --flow $(LAYOUT_FLOW) \
	    $(if $(filter eco,$(LAYOUT)),--eco $(ECO_FLOW)) \
	    $(if $(filter eco2,$(LAYOUT)),--eco $(ECO2_FLOW) --eco-global-route eco2_2_global_route --eco-final eco2_3_detail_route) \
	    $(if $(wildcard $(SIGNOFF_OUT)/report.json),--signoff $(SIGNOFF_OUT)/report.json)

# Hand-off views in build/compact_views, written from revision 4's routed layout, each checked after its check has
# been seen to reject a broken copy
# The views of release 1.3's layouts go to build/views (LAYOUT=eco2), build/eco1_views and build/release_views.
VIEWS := $(if $(filter release,$(LAYOUT)),build/release_views,$(if $(filter eco,$(LAYOUT)),build/eco1_views,$(if \
	$(filter compact,$(LAYOUT)),build/compact_views,build/views)))
VIEW_LOGS := $(VIEWS)_logs
VIEW_BAD := $(VIEWS)_bad
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# pin plan of the specification (physical plan), on the kit's pin layers
VIEW_PIN_EDGES := west {clk rst_n smp_* test_mode scan_en scan_in*} east {mom_* scan_out*} north {s_axi_*}
VIEW_PIN_LAYERS := west Metal3 east Metal3 north {Metal2 Metal4}
ifeq ($(LAYOUT),compact)
VIEW_DIE := 2521.92 1942.92
VIEW_CORE := 10.08 11.34 2511.84 1931.58
else
VIEW_DIE := 2654.88 2052.54
VIEW_CORE := 10.08 11.34 2644.80 2041.20
endif

# Ports whose model figures must match the flat layout's, with their clocks. s_axi_aresetn is left out because
# its bound is a set_max_delay that ignores clock latency, which a model's setup arc cannot express.
VIEW_PORT_CLOCKS := smp_* clk mom_* clk s_axi_* clk_axi
VIEW_UNCOMPARED := s_axi_aresetn
VIEW_TOLERANCE := 0.010
# With the block's own port drivers the figures move further apart, because a driver sees the model's pin as
# one lumped capacitance, where the flat layout shields part of the net behind its wire resistance.
VIEW_DRIVEN_TOLERANCE := 0.040

ABSTRACT_CHECK = DIE="$(VIEW_DIE)" CORE="$(VIEW_CORE)" PIN_EDGES="$(VIEW_PIN_EDGES)" PIN_LAYERS="$(VIEW_PIN_LAYERS)" \
	SUPPLY_PINS="VDD VSS" SUPPLY_LAYER=TopMetal1 TOP_LAYER=TopMetal1 $(PNR_RUN) scripts/check_abstract.tcl
SDC_CHECK = NETLIST=$(VIEWS)/lonato_rvr.v CLOCKS="clk clk_axi" $(PNR_RUN) scripts/check_sdc.tcl
PORT_TIMING = NETLIST=$(VIEWS)/lonato_rvr.v SDC=$(VIEWS)/lonato_rvr_func.sdc PORT_CLOCKS="$(VIEW_PORT_CLOCKS)" \
	SKIP_PORTS="$(VIEW_UNCOMPARED)" $(PNR_RUN) scripts/port_timing.tcl
COMPARE_PORTS = $(PYTHON) scripts/compare_port_timing.py
GDS_CHECK = $(KLAYOUT_PYTHON) scripts/check_gds_pins.py --kit $(KIT) --gds $(VIEWS)/lonato_rvr.gds

# $(call rejects,name,message,command): the command must fail, and say so with the message
define rejects
	@if $(3) > $(VIEW_LOGS)/$(1).log 2>&1; then echo "views: $(1) passed its check"; exit 1; fi
	@grep -q -F '$(2)' $(VIEW_LOGS)/$(1).log || { echo "views: $(1) failed without '$(2)'"; tail -5 $(VIEW_LOGS)/$(1).log; exit 1; }
	@echo "views: $(1) rejected: $$(grep -m1 -F '$(2)' $(VIEW_LOGS)/$(1).log)"
endef

# $(call writes,log,variables): one view in a session of its own
define writes
	@env VIEWS_DIR=$(VIEWS) FLOW_DIR=$(LAYOUT_DIR) $(2) $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1).log; exit 1; }
endef

views: $(ROUTED) $(LAYOUT_GDS)
	@rm -rf $(VIEWS) $(VIEW_LOGS) $(VIEW_BAD)
	@mkdir -p $(VIEWS) $(VIEW_LOGS) $(VIEW_BAD)
	cp $(LAYOUT_DIR)/final.gds $(VIEWS)/lonato_rvr.gds
	cp $(LAYOUT_DIR)/final.v $(VIEWS)/lonato_rvr.v
	cp $(LAYOUT_DIR)/final.spef $(VIEWS)/lonato_rvr.spef
	for corner in $(VIEW_CORNERS); do cp $(LAYOUT_DIR)/final_$$corner.spef $(VIEWS)/lonato_rvr_$$corner.spef; done
	$(call writes,lef,VIEW=lef)
	$(call writes,sdc_func,VIEW=sdc MODE=func)
	$(call writes,sdc_shift,VIEW=sdc MODE=shift)
	$(call writes,lib_slow,VIEW=lib CORNER=slow)
	$(call writes,lib_typ,VIEW=lib CORNER=typ)
	$(call writes,lib_fast,VIEW=lib CORNER=fast)
	@ls -l $(VIEWS)

	@echo "views: LEF abstract, broken copies first"
	@sed '/^  PIN mom_valid$$/,/^  END mom_valid$$/ s/LAYER Metal3 ;/LAYER Metal2 ;/' $(VIEWS)/lonato_rvr.lef > $(VIEW_BAD)/pin_layer.lef
	@sed '/^  PIN VDD$$/,/^  END VDD$$/ s/LAYER TopMetal1 ;/LAYER Metal5 ;/' $(VIEWS)/lonato_rvr.lef > $(VIEW_BAD)/supply_layer.lef
	@sed '/^  OBS$$/,/^  END$$/ {/LAYER Metal4 ;/,+1d}' $(VIEWS)/lonato_rvr.lef > $(VIEW_BAD)/open_layer.lef
	$(call rejects,abstract_pin_layer,mom_valid is on Metal2,ABSTRACT=$(VIEW_BAD)/pin_layer.lef $(ABSTRACT_CHECK))
	$(call rejects,abstract_supply_layer,supply pin VDD has shapes on Metal5,ABSTRACT=$(VIEW_BAD)/supply_layer.lef $(ABSTRACT_CHECK))
	$(call rejects,abstract_open_layer,Metal4 is open over the core,ABSTRACT=$(VIEW_BAD)/open_layer.lef $(ABSTRACT_CHECK))
	@ABSTRACT=$(VIEWS)/lonato_rvr.lef $(ABSTRACT_CHECK) > $(VIEW_LOGS)/abstract.log 2>&1 \
	    || { grep '^check_abstract\|rror' $(VIEW_LOGS)/abstract.log; exit 1; }
	@grep '^check_abstract' $(VIEW_LOGS)/abstract.log

	@echo "views: SDC, a copy that sources the sign-off helper first"
	@sed '/^current_design /a source /opt/signoff/sdc.tcl' $(VIEWS)/lonato_rvr_func.sdc > $(VIEW_BAD)/sources_helper.sdc
	$(call rejects,sdc_sources_helper,sources another file,SDC=$(VIEW_BAD)/sources_helper.sdc $(SDC_CHECK))
	@for mode in $(VIEW_MODES); do \
	    SDC=$(VIEWS)/lonato_rvr_$$mode.sdc $(SDC_CHECK) > $(VIEW_LOGS)/sdc_check_$$mode.log 2>&1 \
	        || { grep '^check_sdc\|rror' $(VIEW_LOGS)/sdc_check_$$mode.log; exit 1; }; \
	    grep '^check_sdc' $(VIEW_LOGS)/sdc_check_$$mode.log; \
	done

	@echo "views: Liberty models against the flat layout, without and with the port drivers, broken models first"
	@for corner in $(VIEW_CORNERS); do for drivers in 0 1; do \
	    figures=flat_$${corner}_drivers$$drivers; \
	    PORT_DRIVERS=$$drivers CORNER=$$corner SPEF=$(VIEWS)/lonato_rvr_$$corner.spef OUTPUT=$(VIEW_LOGS)/$$figures.txt \
	        $(PORT_TIMING) > $(VIEW_LOGS)/$$figures.log 2>&1 || { tail -20 $(VIEW_LOGS)/$$figures.log; exit 1; }; \
	done; done
	@sed '/^  lu_table_template/,/^  }/ s/index_2("\([0-9.]*\),0\.0234,/index_2("\1,0.0334,/' \
	    $(VIEWS)/lonato_rvr_slow.lib > $(VIEW_BAD)/load_index.lib
	@cp $(VIEWS)/lonato_rvr_typ.lib $(VIEW_BAD)/typ_as_slow.lib
	@for model in load_index typ_as_slow; do for drivers in 0 1; do \
	    figures=$${model}_drivers$$drivers; \
	    PORT_DRIVERS=$$drivers CORNER=slow MODEL=$(VIEW_BAD)/$$model.lib OUTPUT=$(VIEW_LOGS)/$$figures.txt \
	        $(PORT_TIMING) > $(VIEW_LOGS)/$$figures.log 2>&1 || { tail -20 $(VIEW_LOGS)/$$figures.log; exit 1; }; \
	done; done
	$(call rejects,liberty_load_index,differ by more than,$(COMPARE_PORTS) --tolerance $(VIEW_TOLERANCE) --flat $(VIEW_LOGS)/flat_slow_drivers0.txt --model $(VIEW_LOGS)/load_index_drivers0.txt --label load_index)
	$(call rejects,liberty_typ_as_slow,differ by more than,$(COMPARE_PORTS) --tolerance $(VIEW_TOLERANCE) --flat $(VIEW_LOGS)/flat_slow_drivers0.txt --model $(VIEW_LOGS)/typ_as_slow_drivers0.txt --label typ_as_slow)
	$(call rejects,liberty_typ_as_slow_driven,differ by more than,$(COMPARE_PORTS) --tolerance $(VIEW_DRIVEN_TOLERANCE) --flat $(VIEW_LOGS)/flat_slow_drivers1.txt --model $(VIEW_LOGS)/typ_as_slow_drivers1.txt --label typ_as_slow_driven)
	@for corner in $(VIEW_CORNERS); do for drivers in 0 1; do \
	    figures=$${corner}_drivers$$drivers; \
	    PORT_DRIVERS=$$drivers CORNER=$$corner MODEL=$(VIEWS)/lonato_rvr_$$corner.lib OUTPUT=$(VIEW_LOGS)/model_$$figures.txt \
	        $(PORT_TIMING) > $(VIEW_LOGS)/model_$$figures.log 2>&1 || { tail -20 $(VIEW_LOGS)/model_$$figures.log; exit 1; }; \
	    tolerance=$(VIEW_TOLERANCE); [ $$drivers = 0 ] || tolerance=$(VIEW_DRIVEN_TOLERANCE); \
	    $(COMPARE_PORTS) --tolerance $$tolerance --flat $(VIEW_LOGS)/flat_$$figures.txt \
	        --model $(VIEW_LOGS)/model_$$figures.txt --label $$figures || exit 1; \
	done; done

	@echo "views: GDS against the LEF abstract, broken copies of the abstract first"
	@sed -e 's/^  \(PIN\|END\) mom_valid$$/  \1 swapped/' -e 's/^  \(PIN\|END\) smp_ready$$/  \1 mom_valid/' \
	    -e 's/^  \(PIN\|END\) swapped$$/  \1 smp_ready/' $(VIEWS)/lonato_rvr.lef > $(VIEW_BAD)/pin_swap.lef
	@sed 's/^  SIZE .*/  SIZE 2654.88 BY 2062.62 ;/' $(VIEWS)/lonato_rvr.lef > $(VIEW_BAD)/outline.lef
	$(call rejects,gds_pin_swap,label mom_valid on Metal3,$(GDS_CHECK) --lef $(VIEW_BAD)/pin_swap.lef)
	$(call rejects,gds_outline,check_gds_pins: outline,$(GDS_CHECK) --lef $(VIEW_BAD)/outline.lef)
	$(GDS_CHECK) --lef $(VIEWS)/lonato_rvr.lef

# TopMetal2 spacing of wide lines (the kit's TM2.bR), first on a test layout with one miss
tm2-spacing: $(LAYOUT_GDS)
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py --self-test $(LAYOUT_DIR)/tm2_self_test.gds $(LAYOUT_DIR)/final.gds

# reset rules at the crossings between clk and s_axi_aclk, first on a small netlist and two broken copies of it
RESET_CROSSINGS = $(PYTHON) scripts/reset_crossings.py \
	    $$(sed -n "s/^set kit(lib,slow) {\(.*\)}/\1/p" $(KIT) | sed "s/[^ ]*/--lib &/g")
# state that a reset keeps: the noise macro and the table flip-flops
KEPT_STATE = --kept-macro RM_IHPSG13_1P_256x16_c2_bm_bist \
	    --kept-registers '^u_regs\.(recovery|floor|snr|notch|code|window|rule)_table\['
KEPT_TEST = --kept-macro RM_IHPSG13_1P_256x16_c2_bm_bist --kept-registers '^u_table\.entry\['
reset-crossings: $(ROUTED)
	@mkdir -p build/reset_crossings
	@sed 's/ launch (.CLK(clk_a), .D(launch_d), .RESET_B(high)/ launch (.CLK(clk_a), .D(launch_d), .RESET_B(a_reset_n)/' \
	    tests/reset_crossings/good.v > build/reset_crossings/launch_async.v
	@sed 's/ state_follow (.CLK(clk_b), .D(state_q), .RESET_B(a_reset_n)/ state_follow (.CLK(clk_b), .D(state_q), .RESET_B(b_reset_n)/' \
	    tests/reset_crossings/good.v > build/reset_crossings/foreign_reader.v
	@sed 's/ noise_read (.CLK(clk_a), .D(status_q), .RESET_B(high)/ noise_read (.CLK(clk_a), .D(status_q), .RESET_B(a_reset_n)/' \
	    tests/reset_crossings/good.v > build/reset_crossings/macro_async.v
	@sed 's/ table_write (.CLK(clk_a), .D(data_in), .RESET_B(high)/ table_write (.CLK(clk_a), .D(data_in), .RESET_B(a_reset_n)/' \
	    tests/reset_crossings/good.v > build/reset_crossings/table_async.v
	@sed 's/ gate_enable (.CLK(clk_a), .D(data_in), .RESET_B(high)/ gate_enable (.CLK(clk_a), .D(data_in), .RESET_B(a_reset_n)/' \
	    tests/reset_crossings/good.v > build/reset_crossings/gate_async.v
	@for netlist in launch_async foreign_reader macro_async table_async gate_async; do \
	    ! cmp -s tests/reset_crossings/good.v build/reset_crossings/$$netlist.v || exit 1; \
	done
	$(RESET_CROSSINGS) tests/reset_crossings/good.v --clock clk_a --clock clk_b \
	    --synchronizers tests/reset_crossings/synchronizers.txt $(KEPT_TEST)
	@for netlist in launch_async foreign_reader; do \
	    if $(RESET_CROSSINGS) build/reset_crossings/$$netlist.v --clock clk_a --clock clk_b \
	        --synchronizers tests/reset_crossings/synchronizers.txt; then \
	        echo "reset_crossings: $$netlist.v passed but breaks a rule"; exit 1; fi; \
	done
	@for case in macro_async:noise_read:u_noise/A_MEN table_async:table_write:u_table.entry/D \
	        gate_async:gate_enable:entry_gate/GATE; do \
	    netlist=$${case%%:*}; source=$$(echo $$case | cut -d: -f2); pin=$${case##*:}; \
	    if $(RESET_CROSSINGS) build/reset_crossings/$$netlist.v --clock clk_a --clock clk_b \
	        --synchronizers tests/reset_crossings/synchronizers.txt $(KEPT_TEST) > build/reset_crossings/$$netlist.log; then \
	        echo "reset_crossings: $$netlist.v passed but breaks a rule"; exit 1; fi; \
	    grep "^  $$source is reset asynchronously by a_reset_n .* of kept state: .*$$pin" build/reset_crossings/$$netlist.log || \
	        { echo "reset_crossings: $$netlist.v failed without naming $$source at $$pin"; exit 1; }; \
	done
	$(RESET_CROSSINGS) $(LAYOUT_DIR)/final.v --clock clk --clock s_axi_aclk \
	    --synchronizers $(LAYOUT_FLOW)/synth/synchronizers.txt --report $(LAYOUT_DIR)/reset_crossings.tsv $(KEPT_STATE)

# Revision 3's synthesized netlist breaks the kept-state rule at the noise macro and the table flip-flops, which
# revision 4 mends, and must fail with those sources named.
.PHONY: reset-crossings-rev3
reset-crossings-rev3: $(ECO2_DIR)/synth/synth.stamp
	@mkdir -p build/reset_crossings
	! $(RESET_CROSSINGS) $(ECO2_DIR)/synth/lonato_rvr.v --clock clk --clock s_axi_aclk \
	    --synchronizers $(ECO2_DIR)/synth/synchronizers.txt $(KEPT_STATE) > build/reset_crossings/rev3.log
	@for case in u_demod.noise_read:u_regs.u_noise.u_macro/A_MEN u_demod.noise_index:u_regs.u_noise.u_macro/A_ADDR \
	        u_regs.command_valid:u_regs.u_noise.u_macro/A_MEN u_regs.command_issued:u_regs.u_noise.u_macro/A_MEN \
	        u_regs.aw_held:u_regs.window_table/D u_regs.w_held:u_regs.window_table/D \
	        u_regs.write_started:u_regs.window_table/D; do \
	    source=$${case%%:*}; pin=$${case#*:}; \
	    grep -E "^  $$source(\[[0-9]+\])?[$$].* of kept state: .*$$pin" build/reset_crossings/rev3.log > /dev/null || \
	        { echo "reset_crossings: revision 3's netlist does not show $$source reaching $$pin"; exit 1; }; \
	done
	@tail -1 build/reset_crossings/rev3.log

# the kit set-up's tightenings in the routed layout, first on two broken copies that must fail
tightenings: $(ROUTED)
	@mkdir -p build/tightenings
	@sed 's/^\( *- clkbuf_0_clk \)sg13g2_buf_16 /\1sg13g2_buf_1 /' $(LAYOUT_DIR)/final.def > build/tightenings/weak_clock_root.def
	@sed '0,/+ ROUTED Metal5 /s//+ ROUTED TopMetal2 /' $(LAYOUT_DIR)/final.def > build/tightenings/topmetal2_wire.def
	@for layout in weak_clock_root topmetal2_wire; do \
	    if $(PYTHON) scripts/kit_tightenings.py --def build/tightenings/$$layout.def --kit $(KIT) > build/tightenings/$$layout.log; then \
	        echo "kit_tightenings: $$layout.def passed but breaks a tightening"; exit 1; fi; \
	    grep FAIL build/tightenings/$$layout.log; \
	done
	$(PYTHON) scripts/kit_tightenings.py --def $(LAYOUT_DIR)/final.def --kit $(KIT)

# Spare-cell groups of the final layout: every spare tied on revision 1 and ECO 1, and every site within reach
# of a group; broken copies of the DEF first, which must be rejected. The proof's netlist copy leaves out spare
# flip-flops only while nothing but the chains reads them, which its own test shows.
SPARES_EXPECT := $(if $(filter eco2,$(LAYOUT)),any,tied)
spares: $(ROUTED)
	$(PYTHON) -m pytest -q tests/test_drop_spare_registers.py
	$(PYTHON) scripts/spare_list.py --def $(LAYOUT_DIR)/final.def --kit $(KIT) --expect $(SPARES_EXPECT) \
	    --self-test build/spares_bad/$(LAYOUT) --report $(LAYOUT_DIR)/spares.tsv

# ECO 2's masks below Metal1 against ECO 1's, first on a copy with one cell moved, which must differ
base-layers: $(ECO2_FLOW)/gds.stamp $(ECO_FLOW)/gds.stamp
	@mkdir -p build/base_layers
	$(KLAYOUT_PYTHON) scripts/compare_base_layers.py --self-test build/base_layers/moved_cell.gds \
	    $(ECO_FLOW)/final.gds $(ECO2_FLOW)/final.gds

# The rebuilt revision-1, ECO 1 and ECO 2 layouts against release 1.3's record (routed DEF digests and the GDS
# layers below Metal1), first on copies with one cell moved, which must be rejected. The derivative shares their
# scripts, so this shows that no change for it moved a released layout. The record is written by the same script
# with --write from the release run's build.
RELEASED_RECORD := runs/release-1.3-layouts.json
RELEASED_LAYOUTS := revision1:$(FLOW_DIR)/final.def:$(FLOW_DIR)/final.gds eco1:$(ECO_FLOW)/final.def:$(ECO_FLOW)/final.gds \
	eco2:$(ECO2_FLOW)/final.def:$(ECO2_FLOW)/final.gds
.PHONY: released-layouts
released-layouts: $(FLOW_DIR)/gds.stamp $(ECO_FLOW)/gds.stamp $(ECO2_FLOW)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/released_layouts.py $(RELEASED_LAYOUTS) --check $(RELEASED_RECORD) \
	    --self-test build/released_layouts

# IR-drop feed points at the chip's TopMetal2 crossings; the committed file must equal the power grid's
feed-points: $(ROUTED)
	$(PYTHON) scripts/feed_points.py --def $(LAYOUT_DIR)/final.def -o $(LAYOUT_DIR)/feed_points.toml
	diff -u $(FEED_POINTS) $(LAYOUT_DIR)/feed_points.toml

# congestion map of the final global route, from its guides
MACRO_LEFS = $$(sed -n "s/^set kit(macro_lefs) {\(.*\)}/\1/p" $(KIT) | sed "s/[^ ]*/--macro-lef &/g")
congestion-map: $(LAYOUT_FLOW)/11_global_route.stamp
	$(PYTHON) scripts/congestion_map.py --guides $(LAYOUT_FLOW)/11_global_route.guide --def $(LAYOUT_FLOW)/11_global_route.def \
	    $(MACRO_LEFS) --scale 2 --png $(LAYOUT_FLOW)/congestion.png

# slack, utilization, overflow and router DRC of each stage
stage-table: $(LAYOUT_FLOW)/12_detail_route.stamp $(LAYOUT_FLOW)/8_place_report.stamp
	$(PYTHON) scripts/stage_table.py --flow $(LAYOUT_FLOW) --source "layout of commit $$(git rev-parse --short HEAD)"

# Every level from the checkout to GDS of revision 4's layout, its whole sign-off run and the project's own
# measurements of it, the sign-off run beside the measurements. Each step runs even if one before it failed, and
# the target fails if any did. SIGNOFF_OPTIONS=--release runs the release bars.
SIGNOFF_STEPS := check feed-points insertion clock-slew margins rc-correlation tm2-spacing spares scan-shift \
	reset-sim reset-crossings tightenings views equiv
COMPACT_ONLY_STEPS := stage-table congestion-map pin-plan
MEASURED_SIGNOFF = $(PYTHON) scripts/measure_run.py --record build/$(2).measure --label $(1) -- \
	signoff run signoff/$(1).toml $(SIGNOFF_OPTIONS) --out build/$(2)

# $(call steps,LAYOUT,title,steps): the project's measurements of one layout
define steps
for step in $(3); do \
    echo "=== $(2): $$step"; $(MAKE) --no-print-directory $$step LAYOUT=$(1) \
        || { status=1; echo "=== $(2): $$step FAILED"; }; \
done
endef

signoff: compact
	@status=0; \
	rm -f build/signoff_compact.status; \
	{ $(call MEASURED_SIGNOFF,lonato_rvr_compact,signoff_compact) > build/signoff_compact.log 2>&1; \
	    echo $$? > build/signoff_compact.status; } & \
	signoff_run=$$!; \
	$(call steps,compact,revision 4,$(SIGNOFF_STEPS) $(COMPACT_ONLY_STEPS)); \
	wait $$signoff_run; \
	echo "=== revision 4: sign-off"; cat build/signoff_compact.log; \
	[ "$$(cat build/signoff_compact.status)" = 0 ] || status=1; \
	cat build/signoff_compact.measure; \
	exit $$status

# the surviving mutants change no output: formal proofs and a four-state run of the engine
.PHONY: mutant-proofs
mutant-proofs:
	SIMULATE=$(SIMULATE) scripts/mutant_proofs

# sign-off's early checks on the placed layout
# sign-off's early checks on the placed layout: revision 1's, or with LAYOUT=compact the derivative's
EARLY_CONFIG := $(if $(filter compact,$(LAYOUT)),signoff/lonato_rvr_compact.toml,signoff/lonato_rvr.toml)
signoff-early: $(LAYOUT_FLOW)/8_detail_place.stamp
	signoff run $(EARLY_CONFIG) --early $(LAYOUT_FLOW)/8_detail_place.def \
	    --out build/signoff_early$(if $(filter compact,$(LAYOUT)),_compact)

# Revision 4's pins against the pin plan (edges, layers, shapes and order along each edge), first a copy of the plan
# with two pins swapped, which must fail. The plan holds release 1.3's pins.
.PHONY: pin-plan
pin-plan: $(COMPACT_FLOW)/12_detail_route.stamp
	@mkdir -p build/pin_plan
	@awk '/^west / {n++} n == 2 && /^west / && !done {held = $$0; done = 1; next} {print} \
	    held != "" && /^west / {print held; held = ""}' \
	    flow/pin_plan.txt > build/pin_plan/swapped.txt
	@! cmp -s flow/pin_plan.txt build/pin_plan/swapped.txt
	@if $(PYTHON) scripts/pin_plan.py --def $(COMPACT_FLOW)/final.def --order --check build/pin_plan/swapped.txt \
	    > build/pin_plan/swapped.log 2>&1; then echo "pin_plan: a plan with two pins swapped passed"; exit 1; fi
	@echo "pin_plan: rejected a plan with two pins swapped: $$(tail -1 build/pin_plan/swapped.log)"
	$(PYTHON) scripts/pin_plan.py --def $(COMPACT_FLOW)/final.def --order --check flow/pin_plan.txt

FORCE:

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/run_ci.sh
