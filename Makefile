BUILD := build
LANE := $(BUILD)/ops_lane
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.PHONY: all ci lane lane-ci lane-place lane-views lane-equivalence lane-ir early-lane clean-lane FORCE

all: lane

# STAMPS
# A stamp holds the hash of its stage's inputs and command line. It is rewritten only when that
# hash changes, so a stage runs again when the content of an input changes, not its date.
stamp = mkdir -p $(@D); \
  { sha256sum $(sort $(filter-out FORCE,$(1))); echo '$(subst ','\'',$(2))'; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# LANE SOURCES
LANE_RTL ?= $(addprefix rtl/common/,clock_gate.sv sram_256x64.sv sram_256x128.sv) $(sort $(wildcard rtl/lane/*.sv))
LANE_FUNC_SDC := constraints/ops_lane_func.sdc
LANE_SLOW_LIBS := $(shell echo 'source flow/common/kit.tcl; puts [concat $$cell_libs(SS) $$macro_libs]' | tclsh)
LANE_SETUP := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl flow/ops_lane/setup.tcl \
  $(LANE_FUNC_SDC)

# LANE SYNTHESIS
$(LANE)/synth/ops_lane.v: $(LANE)/stamps/synth
	@echo "ops_lane: synthesis"
	@mkdir -p $(LANE)/reports/synth
	@$(call synthesize,ops_lane,$(LANE_RTL),$(LANE_FUNC_SDC),$@,$(LANE)/equivalence/in/stages,$(LANE)/reports/synth) \
	  > $(LANE)/reports/synth/synth.log 2>&1 || { tail -20 $(LANE)/reports/synth/synth.log; exit 1; }
	@$(call synthesis_summary,$(LANE)/reports/synth/synth.log)

$(LANE)/stamps/synth: FORCE $(LANE_RTL) tools/synth.tcl flow/common/kit.tcl $(LANE_FUNC_SDC)
	@$(call stamp,$^,$(call synthesize,ops_lane,$(LANE_RTL),$(LANE_FUNC_SDC),$(LANE)/synth/ops_lane.v,$(LANE)/equivalence/in/stages,$(LANE)/reports/synth))

# LANE LAYOUT STAGES
# Each stage reads the database that the one before it saved, so any stage can be run again alone.
# $(1) stage, $(2) script, $(3) input, $(4) output, $(5) further inputs
define lane_stage
$(4): $(LANE)/stamps/$(1)
	@echo "ops_lane: $(1)"
	@mkdir -p $(LANE)/reports
	@$$(call place_and_route,ops_lane,$(2),$(3),$(4),$(LANE)/reports/$(1).log) \
	  || { tail -30 $(LANE)/reports/$(1).log; exit 1; }

$(LANE)/stamps/$(1): FORCE $(3) $(2) $(LANE_SETUP) $(5)
	@$$(call stamp,$$^,$$(call place_and_route,ops_lane,$(2),$(3),$(4),$(LANE)/reports/$(1).log))
endef

$(eval $(call lane_stage,floorplan,flow/ops_lane/floorplan.tcl,$(LANE)/synth/ops_lane.v,$(LANE)/2_floorplan.odb))
$(eval $(call lane_stage,pdn,flow/ops_lane/pdn.tcl,$(LANE)/2_floorplan.odb,$(LANE)/3_pdn.odb))
$(eval $(call lane_stage,scan_swap,flow/scan/swap.tcl,$(LANE)/3_pdn.odb,$(LANE)/4_scan_swap.odb))
$(eval $(call lane_stage,global_place,flow/ops_lane/global_place.tcl,$(LANE)/4_scan_swap.odb,$(LANE)/5_global_place.odb))
$(eval $(call lane_stage,scan_stitch,flow/scan/stitch.tcl,$(LANE)/5_global_place.odb,$(LANE)/6_scan_stitch.odb))
$(eval $(call lane_stage,detail_place,flow/ops_lane/detail_place.tcl,$(LANE)/6_scan_stitch.odb,$(LANE)/7_detail_place.odb))

# The clock tree (8_cts), routing (9_route) and finishing stages follow in the same way, the last
# writing $(LANE)/final/ops_lane.odb and .gds for sign-off. ECO scripts then run on that database.

lane-place: $(LANE)/7_detail_place.odb

# LANE VIEWS
# The abstract and one Liberty view per corner, each corner in a session of its own.
LANE_VIEWS := $(LANE)/views/ops_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/ops_lane_$(corner).lib)

$(LANE)/views/ops_lane.lef: $(LANE)/stamps/views_lef
	@echo "ops_lane: abstract"
	@mkdir -p $(@D)
	@FLOW_VIEW=lef $(call place_and_route,ops_lane,flow/ops_lane/views.tcl,$(LANE)/7_detail_place.odb,$@,$(LANE)/reports/views_lef.log) \
	  || { tail -30 $(LANE)/reports/views_lef.log; exit 1; }

$(LANE)/views/ops_lane_%.lib: $(LANE)/stamps/views_%
	@echo "ops_lane: timing view $*"
	@mkdir -p $(@D)
	@FLOW_VIEW=lib FLOW_CORNER=$* $(call place_and_route,ops_lane,flow/ops_lane/views.tcl,$(LANE)/7_detail_place.odb,$@,$(LANE)/reports/views_$*.log) \
	  || { tail -30 $(LANE)/reports/views_$*.log; exit 1; }

$(LANE)/stamps/views_%: FORCE $(LANE)/7_detail_place.odb flow/ops_lane/views.tcl $(LANE_SETUP)
	@$(call stamp,$^,$* $(call place_and_route,ops_lane,flow/ops_lane/views.tcl,$(LANE)/7_detail_place.odb,,))

lane-views: $(LANE_VIEWS)

# LANE EQUIVALENCE
# The netlist after scan stitching, less its scan outputs, against the RTL with scan_en held at 0.
# Both start from the lane's reset, which the top holds for at least 12 cycles.
LANE_EQ := $(LANE)/equivalence

$(LANE_EQ)/in/net.v: $(LANE)/stamps/eq_netlist
	@mkdir -p $(@D)
	@$(call place_and_route,ops_lane,flow/scan/equivalence_netlist.tcl,$(LANE)/6_scan_stitch.odb,$@,$(LANE)/reports/eq_netlist.log) \
	  || { tail -30 $(LANE)/reports/eq_netlist.log; exit 1; }

$(LANE)/stamps/eq_netlist: FORCE $(LANE)/6_scan_stitch.odb flow/scan/equivalence_netlist.tcl $(LANE_SETUP)
	@$(call stamp,$^,$(call place_and_route,ops_lane,flow/scan/equivalence_netlist.tcl,,,))

$(LANE_EQ)/in/ref.v: $(LANE)/stamps/synth $(LANE)/synth/ops_lane.v
	@mkdir -p $(@D)
	@$(call equivalence_reference,ops_lane,$(LANE_SLOW_LIBS),scan_out,$@,$(LANE_RTL)) > $(LANE_EQ)/ref.log 2>&1 \
	  || { tail -20 $(LANE_EQ)/ref.log; exit 1; }

lane-equivalence: $(LANE_EQ)/in/net.v $(LANE_EQ)/in/ref.v
	@echo "ops_lane: equivalence"
	@$(call equivalence_job,$(LANE_EQ),ops_lane,$(LANE_SLOW_LIBS),scan_en,rst_n,12)
	@$(call equivalence,$(LANE_EQ)) || { tail -30 $(LANE_EQ)/check.log; exit 1; }
	@tail -3 $(LANE_EQ)/check.log

# LANE POWER GRID
# Static drop with every M6 strap as a source, against the lane's 1% share.
lane-ir: $(LANE)/7_detail_place.odb
	@echo "ops_lane: static IR drop"
	@$(call place_and_route,ops_lane,flow/ops_lane/ir.tcl,$<,,$(LANE)/reports/ir.log) \
	  || { tail -30 $(LANE)/reports/ir.log; exit 1; }
	@grep -h "Net\|Percentage drop" $(LANE)/reports/ir.rpt

# LANE SIGN-OFF
early-lane: $(LANE)/7_detail_place.odb
	signoff run signoff/ops_lane.toml --early $(LANE)/7_detail_place.def

# FUNCTION
# The model's self-tests, and the sign-off's bench and mutant checks of each level's RTL.
.PHONY: model-test function-lane function-top
model-test:
	python3 model/test_model.py

function-lane:
	signoff run signoff/ops_lane.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/function_lane

function-top:
	signoff run signoff/ops_top.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/signoff/function_top

# TARGETS
lane: lane-place lane-views

# Continuous integration takes the lane through placement, proves the stitched netlist and runs
# the early sign-off on the placed lane. Other levels add their own prerequisites to ci.
lane-ci: lane-equivalence early-lane
ci: lane-ci

clean-lane:
	rm -rf $(LANE)

FORCE:

-include flow/ops_top/rules.mk

# OWN CHECKS
# Four-state reset, scan shift, threshold mix and hold-buffer area, each also run on a damaged input.
include scripts/checks.mk
.PHONY: checks-ci
checks-ci: checks

# PICTURES
include scripts/pictures.mk
