FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(abspath $(BUILD))/platform/asap7
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_STAGE := flow/stage.sh
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

QRE_RTL := $(abspath rtl/qre_pkg.sv $(filter-out rtl/qre_pkg.sv,$(sort $(wildcard rtl/*.sv))))
PLATFORM_FILES := $(FLOW_PLATFORM)/config.mk $(FLOW_PLATFORM)/setRC.tcl

.PHONY: flow-platform flow-ci FORCE
FORCE:

# run-time platform
flow-platform: $(FLOW_PLATFORM)/config.mk

$(FLOW_PLATFORM)/config.mk $(FLOW_PLATFORM)/setRC.tcl &: flow/platform.tcl flow/rc_fit.tcl
	tclsh flow/platform.tcl $(FLOW_PLATFORM)

# $(1) block, $(2) variant, $(3) RTL files, $(4) extra ORFS settings
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk QRE_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_PLATFORM) WORK_HOME=$(FLOW_WORK)/$(1) FLOW_VARIANT=$(2) \
	NUM_CORES=$(NUM_CORES) QRE_RTL_FILES="$(3)" $(4)
endef

# Each block runs its stages in build/flow/BLOCK/results/asap7/BLOCK/VARIANT.
# A stage reruns only when the content of its inputs or its settings change.
# $(1) block, $(2) target prefix, $(3) variable prefix
define block_flow
$(3)_VARIANT ?= main
$(3)_SETTINGS ?=
$(3)_RTL ?= $$(QRE_RTL)
$(3)_RESULTS = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$$($(3)_VARIANT)
$(3)_STAMPS = $(FLOW_WORK)/$(1)/stamps/$$($(3)_VARIANT)
$(3)_INPUTS = flow/$(1)/config.mk $(PLATFORM_FILES) $$($(3)_EXTRA_INPUTS)

.PHONY: $(2)-synth $(2)-floorplan $(2)-global-place $(2)-place $(2)-check

$(2)-synth: flow-platform FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/synth "$$($(3)_SETTINGS)" $$($(3)_RTL) constraints/$(1).func.sdc $$($(3)_INPUTS) -- \
	$$(call orfs,$(1),$$($(3)_VARIANT),$$($(3)_RTL),$$($(3)_SETTINGS) QRE_STAGE=synth) \
		do-yosys-canonicalize do-yosys do-1_synth

# The macros and pins are placed by the floorplan script, so the stock macro
# placer's step is replaced by a copy.
$(2)-floorplan: $(2)-synth FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/floorplan "$$($(3)_SETTINGS)" $$($(3)_RESULTS)/1_synth.odb $$($(3)_RESULTS)/1_synth.sdc $$($(3)_INPUTS) \
		flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/lib.tcl flow/scan_insert.tcl -- \
	bash -c '$$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=floorplan) do-2_1_floorplan \
		&& cp $$($(3)_RESULTS)/2_1_floorplan.odb $$($(3)_RESULTS)/2_2_floorplan_macro.odb \
		&& $$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=floorplan) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

$(2)-global-place: $(2)-floorplan FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/global_place "$$($(3)_SETTINGS)" $$($(3)_RESULTS)/2_floorplan.odb $$($(3)_RESULTS)/2_floorplan.sdc $$($(3)_INPUTS) \
		flow/lib.tcl flow/scan_stitch.tcl -- \
	$$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(2)-place: $(2)-global-place FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/place "$$($(3)_SETTINGS)" $$($(3)_RESULTS)/3_3_place_gp.odb $$($(3)_RESULTS)/2_floorplan.sdc $$($(3)_INPUTS) \
		flow/place_repair.tcl -- \
	$$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=place) \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(2)-check: FORCE
	$(OPENROAD) flow/check_floorplan.tcl -- $(1) $$($(3)_RESULTS)/3_place.odb $$($(3)_RESULTS)/scan_chains.txt
endef

$(eval $(call block_flow,qre_slice,slice,SLICE))
$(eval $(call block_flow,qre_top,top,TOP))
