# back end: clock tree, routing, ECO, GDS and views, in a run folder of its own
# Each stage reruns only when the content of its inputs or its settings
# change (flow/stage.sh); remove its stamp to force a rerun.
BACKEND_VARIANT ?= signoff
BACKEND_CORES ?= 8
TOP_CORES ?= 12
# threads of the top's ECO, swap and final stages, which run after the
# slice's own stages have ended and so may take the threads that those held
TOP_ECO_CORES ?= 14


SLICE_BACKEND = $(FLOW_WORK)/qre_slice/results/asap7/qre_slice/$(BACKEND_VARIANT)
TOP_BACKEND = $(FLOW_WORK)/qre_top/results/asap7/qre_top/$(BACKEND_VARIANT)
SLICE_BACKEND_STAMPS = $(FLOW_WORK)/qre_slice/stamps/$(BACKEND_VARIANT)
TOP_BACKEND_STAMPS = $(FLOW_WORK)/qre_top/stamps/$(BACKEND_VARIANT)
BACKEND_SCRIPTS = flow/lib.tcl $(PLATFORM_FILES)
SLICE_BACKEND_INPUTS = flow/qre_slice/backend.cfg flow/qre_slice/config.mk flow/qre_slice/layout.mk $(BACKEND_SCRIPTS)
TOP_BACKEND_INPUTS = flow/qre_top/backend.cfg flow/qre_top/config.mk flow/qre_top/layout.mk $(BACKEND_SCRIPTS)
SLICE_VIEWS = $(addprefix $(VIEW_DIR)/qre_slice,.lef .gds _slow.lib _fast.lib _typical.lib)
# Python with the klayout module, for the GDS views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the kit's cell libraries, expanded by the shell when the recipe runs
KIT_GDS = $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds

# $(1) block, $(2) ORFS targets, $(3) stage for the repair margin, $(4) the
# block's settings file if not backend.cfg
define backend_orfs
$(MAKE) --no-print-directory -j1 --no-keep-going -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(or $(4),backend.cfg) QRE_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_PLATFORM) WORK_HOME=$(FLOW_WORK)/$(1) FLOW_VARIANT=$(BACKEND_VARIANT) \
	NUM_CORES=$(BACKEND_CORES) QRE_STAGE=$(3) $(2)
endef

# slice: the front end's global placement, copied in
# The placement steps run with the front end's settings on a copy of its
# global placement, so that its reruns and these stages never share a folder.
.PHONY: slice-backend-seed slice-backend-place slice-cts slice-route slice-detail-route slice-eco slice-eco-swap slice-final slice-backend
slice-backend-seed: slice-global-place FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/seed "" $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/3_3_place_gp.odb -- \
	bash -c 'mkdir -p $(SLICE_BACKEND) && cd $(SLICE_RESULTS) && cp -p 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 1_synth.odb \
		2_floorplan.odb 2_floorplan.sdc 3_3_place_gp.odb scan_chains.txt mem.json clock_period.txt $(SLICE_BACKEND)/'

slice-backend-place: slice-backend-seed FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/place "$(SLICE_SETTINGS)" $(SLICE_BACKEND)/3_3_place_gp.odb $(SLICE_INPUTS) \
		flow/place_repair.tcl flow/slow_nets.tcl flow/place_finish.tcl -- \
	$(call orfs,qre_slice,$(BACKEND_VARIANT),,NUM_CORES=$(BACKEND_CORES) QRE_STAGE=place) \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slice: clock tree to GDS
slice-cts: slice-backend-place FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/cts "" $(SLICE_BACKEND)/3_place.odb $(SLICE_BACKEND_INPUTS) \
		constraints/qre_slice.func.sdc flow/cts_pre.tcl flow/cts_gate_split.tcl flow/lib.tcl flow/cts.tcl flow/scan_restitch.tcl flow/clock_fixes.tcl -- \
	$(call backend_orfs,qre_slice,do-4_1_cts do-4_cts,cts)

