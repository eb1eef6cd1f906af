# physical targets on a level's final layout (flow/checks/phys_*)
SLICE_FINAL_ODB ?= $(BUILD)/flow/qre_slice/results/asap7/qre_slice/signoff/6_final.odb
TOP_FINAL_ODB ?= $(BUILD)/flow/qre_top/results/asap7/qre_top/signoff/6_final.odb
PHYS_REPORTS ?= $(BUILD)/checks/phys
PHYS_DELAY_CELLS = $(call platform_setting,QRE_DELAY_CELLS) HB* *DLY*

.PHONY: check-phys-slice check-phys-top check-phys-bad-inputs

# $(1) block, $(2) database
# Both checks run even when the first fails, and each passes only on its
# own closing line, so a crash or a cut report fails.
define phys_checks
@mkdir -p $(PHYS_REPORTS)
@status=0; for check in outline cells; do \
	report=$(PHYS_REPORTS)/$(1)_$$check.rpt; \
	QRE_ROOT=$(CURDIR) QRE_CHECK_DESIGN=$(1) QRE_CHECK_DB=$(2) QRE_CHECK_SDC=constraints/$(1).func.sdc \
	QRE_CLOCK_CELLS="$(call platform_setting,QRE_CLOCK_CELLS)" QRE_DELAY_CELLS="$(PHYS_DELAY_CELLS)" \
	openroad -no_init -threads 1 -exit flow/checks/phys_$$check.tcl > $$report 2>&1 || status=1; \
	grep -E "^(database|die|cells|threshold|clock|standard|PASS|FAIL|NOTE|  )|ERROR|Error" $$report; \
	grep -q "^phys_$$check $(1): 0 failed" $$report || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "check-phys $(1): FAILED, reports in $(PHYS_REPORTS)"; \
	exit $$status
endef

check-phys-slice:
	$(call phys_checks,qre_slice,$(SLICE_FINAL_ODB))

check-phys-top:
	$(call phys_checks,qre_top,$(TOP_FINAL_ODB))

# Each bad input is made from the level's database by
# flow/checks/phys_bad_input.tcl and must fail every check named beside it.
PHYS_BAD_INPUTS = slice/slvt/slvt.share slice/core/aspect+utilization slice/sparse/utilization \
	slice/clock_gate/clock.cells slice/delay/delay.cells \
	top/channel/channel.u_slice1.to.u_slice2 top/outline/rectangle+aspect

