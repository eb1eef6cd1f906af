FLOW_HOME ?= /opt/orfs/flow
FLOW_PLATFORM := $(abspath $(BUILD))/platform/asap7
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_STAGE := flow/stage.sh
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

QRE_RTL := $(abspath rtl/qre_pkg.sv $(filter-out rtl/qre_pkg.sv,$(sort $(wildcard rtl/*.sv))))
PLATFORM_FILES := $(FLOW_PLATFORM)/config.mk $(FLOW_PLATFORM)/setRC.tcl

KIT_LIBS := $(FLOW_PLATFORM)/lib/NLDM
KIT_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(1) SS, TT or FF: the kit's standard cell Liberty of every threshold voltage
std_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIBS)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_STD_LIBS = $(call std_libs,SS)
VIEW_DIR := $(abspath $(BUILD))/views
platform_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_PLATFORM)/config.mk)

.PHONY: flow-platform flow-ci FORCE
FORCE:

# run-time platform
flow-platform: $(FLOW_PLATFORM)/config.mk

$(FLOW_PLATFORM)/config.mk $(FLOW_PLATFORM)/setRC.tcl &: flow/platform.tcl flow/rc_fit.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh flow/platform.tcl $(FLOW_PLATFORM)

# $(1) block, $(2) variant, $(3) RTL files, $(4) extra ORFS settings
# The flow's do- steps of one call must run in order: under make -j, the copy
# into 2_floorplan.odb ran ahead of the grid step and kept the old floorplan.
# They stop at the first failed step even under make signoff's -k: a
# detailed route that was stopped went on to fill in pass b04.
define orfs
$(MAKE) --no-print-directory -j1 --no-keep-going -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk QRE_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_PLATFORM) WORK_HOME=$(FLOW_WORK)/$(1) FLOW_VARIANT=$(2) \
	NUM_CORES=$(NUM_CORES) QRE_RTL_FILES="$(3)" $(4)
endef

# $(1) block, $(2) variable prefix, $(3) corner, $(4) its Liberty tag
define report_corner
@QRE_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_PLATFORM) QRE_REPORT_CORNER=$(3) \
	QRE_REPORT_DB=$(or $(CHECK_DB),$($(2)_RESULTS)/3_place.odb) QRE_REPORT_SDC=constraints/$(1).func.sdc \
	QRE_REPORT_LIBS="$(call std_libs,$(4)) $($(2)_MACRO_LIBS_$(4))" \
	$(OPENROAD) flow/report_paths.tcl > $($(2)_RESULTS)/paths_$(3).txt 2>&1
@grep -A1 "^corner\|^worst slack\|^tns" $($(2)_RESULTS)/paths_$(3).txt | grep -v "^--"
@! grep -q "STA-0354\|not found" $($(2)_RESULTS)/paths_$(3).txt
endef

# Each block runs its stages in build/flow/BLOCK/results/asap7/BLOCK/VARIANT.
# A stage reruns only when the content of its inputs or its settings change.
# $(1) block, $(2) target prefix, $(3) variable prefix
PICTURE_STAGE ?= placed

define block_flow
$(3)_VARIANT ?= main
$(3)_SETTINGS ?=
$(3)_RTL ?= $$(QRE_RTL)
$(3)_RESULTS = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$$($(3)_VARIANT)
$(3)_STAMPS = $(FLOW_WORK)/$(1)/stamps/$$($(3)_VARIANT)
$(3)_INPUTS = flow/$(1)/config.mk flow/$(1)/layout.mk $(PLATFORM_FILES) $$($(3)_EXTRA_INPUTS)

.PHONY: $(2)-synth $(2)-floorplan $(2)-global-place $(2)-place $(2)-check $(2)-check-sdc $(2)-report $(2)-picture

$(2)-synth: flow-platform FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/synth "$$($(3)_SETTINGS)" $$($(3)_RTL) constraints/$(1).func.sdc flow/$(1)/config.mk $(PLATFORM_FILES) $$($(3)_EXTRA_INPUTS) -- \
	$$(call orfs,$(1),$$($(3)_VARIANT),$$($(3)_RTL),$$($(3)_SETTINGS) QRE_STAGE=synth) \
		do-yosys-canonicalize do-yosys do-1_synth

# The macros and pins are placed by the floorplan script, so the stock macro
# placer's step is replaced by a copy.
$(2)-floorplan: $(2)-synth FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/floorplan "$$($(3)_SETTINGS)" $$($(3)_RESULTS)/1_synth.odb $$($(3)_RESULTS)/1_synth.sdc $$($(3)_INPUTS) \
		flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/lib.tcl flow/scan_insert.tcl flow/size_outline.tcl $(wildcard flow/$(1)/outline.tcl) -- \
	bash -c '$$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=floorplan) do-2_1_floorplan \
		&& cp $$($(3)_RESULTS)/2_1_floorplan.odb $$($(3)_RESULTS)/2_2_floorplan_macro.odb \
		&& $$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=floorplan) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

$(2)-global-place: $(2)-floorplan FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/global_place "$$($(3)_SETTINGS)" $$($(3)_RESULTS)/2_floorplan.odb $$($(3)_RESULTS)/2_floorplan.sdc $$($(3)_INPUTS) \
		flow/lib.tcl flow/scan_stitch.tcl -- \
	$$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(2)-place: $(2)-global-place FORCE
	@$(FLOW_STAGE) $$($(3)_STAMPS)/place "$$($(3)_SETTINGS)" $$($(3)_RESULTS)/3_3_place_gp.odb $$($(3)_RESULTS)/2_floorplan.sdc $$($(3)_INPUTS) \
		flow/place_repair.tcl flow/slow_nets.tcl flow/static_nets.tcl flow/lib.tcl flow/place_finish.tcl $(wildcard flow/$(1)/place_repair.tcl) -- \
	$$(call orfs,$(1),$$($(3)_VARIANT),,$$($(3)_SETTINGS) QRE_STAGE=place) \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# constraints of both modes on the placed design, or the one in CHECK_DB
$(2)-check-sdc: flow-platform FORCE
	@for mode in func shift; do \
	QRE_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_PLATFORM) QRE_CHECK_DIR=$$($(3)_RESULTS) QRE_CHECK_GLOBAL=$$(CHECK_GLOBAL) \
	QRE_CHECK_DB=$$(or $$(CHECK_DB),$$($(3)_RESULTS)/3_place.odb) QRE_CHECK_SDC=constraints/$(1).$$$$mode.sdc \
	QRE_CHECK_LIBS="$$(SLOW_STD_LIBS) $$($(3)_MACRO_LIBS)" \
	$(OPENROAD) flow/check_constraints.tcl > $$($(3)_RESULTS)/check_sdc_$$$$mode.log 2>&1; \
	grep -E "^(PASS|FAIL|NOTE|  )" $$($(3)_RESULTS)/check_sdc_$$$$mode.log; \
	grep -q "check_constraints .*: 0 failed" $$($(3)_RESULTS)/check_sdc_$$$$mode.log || exit 1; \
	done

# slack and worst paths of the placed design, slow and fast corner
$(2)-report: flow-platform FORCE
	$$(call report_corner,$(1),$(3),slow,SS)
	$$(call report_corner,$(1),$(3),fast,FF)

# layout picture, runs/$(1)_placed.png, or runs/$(1)_routed.png of the
# final database with PICTURE_STAGE=routed
$(2)-picture: FORCE
	QT_QPA_PLATFORM=offscreen QRE_PICTURE_DB=$$(or $$(CHECK_DB),$$(if $$(filter routed,$$(PICTURE_STAGE)),$$($(3)_BACKEND)/6_final.odb,$$($(3)_RESULTS)/3_place.odb)) \
	QRE_PICTURE_PNG=$(CURDIR)/runs/$(1)_$$(PICTURE_STAGE).png openroad -gui -no_splash flow/picture.tcl > $(BUILD)/$(1)_picture.log 2>&1
	QRE_PICTURE_PNG=$(CURDIR)/runs/$(1)_$$(PICTURE_STAGE).png klayout -zz -r flow/picture_palette.py

# floorplan and scan targets on the placed design
$(2)-check: flow-platform FORCE
	QRE_ROOT=$(CURDIR) QRE_CHECK_DESIGN=$(1) QRE_CHECK_GLOBAL=$$(CHECK_GLOBAL) \
	QRE_CHECK_DB=$$(or $$(CHECK_DB),$$($(3)_RESULTS)/3_place.odb) QRE_CHECK_SDC=$$($(3)_RESULTS)/2_floorplan.sdc \
	QRE_CHECK_LIBS="$$(SLOW_STD_LIBS) $$($(3)_MACRO_LIBS)" \
	QRE_CLOCK_CELLS="$$(call platform_setting,QRE_CLOCK_CELLS)" QRE_DELAY_CELLS="$$(call platform_setting,QRE_DELAY_CELLS)" \
	$(OPENROAD) flow/check_floorplan.tcl
endef

SLICE_MACRO_LIBS = $(KIT_LIBS)/fakeram_256x64.lib
SLICE_MACRO_LIBS_SS = $(SLICE_MACRO_LIBS)
SLICE_MACRO_LIBS_FF = $(SLICE_MACRO_LIBS)
SLICE_MACRO_LEFS = $(FLOW_PLATFORM)/lef/fakeram_256x64.lef
TOP_MACRO_LIBS = $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_64x256.lib $(VIEW_DIR)/qre_slice_slow.lib
TOP_MACRO_LIBS_SS = $(TOP_MACRO_LIBS)
TOP_MACRO_LIBS_FF = $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_64x256.lib $(VIEW_DIR)/qre_slice_fast.lib

# The slice's sources are the files that its design file lists, so a change
# to a module of the top alone leaves the slice's stages standing (before,
# every RTL file but qre_top.sv counted, and a change to the top's
# containment or register crossing ran the slice's stages again).
SLICE_RTL ?= $(abspath $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qre_slice.json"))["files"]))'))
$(eval $(call block_flow,qre_slice,slice,SLICE))

# views of the placed slice for the top's front end, one corner a session
# They stand apart from the routed slice's views in build/views, which the
# top's back end reads.
PLACED_VIEW_DIR := $(VIEW_DIR)/placed

# $(1) corner, $(2) its Liberty tag
define slice_view
QRE_VIEW_CORNER=$(1) QRE_VIEW_DIR=$(PLACED_VIEW_DIR) QRE_VIEW_NAME=qre_slice QRE_VIEW_OPEN_LAYERS=M6 PLATFORM_DIR=$(FLOW_PLATFORM) \
	QRE_VIEW_DB=$(SLICE_RESULTS)/3_place.odb QRE_VIEW_SDC=constraints/qre_slice.func.sdc \
	QRE_VIEW_LEFS="$(KIT_LEFS) $(SLICE_MACRO_LEFS)" QRE_VIEW_LIBS="$(call std_libs,$(2)) $(SLICE_MACRO_LIBS)" \
	$(OPENROAD) flow/abstract.tcl > $(PLACED_VIEW_DIR)/qre_slice_$(1).log 2>&1
endef

.PHONY: slice-views
slice-views: slice-place FORCE
	@mkdir -p $(PLACED_VIEW_DIR)
	@$(FLOW_STAGE) $(SLICE_STAMPS)/views "$(SLICE_SETTINGS) $(PLACED_VIEW_DIR)" $(SLICE_RESULTS)/3_place.odb constraints/qre_slice.func.sdc \
		flow/abstract.tcl flow/lib.tcl flow/abstract_lef.tcl $(PLATFORM_FILES) -- \
	bash -c '$(call slice_view,slow,SS) && $(call slice_view,fast,FF) && $(call slice_view,typical,TT)'

# The top reads the slice as the Liberty cell of its views, so the slice's
# own module is left out of the top's sources.
TOP_RTL ?= $(filter-out %/qre_slice.sv,$(QRE_RTL))
TOP_EXTRA_INPUTS = $(PLACED_VIEW_DIR)/qre_slice.lef $(PLACED_VIEW_DIR)/qre_slice_slow.lib $(PLACED_VIEW_DIR)/qre_slice_fast.lib
TOP_SETTINGS ?= QRE_VIEWS=$(PLACED_VIEW_DIR)

$(eval $(call block_flow,qre_top,top,TOP))

# the top starts from the views of the placed slice
top-synth: slice-views

# CI: the slice through global placement, then its constraints in both modes
# and its floorplan and scan targets on that database
flow-ci: slice-global-place
	$(MAKE) --no-print-directory slice-check-sdc CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_GLOBAL=1
	$(MAKE) --no-print-directory slice-check CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_GLOBAL=1

# bump feed points of the top's grid, for the sign-off configuration
.PHONY: top-bumps
top-bumps: FORCE
	QRE_BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb QRE_BUMPS_TOML=$(FLOW_WORK)/qre_top/bumps.toml \
	$(OPENROAD) flow/bumps.tcl