slice-route: slice-cts FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/route "" $(SLICE_BACKEND)/4_cts.odb $(SLICE_BACKEND_INPUTS) flow/global_route.tcl flow/global_route_final.tcl -- \
	bash -c '$(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,grt) && \
		$(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/global_route_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final,grt) && \
		$(call backend_orfs,qre_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt)'

# detailed route alone, from an existing global route (working target)
slice-detail-route: FORCE
	$(call backend_orfs,qre_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt)

# The ECO (flow/eco.tcl) reads 5_route.odb and writes it again, so the
# routed database before it is kept as 5_route_pre_eco.odb. It repairs on
# the block's own extraction, made in a session of its own
# (flow/eco_extract.tcl), and routes again only the nets that it changed. Its
# settings are the block's eco.cfg, which adds the ECO's margins to
# backend.cfg, so that they can change without rerunning the stages before.
# ECO=0 passes the routed database through. The ECO's result is kept as
# 5_route_eco.odb (at the top, after the clock-slew stage below, which
# reads the rounds' result 5_route_eco_rounds.odb), and the swap stage
# (flow/eco_swap.tcl, settings in eco_swap.cfg) mends the last hold misses
# of its route by threshold-voltage swaps into 5_route.odb, which the final
# stage reads.
# Both levels run the ECO. The top's first ran in pass b07 (hold from
# -35.9 ps on 483 endpoints to -4.0 ps on 4), and its full route takes about
# an hour.
ECO ?= 1
SLICE_ECO ?= $(ECO)
TOP_ECO ?= $(ECO)
# Rounds of the ECO, each an extraction and a repair with its route. The
# first round's route gives the nets that it changed new wires, whose
# slews and delays its repair could only estimate (on the b06 slice one
# OR3x1 whose clock-gate loads had become ICGx5 read 0.466 ns of slew and
# -47.5 ps of setup after the first round); the second round repairs those
# on their extraction and changes far fewer nets.
# The top ran one round up to pass b09a: its incremental route took as long
# as a full one and stopped after an hour with DRT-1231 on the b06 top (pass
# b07), before pin access was computed afresh. In pass b09c the top's second
# round (110 cells) routed incrementally in 60 minutes on 8 threads with no
# marker and took hold from -24.4 ps to +8.1 ps on its own extraction, where
# one round left -24.1 ps at sign-off (b09a).
# The slice runs three: in pass b10s a third round, run by hand on b09s's
# second (which had left -2.0 ps at FF on one endpoint after its
# incremental route), added 7 cells, routed in 31 minutes on 6 threads with
# no marker, and the slice then signed off with hold +9.4 ps.
# The top's second round also feeds the late port registers from nearby
# ungated nets (QRE_ECO_PORT_CLOCK_ROUND in flow/qre_top/eco.cfg,
# flow/eco_port_clocks.tcl), which top-b10t left 113 to 167 ps after the
# mean at sign-off, and mends what that moves with the first round's misses.
# The top runs a third round after it: in run c13, with two, the second
# round's route left one pin at 0.386 ns of slew and hold at -6.0 ps, and
# the top failed sign-off on that pin. A third round, run by hand on c13's
# ECO result, found the pin and the hold miss and repaired both on its
# estimates (64 cells); its route had not ended when this was written.
# The swap stage takes the last few hold misses.
ECO_ROUNDS ?= 2
SLICE_ECO_ROUNDS ?= 3
TOP_ECO_ROUNDS ?= 3

slice-eco: slice-route FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/eco "ECO=$(SLICE_ECO) ROUNDS=$(SLICE_ECO_ROUNDS)" $(SLICE_BACKEND)/5_3_fillcell.odb $(SLICE_BACKEND_INPUTS) flow/qre_slice/eco.cfg flow/eco.tcl flow/eco_load.tcl flow/eco_extract.tcl flow/eco_port_clocks.tcl flow/port_clocks.tcl -- \
	bash -c 'cp -p $(SLICE_BACKEND)/5_3_fillcell.odb $(SLICE_BACKEND)/5_route_pre_eco.odb && \
		cp -p $(SLICE_BACKEND)/5_3_fillcell.odb $(SLICE_BACKEND)/5_route.odb && \
		if [ $(SLICE_ECO) = 1 ]; then for round in $$(seq $(SLICE_ECO_ROUNDS)); do \
		$(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round,grt,eco.cfg) && \
		QRE_ECO_ROUND=$$round $(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round,grt,eco.cfg) || exit 1; done; fi && \
		cp -p $(SLICE_BACKEND)/5_route.odb $(SLICE_BACKEND)/5_route_eco.odb'

