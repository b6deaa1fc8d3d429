VIEWS := $(BUILD)/views
VIEW_LANE := $(VIEWS)/ops_lane
VIEW_TOP := $(VIEWS)/ops_top
VIEW_REPORTS := $(VIEWS)/reports
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

.PHONY: views views-check views-check-bad views-compare views-compare-bad

# HAND-OFF VIEWS
# For each level: the merged GDS, the abstract, a Liberty view and parasitics for each corner, the
# final netlist and the constraints of each mode. The kit has one set of extraction rules, so
# every corner's parasitics come from the same rules.
VIEW_FILES := $(addprefix $(VIEW_LANE)/,ops_lane.gds ops_lane.lef ops_lane.v \
    $(foreach corner,$(VIEW_CORNERS),ops_lane_$(corner).lib ops_lane_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),ops_lane_$(mode).sdc)) \
  $(addprefix $(VIEW_TOP)/,ops_top.gds ops_top.lef ops_top.v \
    $(foreach corner,$(VIEW_CORNERS),ops_top_$(corner).lib ops_top_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),ops_top_$(mode).sdc))

views: $(VIEW_FILES)

# COPIES
copy_view = @mkdir -p $(@D) && cp $< $@

$(VIEW_LANE)/ops_lane.gds: $(LANE_FINAL)/ops_lane.gds
	$(copy_view)
$(VIEW_LANE)/ops_lane.v: $(LANE_FINAL)/ops_lane.v
	$(copy_view)
$(VIEW_LANE)/ops_lane.lef: $(LANE)/views/ops_lane.lef
	$(copy_view)
$(VIEW_LANE)/ops_lane_%.lib: $(LANE)/views/ops_lane_%.lib
	$(copy_view)
$(VIEW_TOP)/ops_top.gds: $(TOP_FINAL)/ops_top.gds
	$(copy_view)
$(VIEW_TOP)/ops_top.v: $(TOP_FINAL)/ops_top.v
	$(copy_view)

# CONSTRAINTS
# Each mode's SDC as the finished database reads it, written out with plain delays.
# $(1) level, $(2) finished database
define hand_off_sdc
$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS)/stamps/$(1)_sdc_%
	@echo "$(1): constraints $$*"
	@mkdir -p $$(@D) $(VIEW_REPORTS)
	@FLOW_MODE=$$* $$(call place_and_route,$(1),flow/common/hand_off_sdc.tcl,$(2),$$@,$(VIEW_REPORTS)/$(1)_sdc_$$*.log) \
	  || { tail -20 $(VIEW_REPORTS)/$(1)_sdc_$$*.log; exit 1; }

$(VIEWS)/stamps/$(1)_sdc_%: FORCE $(2) $(CONSTRAINTS)/$(1)_%.sdc flow/common/hand_off_sdc.tcl flow/common/kit.tcl tools/tools.mk \
  $(TOP_LANE_VIEWS)/ops_lane_SS.lib
	@$$(call stamp,$$^,$$* $$(call place_and_route,$(1),flow/common/hand_off_sdc.tcl,$(2),,))
endef
$(eval $(call hand_off_sdc,ops_lane,$(LANE_FINAL)/ops_lane.odb))
$(eval $(call hand_off_sdc,ops_top,$(TOP_FINAL)/ops_top.odb))

# LANE PARASITICS
# One extraction of the finished lane for each corner.
$(VIEW_LANE)/ops_lane_%.spef: $(VIEWS)/stamps/lane_spef_%
	@echo "ops_lane: parasitics $*"
	@mkdir -p $(@D) $(VIEW_REPORTS)
	@$(call place_and_route,ops_lane,flow/ops_top/lane_parasitics.tcl,$(LANE_FINAL)/ops_lane.odb,$@,$(VIEW_REPORTS)/lane_spef_$*.log) \
	  || { tail -20 $(VIEW_REPORTS)/lane_spef_$*.log; exit 1; }

$(VIEWS)/stamps/lane_spef_%: FORCE $(LANE_FINAL)/ops_lane.odb flow/ops_top/lane_parasitics.tcl flow/common/kit.tcl tools/tools.mk
	@$(call stamp,$^,$* $(call place_and_route,ops_lane,flow/ops_top/lane_parasitics.tcl,$(LANE_FINAL)/ops_lane.odb,,))

# TOP ABSTRACT
$(VIEW_TOP)/ops_top.lef: $(VIEWS)/stamps/top_lef
	@echo "ops_top: abstract"
	@mkdir -p $(@D) $(VIEW_REPORTS)
	@FLOW_VIEW=lef $(call place_and_route,ops_top,flow/ops_top/views.tcl,$(TOP_FINAL)/ops_top.odb,$@,$(VIEW_REPORTS)/top_lef.log) \
	  || { tail -30 $(VIEW_REPORTS)/top_lef.log; exit 1; }

$(VIEWS)/stamps/top_lef: FORCE $(TOP_FINAL)/ops_top.odb flow/ops_top/views.tcl flow/common/kit.tcl flow/common/checks.tcl tools/tools.mk
	@$(call stamp,$^,lef $(call place_and_route,ops_top,flow/ops_top/views.tcl,$(TOP_FINAL)/ops_top.odb,,))