check-phys-bad-inputs:
	@mkdir -p $(PHYS_REPORTS)/bad
	@status=0; for entry in $(PHYS_BAD_INPUTS); do \
	IFS=/ read level kind expected <<< "$$entry"; \
	source=$$([ $$level = slice ] && echo $(SLICE_FINAL_ODB) || echo $(TOP_FINAL_ODB)); \
	bad=$(PHYS_REPORTS)/bad/$${level}_$$kind; \
	QRE_ROOT=$(CURDIR) QRE_BAD_SOURCE=$$source QRE_BAD_KIND=$$kind QRE_BAD_ODB=$$bad.odb \
	openroad -no_init -threads 1 -exit flow/checks/phys_bad_input.tcl > $$bad.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-phys-$$level $${level^^}_FINAL_ODB=$$bad.odb PHYS_REPORTS=$$bad > $$bad.rpt 2>&1; \
	result=$$?; \
	for name in $${expected//+/ }; do \
	if [ $$result -ne 0 ] && grep -q "^FAIL $$name" $$bad.rpt; then \
	echo "$$level $$kind: fails as it must: $$(grep -m1 "^FAIL $$name" $$bad.rpt)"; \
	else echo "$$level $$kind: FAIL, no '$$name' failure, see $$bad.rpt"; status=1; fi; \
	done; done; exit $$status
# end of physical targets

# timing targets (flow/checks/timing_*)
TIMING_REPORTS ?= $(BUILD)/checks/timing
TIMING_THREADS ?= 2
TIMING_SLICE_DIR = $(FLOW_WORK)/qre_slice/results/asap7/qre_slice/signoff
TIMING_TOP_DIR = $(FLOW_WORK)/qre_top/results/asap7/qre_top/signoff
SLICE_GRT_ODB ?= $(TIMING_SLICE_DIR)/5_1_grt.odb
SLICE_SIGNOFF_ODB ?= $(TIMING_SLICE_DIR)/6_final.odb
SLICE_SIGNOFF_SPEF ?= $(TIMING_SLICE_DIR)/6_final.spef
TOP_GRT_ODB ?= $(TIMING_TOP_DIR)/5_1_grt.odb
TOP_SIGNOFF_ODB ?= $(TIMING_TOP_DIR)/6_final.odb
TOP_SIGNOFF_SPEF ?= $(TIMING_TOP_DIR)/6_final.spef
SLICE_RC_GRT_ODB ?= $(TIMING_REPORTS)/qre_slice/6_final_grt.odb
TOP_RC_GRT_ODB ?= $(TIMING_REPORTS)/qre_top/6_final_grt.odb
TIMING_SLICE_LIBS = $(SLOW_STD_LIBS) $(SLICE_MACRO_LIBS)
TIMING_TOP_LIBS = $(SLOW_STD_LIBS) $(TOP_MACRO_LIBS_SS)
TIMING_PATHS ?= 500
TIMING_MARGIN_GRT ?= $(call platform_setting,QRE_MARGIN_GRT)
TIMING_MARGIN_SIGNOFF ?= $(call platform_setting,QRE_MARGIN_SIGNOFF)

# flat design: the top's final netlist with every slice copy expanded
FLAT_TOP_V ?= $(TIMING_TOP_DIR)/6_final.v
FLAT_TOP_SPEF_SS ?= $(TOP_SIGNOFF_SPEF)
FLAT_TOP_SPEF_FF ?= $(TOP_SIGNOFF_SPEF)
FLAT_SLICE_V ?= $(VIEW_DIR)/qre_slice.v
FLAT_SLICE_SPEF_SS ?= $(VIEW_DIR)/qre_slice_slow.spef
FLAT_SLICE_SPEF_FF ?= $(VIEW_DIR)/qre_slice_fast.spef
FLAT_REPORTS ?= $(TIMING_REPORTS)/flat
FLAT_SRAM_LIBS = $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_64x256.lib

.PHONY: check-flat-timing flat-timing-dry-run check-rc-correlation-slice check-rc-correlation-top \
	check-stage-margins-slice check-stage-margins-top rc-fit

# $(1) files that must exist, $(2) check
define timing_inputs
for file in $(1); do [ -f "$$file" ] || { echo "FAIL $(2): missing $$file"; exit 1; }; done
endef

# $(1) Liberty tag of the corner, $(2) mode
define flat_session
QRE_FLAT_CORNER=$(1) QRE_FLAT_MODE=$(2) QRE_FLAT_LIBS="$(call std_libs,$(1)) $(FLAT_SRAM_LIBS)" \
	QRE_FLAT_TOP_V=$(FLAT_TOP_V) QRE_FLAT_SLICE_V=$(FLAT_SLICE_V) \
	QRE_FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) QRE_FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(1)) \
	QRE_FLAT_SDC=constraints/qre_top.$(2).sdc \
	sta -no_init -threads $(TIMING_THREADS) -exit flow/checks/timing_flat.tcl > $(FLAT_REPORTS)/flat_$(1)_$(2).rpt 2>&1; \
	sed -n '/^clock arrival/,$$p' $(FLAT_REPORTS)/flat_$(1)_$(2).rpt; \
	grep -q "^PASS flat $(1) $(2)$$" $(FLAT_REPORTS)/flat_$(1)_$(2).rpt || status=1
endef