# the ECO's stamp stands for its result, 5_route_eco.odb
slice-eco-swap: slice-eco FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/eco_swap "ECO=$(SLICE_ECO)" $(SLICE_BACKEND_STAMPS)/eco $(SLICE_BACKEND_INPUTS) flow/qre_slice/eco.cfg flow/qre_slice/eco_swap.cfg flow/eco_swap.tcl flow/eco_swap_apply.tcl flow/eco_load.tcl -- \
	bash -c 'cp -p $(SLICE_BACKEND)/5_route_eco.odb $(SLICE_BACKEND)/5_route.odb && \
		if [ $(SLICE_ECO) = 1 ]; then $(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap,grt,eco_swap.cfg) && \
		$(call backend_orfs,qre_slice,run RUN_SCRIPT=$(CURDIR)/flow/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_swap_apply,grt,eco_swap.cfg); fi'

slice-final: slice-eco-swap FORCE
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/final "" $(SLICE_BACKEND)/5_route.odb $(SLICE_BACKEND_INPUTS) -- \
	$(call backend_orfs,qre_slice,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,grt)

slice-backend: slice-final

# views of the routed slice for the top, one corner a session
# SLICE_VIEW_DB=.../4_cts.odb gives early views from the built tree with
# placement parasitics; `views` then skips the GDS and netlist.
SLICE_VIEW_DB ?= $(SLICE_BACKEND)/6_final.odb

# $(1) level, $(2) mode, $(3) database, $(4) LEFs, $(5) slow Liberty files,
# $(6) view folder: the mode's constraints written flat (flow/view_sdc.tcl)
define mode_sdc
QRE_VIEW_DB=$(3) QRE_VIEW_SDC=constraints/$(1).$(2).sdc QRE_VIEW_OUT=$(6)/$(1).$(2).sdc \
	QRE_VIEW_SPEF=$(6)/$(1)_slow.spef QRE_VIEW_LEFS="$(4)" QRE_VIEW_LIBS="$(5)" \
	openroad -no_init -threads 4 -exit flow/view_sdc.tcl > $(6)/$(1).$(2).sdc.log 2>&1
endef

# $(1) corner, $(2) its Liberty tag
define routed_view
QRE_VIEW_CORNER=$(1) QRE_VIEW_DIR=$(VIEW_DIR) QRE_VIEW_NAME=qre_slice QRE_VIEW_OPEN_LAYERS=M6 PLATFORM_DIR=$(FLOW_PLATFORM) \
	QRE_VIEW_DB=$(SLICE_VIEW_DB) QRE_VIEW_ESTIMATE=$(if $(filter 4_cts.odb,$(notdir $(SLICE_VIEW_DB))),1,0) QRE_VIEW_SDC=constraints/qre_slice.func.sdc \
	QRE_VIEW_RCX=$(FLOW_PLATFORM)/rcx_patterns.rules \
	QRE_VIEW_LEFS="$(KIT_LEFS) $(SLICE_MACRO_LEFS)" QRE_VIEW_LIBS="$(call std_libs,$(2)) $(SLICE_MACRO_LIBS)" \
	openroad -no_init -threads 4 -exit flow/views.tcl > $(VIEW_DIR)/qre_slice_$(1).log 2>&1
endef

.PHONY: views slice-views-routed views-only top-views
views: slice-views-routed top-views

slice-views-routed: $(if $(filter 6_final.odb,$(notdir $(SLICE_VIEW_DB))),slice-final) FORCE
	@$(MAKE) --no-print-directory views-only

