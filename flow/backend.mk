# back end: clock tree, routing, ECO, GDS and views, in a run folder of its own
BACKEND_VARIANT ?= signoff
BACKEND_CORES ?= 8

SLICE_BACKEND = $(FLOW_WORK)/qre_slice/results/asap7/qre_slice/$(BACKEND_VARIANT)
TOP_BACKEND = $(FLOW_WORK)/qre_top/results/asap7/qre_top/$(BACKEND_VARIANT)

# $(1) block, $(2) ORFS targets, $(3) stage for the repair margin
define backend_orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/backend.cfg QRE_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_PLATFORM) WORK_HOME=$(FLOW_WORK)/$(1) FLOW_VARIANT=$(BACKEND_VARIANT) \
	NUM_CORES=$(BACKEND_CORES) QRE_STAGE=$(3) $(2)
endef

# front end's placement, copied in
# The placement steps run with the front end's settings on a copy of its
# global placement, so that its reruns and these stages never share a folder.
.PHONY: slice-backend-seed slice-backend-place
slice-backend-seed: FORCE
	mkdir -p $(SLICE_BACKEND)
	cd $(SLICE_RESULTS) && cp -p 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 1_synth.odb 2_floorplan.odb 2_floorplan.sdc \
		3_3_place_gp.odb scan_chains.txt mem.json clock_period.txt $(SLICE_BACKEND)/

slice-backend-place: flow-platform FORCE
	$(call orfs,qre_slice,$(BACKEND_VARIANT),,NUM_CORES=$(BACKEND_CORES) QRE_STAGE=place) \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slice: clock tree to GDS
.PHONY: slice-cts slice-route slice-eco slice-final slice-backend
slice-cts: flow-platform FORCE
	$(call backend_orfs,qre_slice,do-4_1_cts do-4_cts,cts)

slice-route: FORCE
	$(call backend_orfs,qre_slice,do-5_1_grt,grt)
	$(call backend_orfs,qre_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt)

# The ECO reads 5_route.odb and writes it again, so the routed database
# before it is kept as 5_route_pre_eco.odb.
slice-eco: FORCE
	cp -p $(SLICE_BACKEND)/5_3_fillcell.odb $(SLICE_BACKEND)/5_route_pre_eco.odb
	cp -p $(SLICE_BACKEND)/5_3_fillcell.odb $(SLICE_BACKEND)/5_route.odb
	$(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,grt)

slice-final: FORCE
	$(call backend_orfs,qre_slice,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,grt)

slice-backend: slice-cts slice-route slice-eco slice-final

# views of the routed slice for the top, one corner a session
# $(1) corner, $(2) its Liberty tag
define routed_view
QRE_VIEW_CORNER=$(1) QRE_VIEW_DIR=$(VIEW_DIR) QRE_VIEW_NAME=qre_slice PLATFORM_DIR=$(FLOW_PLATFORM) \
	QRE_VIEW_DB=$(SLICE_BACKEND)/6_final.odb QRE_VIEW_SDC=constraints/qre_slice.func.sdc \
	QRE_VIEW_RCX=$(FLOW_PLATFORM)/rcx_patterns.rules \
	QRE_VIEW_LEFS="$(KIT_LEFS) $(SLICE_MACRO_LEFS)" QRE_VIEW_LIBS="$(call std_libs,$(2)) $(SLICE_MACRO_LIBS)" \
	openroad -no_init -threads 4 -exit flow/views.tcl > $(VIEW_DIR)/qre_slice_$(1).log 2>&1
endef

.PHONY: views
views: FORCE
	@mkdir -p $(VIEW_DIR)
	$(call routed_view,slow,SS)
	$(call routed_view,fast,FF)
	$(call routed_view,typical,TT)
	cp $(SLICE_BACKEND)/6_final.gds $(VIEW_DIR)/qre_slice.gds
	cp $(SLICE_BACKEND)/6_final.v $(VIEW_DIR)/qre_slice.v