# Every session runs even when an earlier one fails, and each passes only on
# its own closing line, so a crash or a cut report fails.
check-flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@$(call timing_inputs,$(FLAT_TOP_V) $(FLAT_SLICE_V) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) $(FLAT_SLICE_SPEF_SS) $(FLAT_SLICE_SPEF_FF),flat timing)
	@status=0; \
	$(call flat_session,SS,func); \
	$(call flat_session,SS,shift); \
	$(call flat_session,FF,func); \
	$(call flat_session,FF,shift); \
	[ $$status -eq 0 ] || echo "check-flat-timing: FAILED, reports in $(FLAT_REPORTS)"; \
	exit $$status

# dry run before the top is routed
# The top's global route stands in for its final netlist and SPEF, with
# global-route parasitics at both corners.
FLAT_DRY_DB ?= $(TIMING_TOP_DIR)/b01/5_1_grt.odb
FLAT_DRY_DIR = $(TIMING_REPORTS)/flat_dry_run

flat-timing-dry-run:
	@mkdir -p $(FLAT_DRY_DIR)
	@$(call timing_inputs,$(FLAT_DRY_DB),flat timing dry run)
	QRE_TIMING_LIBS="$(TIMING_TOP_LIBS)" PLATFORM_DIR=$(FLOW_PLATFORM) QRE_TIMING_DB=$(FLAT_DRY_DB) \
	QRE_TIMING_NETLIST=$(FLAT_DRY_DIR)/qre_top.v QRE_TIMING_SPEF=$(FLAT_DRY_DIR)/qre_top.spef \
	openroad -no_init -threads $(TIMING_THREADS) -exit flow/checks/timing_export.tcl > $(FLAT_DRY_DIR)/export.log 2>&1
	$(MAKE) --no-print-directory check-flat-timing FLAT_REPORTS=$(FLAT_DRY_DIR) FLAT_TOP_V=$(FLAT_DRY_DIR)/qre_top.v \
		FLAT_TOP_SPEF_SS=$(FLAT_DRY_DIR)/qre_top.spef FLAT_TOP_SPEF_FF=$(FLAT_DRY_DIR)/qre_top.spef

# $(1) level, $(2) database, $(3) grt or a SPEF, $(4) table, $(5) Liberty,
# $(6) startpoint and endpoint pairs to time, $(7) their table, $(8) platform,
# $(9) list of the nets of the worst paths
define timing_endpoints
QRE_TIMING_LIBS="$(5)" PLATFORM_DIR=$(or $(8),$(FLOW_PLATFORM)) QRE_TIMING_DB=$(2) QRE_TIMING_PARASITICS=$(3) \
	QRE_TIMING_SDC=constraints/$(1).func.sdc QRE_TIMING_OUT=$(4) QRE_TIMING_PAIRS=$(6) QRE_TIMING_PAIRS_OUT=$(7) \
	QRE_TIMING_NETS_OUT=$(9) QRE_TIMING_PATH_COUNT=$(TIMING_PATHS) \
	openroad -no_init -threads $(TIMING_THREADS) -exit flow/checks/timing_endpoints.tcl > $(basename $(4)).log 2>&1 \
	|| { tail -5 $(basename $(4)).log; echo "FAIL $(1): the session on $(2) failed, see $(basename $(4)).log"; exit 1; }
endef

# $(1) level, $(2) sign-off database, $(3) database to write
define grt_final
rm -f $(3); QRE_TIMING_DB=$(2) QRE_GRT_FINAL_OUT=$(3) PLATFORM_DIR=$(FLOW_PLATFORM) \
	openroad -no_init -threads $(TIMING_THREADS) -exit flow/checks/timing_grt_final.tcl > $(basename $(3)).log 2>&1 \
	&& grep -q "^timing_grt_final: done" $(basename $(3)).log && [ -f $(3) ] \
	|| { tail -5 $(basename $(3)).log; echo "FAIL $(1): the global route of $(2) failed, see $(basename $(3)).log"; exit 1; }
endef