# the views alone, from the database as it stands
views-only: FORCE
	@mkdir -p $(VIEW_DIR)
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/views "" $(SLICE_VIEW_DB) constraints/qre_slice.func.sdc constraints/qre_slice.shift.sdc flow/views.tcl flow/view_sdc.tcl flow/lib.tcl flow/abstract_lef.tcl \
		flow/view_gds.py $(PLATFORM_FILES) -- \
	bash -c '$(call routed_view,slow,SS) && $(call routed_view,fast,FF) && $(call routed_view,typical,TT) && \
		if [ "$(notdir $(SLICE_VIEW_DB))" = 6_final.odb ]; then \
		$(call mode_sdc,qre_slice,func,$(SLICE_VIEW_DB),$(KIT_LEFS) $(SLICE_MACRO_LEFS),$(call std_libs,SS) $(SLICE_MACRO_LIBS),$(VIEW_DIR)) && \
		$(call mode_sdc,qre_slice,shift,$(SLICE_VIEW_DB),$(KIT_LEFS) $(SLICE_MACRO_LEFS),$(call std_libs,SS) $(SLICE_MACRO_LIBS),$(VIEW_DIR)) && \
		$(KLAYOUT_PYTHON) flow/view_gds.py $(SLICE_BACKEND)/6_final.gds $(VIEW_DIR)/qre_slice.gds qre_slice_ $(KIT_GDS) && \
		cp $(SLICE_BACKEND)/6_final.v $(VIEW_DIR)/qre_slice.v; fi'

# views of the routed slice before its ECO (5_3_fillcell.odb), one corner a
# session, for the top's clock tree and routes, so that these run beside
# the slice's ECO rounds; the top's ECO and the stages after it read the
# final views in build/views. The LEF that the top's database carries comes
# from the placed slice's views either way; the Liberty views give the
# slice's clock latency and port timing, which the slice's ECO moves by a
# few picoseconds (its first round mends clock leaves), and the top's ECO
# repairs on the final views. Pass b10t ran its tree and routes on an
# earlier pass's final slice views and its ECO on the newer ones, and
# passed setup and hold at sign-off.
PRE_ECO_VIEW_DIR := $(VIEW_DIR)/pre_eco
SLICE_PRE_ECO_DB = $(SLICE_BACKEND)/5_3_fillcell.odb
SLICE_PRE_ECO_VIEWS = $(addprefix $(PRE_ECO_VIEW_DIR)/qre_slice,.lef _slow.lib _fast.lib _typical.lib)

# $(1) corner, $(2) its Liberty tag
define pre_eco_view
QRE_VIEW_CORNER=$(1) QRE_VIEW_DIR=$(PRE_ECO_VIEW_DIR) QRE_VIEW_NAME=qre_slice QRE_VIEW_OPEN_LAYERS=M6 PLATFORM_DIR=$(FLOW_PLATFORM) \
	QRE_VIEW_DB=$(SLICE_PRE_ECO_DB) QRE_VIEW_ESTIMATE=0 QRE_VIEW_SDC=constraints/qre_slice.func.sdc \
	QRE_VIEW_RCX=$(FLOW_PLATFORM)/rcx_patterns.rules \
	QRE_VIEW_LEFS="$(KIT_LEFS) $(SLICE_MACRO_LEFS)" QRE_VIEW_LIBS="$(call std_libs,$(2)) $(SLICE_MACRO_LIBS)" \
	openroad -no_init -threads 4 -exit flow/views.tcl > $(PRE_ECO_VIEW_DIR)/qre_slice_$(1).log 2>&1
endef

.PHONY: slice-views-pre-eco
slice-views-pre-eco: slice-route FORCE
	@mkdir -p $(PRE_ECO_VIEW_DIR)
	@$(FLOW_STAGE) $(SLICE_BACKEND_STAMPS)/views_pre_eco "" $(SLICE_PRE_ECO_DB) constraints/qre_slice.func.sdc flow/views.tcl flow/lib.tcl flow/abstract_lef.tcl \
		$(PLATFORM_FILES) -- \
	bash -c '$(call pre_eco_view,slow,SS) && $(call pre_eco_view,fast,FF) && $(call pre_eco_view,typical,TT)'