# TOP TIMING VIEWS
# Each corner in a session of its own, which also writes that corner's parasitics.
$(VIEW_TOP)/ops_top_%.lib $(VIEW_TOP)/ops_top_%.spef: $(VIEWS)/stamps/top_lib_%
	@echo "ops_top: timing view $*"
	@mkdir -p $(VIEW_TOP) $(VIEW_REPORTS)
	@FLOW_VIEW=lib FLOW_CORNER=$* $(call place_and_route,ops_top,flow/ops_top/views.tcl,$(TOP_FINAL)/ops_top.odb,$(VIEW_TOP)/ops_top_$*.lib,$(VIEW_REPORTS)/top_lib_$*.log) \
	  || { tail -30 $(VIEW_REPORTS)/top_lib_$*.log; exit 1; }

$(VIEWS)/stamps/top_lib_%: FORCE $(TOP_FINAL)/ops_top.odb flow/ops_top/views.tcl flow/common/kit.tcl flow/common/checks.tcl \
  $(TOP_FUNC_SDC) $(TOP_LANE_VIEWS)/ops_lane_%.lib tools/tools.mk
	@$(call stamp,$^,$* $(call place_and_route,ops_top,flow/ops_top/views.tcl,$(TOP_FINAL)/ops_top.odb,,))

# VIEW CHECKS
# The abstract is read and placed in OpenROAD, and every corner's Liberty view is timed in a
# wrapper in OpenSTA, where every port must have its arcs.
view_abstract = openroad -no_init -no_splash -exit scripts/place_abstract.tcl
view_liberty = COMPARE_CORNER=$(1) COMPARE_LIBERTY=$(VIEW_TOP)/ops_top_$(1).lib COMPARE_OUT=$(2)/arcs_$(1).rpt \
  sta -no_init -no_splash -exit scripts/compare_liberty.tcl

views-check: $(VIEW_TOP)/ops_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)/ops_top_$(corner).lib)
	@mkdir -p $(VIEWS)/check
	@ABSTRACT_LEF=$(VIEW_TOP)/ops_top.lef ABSTRACT_DEF=$(TOP_FINAL)/ops_top.def $(view_abstract) > $(VIEWS)/check/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/check/abstract.log; exit 1; }
	@tail -2 $(VIEWS)/check/abstract.log
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(call view_liberty,$$corner,$(VIEWS)/check) > $(VIEWS)/check/arcs_$$corner.log 2>&1 || status=1; \
	  tail -1 $(VIEWS)/check/arcs_$$corner.log; done; exit $$status

# The abstract with a pin under an obstruction, and a view whose in_data[0] lost its clock arcs.
views-check-bad: $(VIEW_TOP)/ops_top.lef $(VIEW_TOP)/ops_top_SS.lib
	@mkdir -p $(VIEWS)/check/bad
	@$(call expect_failure,ABSTRACT_LEF=$(VIEW_TOP)/ops_top.lef ABSTRACT_DEF=$(TOP_FINAL)/ops_top.def \
	  ABSTRACT_DAMAGE=$(VIEWS)/check/bad/ops_top.lef $(view_abstract),ABSTRACT FAIL,$(VIEWS)/check/bad/abstract.log)
	@$(call expect_failure,COMPARE_DAMAGE='in_data[0]' $(call view_liberty,SS,$(VIEWS)/check/bad),VIEW ARCS FAIL,$(VIEWS)/check/bad/arcs.log)

# LIBERTY AGAINST FLAT TIMING
# Named port paths of the flat design at SS and FF, against the same figures from the top's view.
VIEW_COMPARE := $(VIEWS)/compare

$(VIEW_COMPARE)/flat_paths_%.tsv: $(VIEWS)/stamps/flat_paths_%
	@echo "ops_top: flat paths $*"
	@mkdir -p $(@D)
	@$(call flat_inputs,func,$*) $(call place_and_route,ops_top,scripts/flat_paths.tcl,,$@,$(VIEW_COMPARE)/flat_paths_$*.log) \
	  || { tail -20 $(VIEW_COMPARE)/flat_paths_$*.log; exit 1; }

$(VIEWS)/stamps/flat_paths_%: FORCE $(FLAT_INPUTS) scripts/flat_paths.tcl tools/tools.mk
	@$(call stamp,$^,$* $(call flat_inputs,func,$*) $(call place_and_route,ops_top,scripts/flat_paths.tcl,,,))

view_compare = COMPARE_CORNER=$(1) COMPARE_LIBERTY=$(VIEW_TOP)/ops_top_$(1).lib COMPARE_FLAT=$(VIEW_COMPARE)/flat_paths_$(1).tsv \
  COMPARE_OUT=$(VIEW_COMPARE)/compare_$(1)$(2).rpt sta -no_init -no_splash -exit scripts/compare_liberty.tcl

views-compare: $(foreach corner,SS FF,$(VIEW_TOP)/ops_top_$(corner).lib $(VIEW_COMPARE)/flat_paths_$(corner).tsv)
	@status=0; for corner in SS FF; do $(call view_compare,$$corner) || status=1; done; exit $$status

# The view timed without the reading design's cell derate must miss the flat figures.
views-compare-bad: $(VIEW_TOP)/ops_top_SS.lib $(VIEW_COMPARE)/flat_paths_SS.tsv
	@$(call expect_failure,COMPARE_NO_DERATE=1 $(call view_compare,SS,_no_derate),VIEW COMPARE FAIL,$(VIEW_COMPARE)/bad.log)