# $(1) level, $(2) variable prefix, $(3) Liberty, $(4) target suffix
define timing_level
# The global route that the RC table is held to is made again on the
# sign-off database, so that both sides time one netlist and one placement.
# The ECO changes cells and nets after the flow's own global route, which
# stage margins compare instead.
check-rc-correlation-$(4):
	@mkdir -p $(TIMING_REPORTS)/$(1)
	@$$(call timing_inputs,$$($(2)_SIGNOFF_ODB) $$($(2)_SIGNOFF_SPEF),rc_correlation $(1))
	@$$(call grt_final,$(1),$$($(2)_SIGNOFF_ODB),$$($(2)_RC_GRT_ODB))
	@$$(call timing_endpoints,$(1),$$($(2)_SIGNOFF_ODB),$$($(2)_SIGNOFF_SPEF),$(TIMING_REPORTS)/$(1)/signoff_endpoints.tsv,$(3))
	@awk -F'\t' 'NR > 1 && NR <= $$(TIMING_PATHS) + 1 && $$$$2 != "NA" { print $$$$3 "\t" $$$$1 }' \
		$(TIMING_REPORTS)/$(1)/signoff_endpoints.tsv > $(TIMING_REPORTS)/$(1)/worst_pairs.txt
	@$$(call timing_endpoints,$(1),$$($(2)_RC_GRT_ODB),grt,$(TIMING_REPORTS)/$(1)/grt_endpoints.tsv,$(3),$(TIMING_REPORTS)/$(1)/worst_pairs.txt,$(TIMING_REPORTS)/$(1)/grt_pairs.tsv)
	@python3 flow/checks/timing_compare.py correlation --level $(1) --count $$(TIMING_PATHS) \
		--signoff $(TIMING_REPORTS)/$(1)/signoff_endpoints.tsv --grt $(TIMING_REPORTS)/$(1)/grt_pairs.tsv \
		--signoff-db $$($(2)_SIGNOFF_ODB) --signoff-spef $$($(2)_SIGNOFF_SPEF) --grt-db $$($(2)_RC_GRT_ODB) \
		> $(TIMING_REPORTS)/$(1)/rc_correlation.rpt; \
	status=$$$$?; sed -n '/^paths /,$$$$p' $(TIMING_REPORTS)/$(1)/rc_correlation.rpt; \
	grep -q "^paths " $(TIMING_REPORTS)/$(1)/rc_correlation.rpt || grep "^FAIL" $(TIMING_REPORTS)/$(1)/rc_correlation.rpt; \
	grep -q "^PASS rc_correlation $(1)$$$$" $(TIMING_REPORTS)/$(1)/rc_correlation.rpt && exit $$$$status; exit 1

check-stage-margins-$(4):
	@mkdir -p $(TIMING_REPORTS)/$(1)
	@$$(call timing_inputs,$$($(2)_GRT_ODB) $$($(2)_SIGNOFF_ODB) $$($(2)_SIGNOFF_SPEF),stage_margins $(1))
	@[ -n "$$(TIMING_MARGIN_GRT)" ] && [ -n "$$(TIMING_MARGIN_SIGNOFF)" ] || { echo "FAIL stage_margins $(1): no stage margins in $(FLOW_PLATFORM)/config.mk"; exit 1; }
	@$$(call timing_endpoints,$(1),$$($(2)_SIGNOFF_ODB),$$($(2)_SIGNOFF_SPEF),$(TIMING_REPORTS)/$(1)/margins_signoff_endpoints.tsv,$(3))
	@$$(call timing_endpoints,$(1),$$($(2)_GRT_ODB),grt,$(TIMING_REPORTS)/$(1)/margins_grt_endpoints.tsv,$(3))
	@python3 flow/checks/timing_compare.py margins --level $(1) \
		--margin $$$$(($$(TIMING_MARGIN_GRT) - $$(TIMING_MARGIN_SIGNOFF))) --step $$$$(($$(TIMING_MARGIN_GRT) - $$(TIMING_MARGIN_SIGNOFF))) \
		--signoff $(TIMING_REPORTS)/$(1)/margins_signoff_endpoints.tsv --grt $(TIMING_REPORTS)/$(1)/margins_grt_endpoints.tsv \
		--signoff-db $$($(2)_SIGNOFF_ODB) --signoff-spef $$($(2)_SIGNOFF_SPEF) --grt-db $$($(2)_GRT_ODB) \
		> $(TIMING_REPORTS)/$(1)/stage_margins.rpt; \
	status=$$$$?; sed -n '/^endpoints /,/^sign-off setup misses/p' $(TIMING_REPORTS)/$(1)/stage_margins.rpt; \
	grep "^FAIL\|^PASS" $(TIMING_REPORTS)/$(1)/stage_margins.rpt; \
	grep -q "^PASS stage_margins $(1)$$$$" $(TIMING_REPORTS)/$(1)/stage_margins.rpt && exit $$$$status; exit 1