# top: the front end's placement, copied in, then clock tree to GDS
# The top's synthesis and placement take the views of the placed slice; the
# clock tree and routes read the routed slice's views before its ECO, and
# the ECO and later stages its final views in build/views.
.PHONY: top-backend-seed top-cts top-route top-detail-route top-eco top-eco-clock top-eco-swap top-final top-backend
top-backend-seed: top-place FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/seed "" $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/3_place.odb -- \
	bash -c 'mkdir -p $(TOP_BACKEND) && cd $(TOP_RESULTS) && cp -p 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 2_floorplan.odb \
		2_floorplan.sdc 3_place.odb 3_place.sdc scan_chains.txt mem.json clock_period.txt $(TOP_BACKEND)/'

top-cts: top-backend-seed slice-views-pre-eco FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/cts "" $(TOP_BACKEND)/3_place.odb $(SLICE_PRE_ECO_VIEWS) $(TOP_BACKEND_INPUTS) \
		constraints/qre_top.func.sdc flow/cts_pre.tcl flow/qre_top/cts_pre.tcl flow/cts_gate_split.tcl flow/cts.tcl flow/scan_restitch.tcl flow/clock_fixes.tcl flow/cts_balance.tcl flow/cts_gates.tcl flow/port_clocks.tcl -- \
	$(call backend_orfs,qre_top,do-4_1_cts do-4_cts NUM_CORES=$(TOP_CORES) QRE_VIEWS=$(PRE_ECO_VIEW_DIR),cts)

top-route: top-cts FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/route "" $(TOP_BACKEND)/4_cts.odb $(SLICE_PRE_ECO_VIEWS) $(TOP_BACKEND_INPUTS) flow/global_route.tcl flow/global_route_final.tcl -- \
	bash -c '$(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt NUM_CORES=$(TOP_CORES) QRE_VIEWS=$(PRE_ECO_VIEW_DIR),grt) && \
		$(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/global_route_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final NUM_CORES=$(TOP_CORES) QRE_VIEWS=$(PRE_ECO_VIEW_DIR),grt) && \
		$(call backend_orfs,qre_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(TOP_CORES) QRE_VIEWS=$(PRE_ECO_VIEW_DIR),grt)'

top-detail-route: FORCE
	$(call backend_orfs,qre_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(TOP_CORES) QRE_VIEWS=$(PRE_ECO_VIEW_DIR),grt)

top-eco: top-route slice-views-routed FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/eco "ECO=$(TOP_ECO) ROUNDS=$(TOP_ECO_ROUNDS)" $(TOP_BACKEND)/5_3_fillcell.odb $(SLICE_VIEWS) $(TOP_BACKEND_INPUTS) flow/qre_top/eco.cfg flow/eco.tcl flow/eco_load.tcl flow/eco_extract.tcl flow/eco_port_clocks.tcl flow/port_clocks.tcl -- \
	bash -c 'cp -p $(TOP_BACKEND)/5_3_fillcell.odb $(TOP_BACKEND)/5_route_pre_eco.odb && \
		cp -p $(TOP_BACKEND)/5_3_fillcell.odb $(TOP_BACKEND)/5_route.odb && \
		if [ $(TOP_ECO) = 1 ]; then for round in $$(seq $(TOP_ECO_ROUNDS)); do \
		$(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round NUM_CORES=$(TOP_ECO_CORES),grt,eco.cfg) && \
		QRE_ECO_ROUND=$$round $(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round NUM_CORES=$(TOP_ECO_CORES),grt,eco.cfg) || exit 1; done; fi && \
		cp -p $(TOP_BACKEND)/5_route.odb $(TOP_BACKEND)/5_route_eco_rounds.odb'

