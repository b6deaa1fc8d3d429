TOP := $(BUILD)/ops_top

.PHONY: top top-synth top-floorplan top-place top-ir top-floorplan-check early-top top-ci clean-top

# TOP SOURCES
# The lane is a hardened block here: ops_lane.sv gives its ports, and its views give its timing.
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) rtl/lane/ops_lane.sv $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := constraints/ops_top_func.sdc
TOP_SHIFT_SDC := constraints/ops_top_shift.sdc
export TOP_LANE_VIEWS ?= $(LANE)/views
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/ops_lane.lef $(TOP_LANE_VIEWS)/ops_lane_SS.lib $(TOP_LANE_VIEWS)/ops_lane_FF.lib
TOP_SETUP := flow/common/kit.tcl flow/common/checks.tcl flow/ops_top/setup.tcl flow/ops_top/settings.tcl \
  $(TOP_FUNC_SDC) tools/tools.mk $(TOP_LANE_FILES)

# TOP SYNTHESIS
$(TOP)/synth/ops_top.v: $(TOP)/stamps/synth
	@echo "ops_top: synthesis"
	@mkdir -p $(TOP)/reports/synth $(@D)
	@SYNTH_BLACKBOXES=ops_lane SYNTH_VIEW_LIBS=$(TOP_LANE_VIEWS)/ops_lane_SS.lib SYNTH_VIEW_LEFS=$(TOP_LANE_VIEWS)/ops_lane.lef \
	  $(call synthesize,ops_top,$(TOP_RTL),$(TOP_FUNC_SDC),$@,$(TOP)/equivalence/in/stages,$(TOP)/reports/synth) \
	  > $(TOP)/reports/synth/synth.log 2>&1 || { tail -20 $(TOP)/reports/synth/synth.log; exit 1; }
	@$(call synthesis_summary,$(TOP)/reports/synth/synth.log)

$(TOP)/stamps/synth: FORCE $(TOP_RTL) tools/synth.tcl tools/tools.mk flow/common/kit.tcl $(TOP_FUNC_SDC) \
  $(TOP_LANE_VIEWS)/ops_lane.lef $(TOP_LANE_VIEWS)/ops_lane_SS.lib
	@$(call stamp,$^,$(TOP_RTL))

top-synth: $(TOP)/synth/ops_top.v

# TOP LAYOUT STAGES
# $(1) stage, $(2) script, $(3) input, $(4) output
define top_stage
$(4): $(TOP)/stamps/$(1)
	@echo "ops_top: $(1)"
	@mkdir -p $(TOP)/reports
	@$$(call place_and_route,ops_top,$(2),$(3),$(4),$(TOP)/reports/$(1).log) \
	  || { tail -30 $(TOP)/reports/$(1).log; exit 1; }

$(TOP)/stamps/$(1): FORCE $(3) $(2) $(TOP_SETUP)
	@$$(call stamp,$$^,$(THREADS))
endef

$(eval $(call top_stage,floorplan,flow/ops_top/floorplan.tcl,$(TOP)/synth/ops_top.v,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,pdn,flow/ops_top/pdn.tcl,$(TOP)/2_floorplan.odb,$(TOP)/3_pdn.odb))
$(eval $(call top_stage,scan_swap,flow/scan/swap.tcl,$(TOP)/3_pdn.odb,$(TOP)/4_scan_swap.odb))
$(eval $(call top_stage,global_place,flow/ops_top/global_place.tcl,$(TOP)/4_scan_swap.odb,$(TOP)/5_global_place.odb))
$(eval $(call top_stage,scan_stitch,flow/ops_top/scan_stitch.tcl,$(TOP)/5_global_place.odb,$(TOP)/6_scan_stitch.odb))
$(eval $(call top_stage,detail_place,flow/ops_top/detail_place.tcl,$(TOP)/6_scan_stitch.odb,$(TOP)/7_detail_place.odb))

top-floorplan: $(TOP)/4_scan_swap.odb
top-place: $(TOP)/7_detail_place.odb

# STATIC IR DROP
# The placed grid with the bumps as sources, against the top's 2% share.
top-ir: $(TOP)/7_detail_place.odb flow/ops_top/ir.tcl
	@echo "ops_top: static IR drop"
	@$(call place_and_route,ops_top,flow/ops_top/ir.tcl,$<,$(TOP)/reports/ir.rpt,$(TOP)/reports/ir.log) \
	  || { tail -30 $(TOP)/reports/ir.log; exit 1; }
	@grep -h "Percentage drop" $(TOP)/reports/ir.rpt

# FLOORPLAN CHECK
# The check holds the placed top and the lane's views and placement to the plan, then damages a
# copy of the top, which it must reject.
TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CHECK := python3 scripts/check_floorplan.py --settings flow/ops_top/settings.tcl \
  --lane-settings flow/ops_lane/setup.tcl --tech-lef $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,--cell-lef $(TOP_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_256x256,--macro-lef $(TOP_KIT_LEF)/$(name).lef) \
  --lane-lef $(TOP_LANE_VIEWS)/ops_lane.lef --top-def $(TOP)/7_detail_place.def

top-floorplan-check: $(TOP)/7_detail_place.odb $(LANE)/7_detail_place.odb
	@$(TOP_CHECK) --lane-def $(LANE)/7_detail_place.def
	@$(TOP_CHECK) --damage-copy $(TOP)/floorplan_check_damaged.def --expect-failure

# TOP SIGN-OFF
early-top: $(TOP)/7_detail_place.odb
	signoff run signoff/ops_top.toml --early $(TOP)/7_detail_place.def

# TARGETS
top: top-place

# Continuous integration places the top on the lane's views and holds it to the floorplan plan.
top-ci: top-floorplan-check early-top
ci: top-ci

clean-top:
	rm -rf $(TOP)