endef

$(eval $(call timing_level,qre_slice,SLICE,$(TIMING_SLICE_LIBS),slice))
$(eval $(call timing_level,qre_top,TOP,$(TIMING_TOP_LIBS),top))
# per-layer RC fit to the extraction of the levels in RC_FIT_LEVELS, written
# to RC_FIT_OUT; the platform is rebuilt from it only by make flow-platform
# It reads the global route of each level's sign-off database, which
# check-rc-correlation writes.
RC_FIT_LEVELS ?= qre_slice
RC_FIT_OUT ?= flow/rc_fit.tcl
RC_FIT_DIR ?= $(TIMING_REPORTS)/rc_fit
RC_FIT_NETS ?= paths
RC_FIT_LEVEL_qre_slice = SLICE
RC_FIT_LEVEL_qre_top = TOP
RC_FIT_LIBS_qre_slice = $(TIMING_SLICE_LIBS)
RC_FIT_LIBS_qre_top = $(TIMING_TOP_LIBS)
rc_fit_var = $($(RC_FIT_LEVEL_$(1))_$(2))
RC_FIT_FIRST = $(firstword $(RC_FIT_LEVELS))
RC_FIT_FIRST_DIR = $(RC_FIT_DIR)/$(RC_FIT_FIRST)

# $(1) level
define rc_fit_level
mkdir -p $(RC_FIT_DIR)/$(1); \
$(call timing_endpoints,$(1),$(call rc_fit_var,$(1),SIGNOFF_ODB),$(call rc_fit_var,$(1),SIGNOFF_SPEF),$(RC_FIT_DIR)/$(1)/signoff_endpoints.tsv,$(RC_FIT_LIBS_$(1)),,,,$(RC_FIT_DIR)/$(1)/path_nets.txt); \
QRE_TIMING_LIBS="$(RC_FIT_LIBS_$(1))" PLATFORM_DIR=$(FLOW_PLATFORM) QRE_TIMING_DB=$(call rc_fit_var,$(1),RC_GRT_ODB) \
	QRE_RC_DIR=$(RC_FIT_DIR)/$(1) openroad -no_init -threads $(TIMING_THREADS) -exit flow/checks/timing_rc_layers.tcl \
	> $(RC_FIT_DIR)/$(1)/layers.log 2>&1 && grep -q "^timing_rc_layers: done" $(RC_FIT_DIR)/$(1)/layers.log \
	|| { echo "FAIL rc_fit: layer estimates of $(1) failed, see $(RC_FIT_DIR)/$(1)/layers.log"; exit 1; }
endef