# The top's clock-slew stage (flow/eco_clock.tcl, settings in
# eco_clock.cfg): clock pins at the typical corner, as sign-off reads them,
# on the extraction of the ECO rounds' result (5_route_eco_rounds.odb, for
# which the ECO's stamp stands), in rounds of an extraction and a mend with
# its route; its result, 5_route_eco.odb, goes to the swap stage, which
# mends hold misses that its clock changes leave. Each round reads the
# typical Liberty alone: the kit's cells, the SRAMs and the slice's
# typical view.
TOP_ECO_CLOCK_ROUNDS ?= 2
TOP_TYPICAL_LIBS = $(call std_libs,TT) $(TOP_VIEW_SRAM_LIBS) $(VIEW_DIR)/qre_slice_typical.lib

top-eco-clock: top-eco FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/eco_clock "ECO=$(TOP_ECO) ROUNDS=$(TOP_ECO_CLOCK_ROUNDS) LIBS=$(TOP_TYPICAL_LIBS)" $(TOP_BACKEND_STAMPS)/eco $(SLICE_VIEWS) $(TOP_BACKEND_INPUTS) \
		flow/qre_top/eco.cfg flow/qre_top/eco_clock.cfg flow/eco_clock.tcl flow/eco_load.tcl flow/eco_extract.tcl -- \
	bash -c 'if [ ! -e $(TOP_BACKEND)/5_route_eco_rounds.odb ]; then echo "top-eco-clock: no 5_route_eco_rounds.odb; remove the stamp $(TOP_BACKEND_STAMPS)/eco and run again"; exit 1; fi && \
		cp -p $(TOP_BACKEND)/5_route_eco_rounds.odb $(TOP_BACKEND)/5_route.odb && \
		if [ $(TOP_ECO) = 1 ]; then for round in $$(seq $(TOP_ECO_CLOCK_ROUNDS)); do \
		$(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_extract_$$round NUM_CORES=$(TOP_ECO_CORES),grt,eco_clock.cfg) && \
		QRE_ECO_CLOCK_ROUND=$$round $(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_$$round NUM_CORES=$(TOP_ECO_CORES) CORNERS=typical TYPICAL_LIB_FILES="$(TOP_TYPICAL_LIBS)",grt,eco_clock.cfg) || exit 1; done; fi && \
		cp -p $(TOP_BACKEND)/5_route.odb $(TOP_BACKEND)/5_route_eco.odb'

top-eco-swap: top-eco-clock FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/eco_swap "ECO=$(TOP_ECO)" $(TOP_BACKEND_STAMPS)/eco_clock $(SLICE_VIEWS) $(TOP_BACKEND_INPUTS) flow/qre_top/eco.cfg flow/qre_top/eco_swap.cfg flow/eco_swap.tcl flow/eco_swap_apply.tcl flow/eco_load.tcl -- \
	bash -c 'cp -p $(TOP_BACKEND)/5_route_eco.odb $(TOP_BACKEND)/5_route.odb && \
		if [ $(TOP_ECO) = 1 ]; then $(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap NUM_CORES=$(TOP_ECO_CORES),grt,eco_swap.cfg) && \
		$(call backend_orfs,qre_top,run RUN_SCRIPT=$(CURDIR)/flow/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_swap_apply NUM_CORES=$(TOP_ECO_CORES),grt,eco_swap.cfg); fi'

top-final: top-eco-swap FORCE
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/final "" $(TOP_BACKEND)/5_route.odb $(SLICE_VIEWS) $(TOP_BACKEND_INPUTS) -- \
	$(call backend_orfs,qre_top,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds NUM_CORES=$(TOP_ECO_CORES),grt)

top-backend: top-final

# views of the routed top, one corner a session, each with the slices'
# views of its own corner
TOP_VIEW_DIR := $(VIEW_DIR)/top
TOP_VIEW_LEFS = $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef $(VIEW_DIR)/qre_slice.lef
TOP_VIEW_SRAM_LIBS = $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_64x256.lib

# $(1) corner, $(2) its Liberty tag
define top_view
QRE_VIEW_CORNER=$(1) QRE_VIEW_DIR=$(TOP_VIEW_DIR) QRE_VIEW_NAME=qre_top PLATFORM_DIR=$(FLOW_PLATFORM) \
	QRE_VIEW_DB=$(TOP_BACKEND)/6_final.odb QRE_VIEW_ESTIMATE=0 QRE_VIEW_SDC=constraints/qre_top.func.sdc \
	QRE_VIEW_RCX=$(FLOW_PLATFORM)/rcx_patterns.rules \
	QRE_VIEW_LEFS="$(KIT_LEFS) $(TOP_VIEW_LEFS)" \
	QRE_VIEW_LIBS="$(call std_libs,$(2)) $(TOP_VIEW_SRAM_LIBS) $(VIEW_DIR)/qre_slice_$(1).lib" \
	openroad -no_init -threads 4 -exit flow/views.tcl > $(TOP_VIEW_DIR)/qre_top_$(1).log 2>&1
endef

top-views: top-final FORCE
	@mkdir -p $(TOP_VIEW_DIR)
	@$(FLOW_STAGE) $(TOP_BACKEND_STAMPS)/views "" $(TOP_BACKEND)/6_final.odb $(SLICE_VIEWS) constraints/qre_top.func.sdc constraints/qre_top.shift.sdc \
		flow/views.tcl flow/view_sdc.tcl flow/lib.tcl flow/abstract_lef.tcl $(PLATFORM_FILES) -- \
	bash -c '$(call top_view,slow,SS) && $(call top_view,fast,FF) && $(call top_view,typical,TT) && \
		$(call mode_sdc,qre_top,func,$(TOP_BACKEND)/6_final.odb,$(KIT_LEFS) $(TOP_VIEW_LEFS),$(call std_libs,SS) $(TOP_VIEW_SRAM_LIBS) $(VIEW_DIR)/qre_slice_slow.lib,$(TOP_VIEW_DIR)) && \
		$(call mode_sdc,qre_top,shift,$(TOP_BACKEND)/6_final.odb,$(KIT_LEFS) $(TOP_VIEW_LEFS),$(call std_libs,SS) $(TOP_VIEW_SRAM_LIBS) $(VIEW_DIR)/qre_slice_slow.lib,$(TOP_VIEW_DIR)) && \
		cp $(TOP_BACKEND)/6_final.gds $(TOP_VIEW_DIR)/qre_top.gds && cp $(TOP_BACKEND)/6_final.v $(TOP_VIEW_DIR)/qre_top.v'

# The views read back once, as the chip's integration would load them: the
# top's netlist and SPEF timed at SS and FF with the slice's Liberty view
# (flow/readback_top.tcl), and both GDS files in KLayout
# (flow/readback_gds.py). It reads the views as they stand and builds none;
# the logs go to build/views/readback/.
.PHONY: views-readback
views-readback: FORCE
	@mkdir -p $(VIEW_DIR)/readback
	for corner in slow fast; do \
		READBACK_CORNER=$$corner READBACK_PLATFORM=$(FLOW_PLATFORM) READBACK_VIEWS=$(VIEW_DIR) \
		READBACK_SDC=$(CURDIR)/constraints/qre_top.func.sdc \
		openroad -no_init -threads 1 -exit flow/readback_top.tcl > $(VIEW_DIR)/readback/top_$$corner.log 2>&1 || exit 1; \
		grep "^readback" $(VIEW_DIR)/readback/top_$$corner.log; done
	$(KLAYOUT_PYTHON) flow/readback_gds.py $(VIEW_DIR)/qre_slice.gds $(TOP_VIEW_DIR)/qre_top.gds > $(VIEW_DIR)/readback/gds.log 2>&1
	grep -v "^  layers" $(VIEW_DIR)/readback/gds.log

# bump feed points under [power], from the front end's top-bumps file, whose
# keys stand at the top level of the TOML
.PHONY: top-bumps-power
top-bumps-power: FORCE
	@mkdir -p $(BUILD)/backend
	{ echo "# generated by make top-bumps-power (flow/bumps.tcl on the top floorplan): the bump feed points"; echo "[power]"; \
		grep -v "^#" $(FLOW_WORK)/qre_top/bumps.toml; } > signoff/qre_top.power.toml