# The first level's worst paths are timed again on the fitted table, in a
# copy of the platform built by flow/platform.tcl.
rc-fit:
	@mkdir -p $(RC_FIT_DIR)
	@$(call timing_inputs,$(foreach level,$(RC_FIT_LEVELS),$(call rc_fit_var,$(level),RC_GRT_ODB) $(call rc_fit_var,$(level),SIGNOFF_ODB) $(call rc_fit_var,$(level),SIGNOFF_SPEF)),rc_fit)
	@$(foreach level,$(RC_FIT_LEVELS),$(call rc_fit_level,$(level));) true
	@python3 flow/checks/timing_rc_fit.py --kit $(FLOW_HOME)/platforms/asap7/setRC.tcl --current flow/rc_fit.tcl \
		--platform $(FLOW_PLATFORM)/setRC.tcl --out $(RC_FIT_DIR)/rc_fit.tcl $(if $(filter paths,$(RC_FIT_NETS)),--path-nets) \
		$(foreach level,$(RC_FIT_LEVELS),--level $(RC_FIT_DIR)/$(level):$(call rc_fit_var,$(level),SIGNOFF_SPEF):$(call rc_fit_var,$(level),RC_GRT_ODB):$(call rc_fit_var,$(level),SIGNOFF_ODB)) \
		| tee $(RC_FIT_DIR)/rc_fit.rpt; [ $${PIPESTATUS[0]} -eq 0 ]
	@rm -rf $(RC_FIT_DIR)/platform_source $(RC_FIT_DIR)/platform && mkdir -p $(RC_FIT_DIR)/platform_source/flow
	@cp flow/platform.tcl $(RC_FIT_DIR)/platform_source/flow/ && cp $(RC_FIT_DIR)/rc_fit.tcl $(RC_FIT_DIR)/platform_source/flow/
	@FLOW_HOME=$(FLOW_HOME) tclsh $(RC_FIT_DIR)/platform_source/flow/platform.tcl $(RC_FIT_DIR)/platform > $(RC_FIT_DIR)/platform.log
	@awk -F'\t' 'NR > 1 && NR <= $(TIMING_PATHS) + 1 && $$2 != "NA" { print $$3 "\t" $$1 }' $(RC_FIT_FIRST_DIR)/signoff_endpoints.tsv > $(RC_FIT_FIRST_DIR)/worst_pairs.txt
	@$(call timing_endpoints,$(RC_FIT_FIRST),$(call rc_fit_var,$(RC_FIT_FIRST),RC_GRT_ODB),grt,$(RC_FIT_FIRST_DIR)/grt_before.tsv,$(RC_FIT_LIBS_$(RC_FIT_FIRST)),$(RC_FIT_FIRST_DIR)/worst_pairs.txt,$(RC_FIT_FIRST_DIR)/grt_pairs_before.tsv)
	@$(call timing_endpoints,$(RC_FIT_FIRST),$(call rc_fit_var,$(RC_FIT_FIRST),RC_GRT_ODB),grt,$(RC_FIT_FIRST_DIR)/grt_after.tsv,$(RC_FIT_LIBS_$(RC_FIT_FIRST)),$(RC_FIT_FIRST_DIR)/worst_pairs.txt,$(RC_FIT_FIRST_DIR)/grt_pairs_after.tsv,$(RC_FIT_DIR)/platform)
	@for table in before after; do \
	python3 flow/checks/timing_compare.py correlation --level $(RC_FIT_FIRST) --count $(TIMING_PATHS) \
		--signoff $(RC_FIT_FIRST_DIR)/signoff_endpoints.tsv --grt $(RC_FIT_FIRST_DIR)/grt_pairs_$$table.tsv \
		--signoff-db $(call rc_fit_var,$(RC_FIT_FIRST),SIGNOFF_ODB) --signoff-spef $(call rc_fit_var,$(RC_FIT_FIRST),SIGNOFF_SPEF) \
		--grt-db $(call rc_fit_var,$(RC_FIT_FIRST),RC_GRT_ODB) > $(RC_FIT_DIR)/rc_correlation_$$table.rpt; \
	grep -q "^paths " $(RC_FIT_DIR)/rc_correlation_$$table.rpt || { echo "FAIL rc_fit: no correlation with the $$table table"; exit 1; }; \
	echo "$(TIMING_PATHS)-path correlation of $(RC_FIT_FIRST), table $$table: $$(grep "^paths " $(RC_FIT_DIR)/rc_correlation_$$table.rpt)"; \
	done
	@cp $(RC_FIT_DIR)/rc_fit.tcl $(RC_FIT_OUT)
	@echo "rc-fit: wrote $(RC_FIT_OUT); make flow-platform rebuilds the platform from it"
# end of timing targets

# clock tree targets (flow/checks/clock_tree.tcl)
# Both levels are loaded as the flat timing check loads them, and each corner
# runs in a session of its own.
CLOCK_TREE_REPORTS ?= $(BUILD)/checks/clock_tree
CLOCK_TREE_CORNERS = SS FF TT
CLOCK_TREE_TOP_V ?= $(FLAT_TOP_V)
CLOCK_TREE_SLICE_V ?= $(FLAT_SLICE_V)
CLOCK_TREE_TOP_SPEF_SS ?= $(FLAT_TOP_SPEF_SS)
CLOCK_TREE_TOP_SPEF_FF ?= $(FLAT_TOP_SPEF_FF)
CLOCK_TREE_TOP_SPEF_TT ?= $(TOP_SIGNOFF_SPEF)
CLOCK_TREE_SLICE_SPEF_SS ?= $(FLAT_SLICE_SPEF_SS)
CLOCK_TREE_SLICE_SPEF_FF ?= $(FLAT_SLICE_SPEF_FF)
CLOCK_TREE_SLICE_SPEF_TT ?= $(VIEW_DIR)/qre_slice_typical.spef
CLOCK_TREE_SDC ?= constraints/qre_top.func.sdc
CLOCK_TREE_SCRIPT ?= flow/checks/clock_tree.tcl

.PHONY: check-clock-tree

# $(1) Liberty tag of the corner
define clock_tree_session
QRE_CLOCK_CORNER=$(1) QRE_CLOCK_LIBS="$(call std_libs,$(1)) $(FLAT_SRAM_LIBS)" \
	QRE_CLOCK_TOP_V=$(CLOCK_TREE_TOP_V) QRE_CLOCK_SLICE_V=$(CLOCK_TREE_SLICE_V) \
	QRE_CLOCK_TOP_SPEF=$(CLOCK_TREE_TOP_SPEF_$(1)) QRE_CLOCK_SLICE_SPEF=$(CLOCK_TREE_SLICE_SPEF_$(1)) \
	QRE_CLOCK_SDC=$(CLOCK_TREE_SDC) \
	sta -no_init -threads 1 -exit $(CLOCK_TREE_SCRIPT) > $(CLOCK_TREE_REPORTS)/clock_tree_$(1).rpt 2>&1
endef

# The three corners run side by side. A level passes only on its own PASS
# line from every corner, so a crash or a cut report fails it.
check-clock-tree:
	@mkdir -p $(CLOCK_TREE_REPORTS)
	@$(call timing_inputs,$(CLOCK_TREE_TOP_V) $(CLOCK_TREE_SLICE_V) $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_TOP_SPEF_$(corner)) $(CLOCK_TREE_SLICE_SPEF_$(corner))),clock_tree)
	@$(foreach corner,$(CLOCK_TREE_CORNERS),$(call clock_tree_session,$(corner)) & ) wait
	@status=0; for corner in $(CLOCK_TREE_CORNERS); do \
	report=$(CLOCK_TREE_REPORTS)/clock_tree_$$corner.rpt; \
	sed -n '/^clock tree /,$$p' $$report; \
	grep -q "^clock_tree $$corner: done$$" $$report || { grep "^FAIL\|Error" $$report; echo "FAIL clock_tree $$corner: the session did not finish, see $$report"; status=1; }; \
	done; \
	for level in qre_slice qre_top; do \
	missed=$$(for corner in $(CLOCK_TREE_CORNERS); do grep -q "^PASS clock_tree $$level $$corner$$" $(CLOCK_TREE_REPORTS)/clock_tree_$$corner.rpt || echo $$corner; done); \
	if [ -z "$$missed" ]; then echo "PASS clock_tree $$level"; \
	else echo "FAIL clock_tree $$level: not passed at" $$missed; status=1; fi; \
	done; \
	[ $$status -eq 0 ] || echo "check-clock-tree: FAILED, reports in $(CLOCK_TREE_REPORTS)"; \
	exit $$status
# end of clock tree targets
