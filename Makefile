BUILD := build
LANE := $(BUILD)/ops_lane
LANE_CONFIG := signoff/ops_lane.toml
TOP_CONFIG := signoff/ops_top.toml

# A speed grade keeps its constraints in a folder of its own, and FLOW_GRADE names its settings.
CONSTRAINTS := constraints
export FLOW_CONSTRAINTS := $(CONSTRAINTS)
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.PHONY: all ci lane lane-ci lane-place lane-final lane-views lane-equivalence lane-ir lane-relax-report lane-relax-report-bad \
  early-lane clean-lane \
  signoff signoff-lane signoff-lane-timing FORCE

# The handed-off engine's lane and top; a variant's make names its targets.
ifdef FLOW_GRADE
all: lane
else
all: release-1-6
endif

# STAMPS
# A stamp holds the hash of its stage's inputs and command line. It is rewritten only when that
# hash changes, so a stage runs again when the content of an input changes, not its date. Each
# make writes its own temporary file, since CI runs several makes side by side.
stamp = mkdir -p $(@D); \
  { sha256sum $(sort $(filter-out FORCE,$(1))); echo '$(subst ','\'',$(2))'; } | sha256sum > $@.$$$$.new; \
  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

# LANE SOURCES
LANE_RTL ?= $(addprefix rtl/common/,clock_gate.sv sram_256x64.sv sram_256x128.sv) $(sort $(wildcard rtl/lane/*.sv))
LANE_FUNC_SDC := $(CONSTRAINTS)/ops_lane_func.sdc
LANE_SLOW_LIBS := $(shell echo 'source flow/common/kit.tcl; puts [concat $$cell_libs(SS) $$macro_libs]' | tclsh)
LANE_SETUP := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl flow/ops_lane/setup.tcl \
  $(LANE_FUNC_SDC) $(FLOW_GRADE) $(FLOW_GRADE_FILES)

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

# SPARE CELLS
# A variant that names FLOW_SPARES places spare cells after the stitch, and the rest of the flow
# reads that database. Other builds go from the stitch straight to detailed placement.
LANE_STITCHED := $(LANE)/6_scan_stitch.odb
ifdef FLOW_SPARES
$(eval $(call lane_stage,spares,$(FLOW_SPARES),$(LANE)/6_scan_stitch.odb,$(LANE)/6_spares.odb))
LANE_STITCHED := $(LANE)/6_spares.odb
endif
$(eval $(call lane_stage,detail_place,flow/ops_lane/detail_place.tcl,$(LANE_STITCHED),$(LANE)/7_detail_place.odb))
$(eval $(call lane_stage,cts,flow/ops_lane/cts.tcl,$(LANE)/7_detail_place.odb,$(LANE)/8_cts.odb))
$(eval $(call lane_stage,route,flow/ops_lane/route.tcl,$(LANE)/8_cts.odb,$(LANE)/9_route.odb,flow/ops_lane/reserve_tracks.tcl))
$(eval $(call lane_stage,eco,flow/ops_lane/eco.tcl,$(LANE)/9_route.odb,$(LANE)/9_eco.odb))
$(eval $(call lane_stage,finish,flow/ops_lane/finish.tcl,$(LANE)/9_eco.odb,$(LANE)/10_finish.odb))

# LANE HAND-OFF
# The finished database, its DEF and netlist, and the GDS with the kit's cells merged in. The kit's
# SRAMs have no layout and stay empty cells.
LANE_FINAL := $(LANE)/final
KIT := $(FLOW_HOME)/platforms/asap7
LANE_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
LANE_CELL_GDS = $(sort $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds))

$(LANE_FINAL)/ops_lane.def: $(LANE)/10_finish.odb
	@echo "ops_lane: final database, DEF and netlist"
	@mkdir -p $(@D)
	@cp $(LANE)/10_finish.odb $(LANE_FINAL)/ops_lane.odb
	@cp $(LANE)/10_finish.v $(LANE_FINAL)/ops_lane.v
	@cp $(LANE)/10_finish.def $@

$(LANE_FINAL)/ops_lane.odb $(LANE_FINAL)/ops_lane.v: $(LANE_FINAL)/ops_lane.def

$(LANE_FINAL)/ops_lane.gds: $(LANE_FINAL)/ops_lane.def flow/common/stream.py
	@echo "ops_lane: GDS"
	@klayout -zz -rd design=ops_lane -rd def_file=$< -rd lyt=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs='$(LANE_LEFS)' -rd gds='$(LANE_CELL_GDS)' -rd empty='fakeram.*' -rd out=$@ \
	  -r flow/common/stream.py > $(LANE)/reports/stream.log 2>&1 || { tail -20 $(LANE)/reports/stream.log; exit 1; }
	@tail -1 $(LANE)/reports/stream.log

lane-final: $(LANE_FINAL)/ops_lane.def $(LANE_FINAL)/ops_lane.gds

lane-place: $(LANE)/7_detail_place.odb

# LANE VIEWS
# The abstract and one Liberty view per corner of the finished lane, each corner in a session of its own.
LANE_VIEWS := $(LANE)/views/ops_lane.lef $(foreach corner,SS TT FF,$(LANE)/views/ops_lane_$(corner).lib)

$(LANE)/views/ops_lane.lef: $(LANE)/stamps/views_lef
	@echo "ops_lane: abstract"
	@mkdir -p $(@D)
	@FLOW_VIEW=lef $(call place_and_route,ops_lane,flow/ops_lane/views.tcl,$(LANE_FINAL)/ops_lane.odb,$@,$(LANE)/reports/views_lef.log) \
	  || { tail -30 $(LANE)/reports/views_lef.log; exit 1; }

$(LANE)/views/ops_lane_%.lib: $(LANE)/stamps/views_%
	@echo "ops_lane: timing view $*"
	@mkdir -p $(@D)
	@FLOW_VIEW=lib FLOW_CORNER=$* $(call place_and_route,ops_lane,flow/ops_lane/views.tcl,$(LANE_FINAL)/ops_lane.odb,$@,$(LANE)/reports/views_$*.log) \
	  || { tail -30 $(LANE)/reports/views_$*.log; exit 1; }

$(LANE)/stamps/views_%: FORCE $(LANE_FINAL)/ops_lane.odb flow/ops_lane/views.tcl $(LANE_SETUP)
	@$(call stamp,$^,$* $(call place_and_route,ops_lane,flow/ops_lane/views.tcl,$(LANE_FINAL)/ops_lane.odb,,))

lane-views: $(LANE_VIEWS)

# LANE EQUIVALENCE
# The netlist after scan stitching (and spare cells, where a variant has them), less its scan outputs, against the RTL with scan_en held at 0.
# Both start from the lane's reset, which the top holds for at least 12 cycles.
LANE_EQ := $(LANE)/equivalence

$(LANE_EQ)/in/net.v: $(LANE)/stamps/eq_netlist
	@mkdir -p $(@D)
	@$(call place_and_route,ops_lane,flow/scan/equivalence_netlist.tcl,$(LANE_STITCHED),$@,$(LANE)/reports/eq_netlist.log) \
	  || { tail -30 $(LANE)/reports/eq_netlist.log; exit 1; }

$(LANE)/stamps/eq_netlist: FORCE $(LANE_STITCHED) flow/scan/equivalence_netlist.tcl $(LANE_SETUP)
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
# Static drop of the finished lane with every M6 strap as a source, against the lane's 1% share.
# A step of the grid's design, as top-ir is: the sign-off's ir check gives the result.
lane-ir: $(LANE_FINAL)/ops_lane.odb
	@echo "ops_lane: static IR drop"
	@$(call place_and_route,ops_lane,flow/ops_lane/ir.tcl,$<,,$(LANE)/reports/ir.log) \
	  || { tail -30 $(LANE)/reports/ir.log; exit 1; }
	@grep -h "Net\|Percentage drop" $(LANE)/reports/ir.rpt

# RELAXATION CLASSES
# The settle loop and the slot update of the forward pass on the finished lane, each with at
# least 100 ps at SS. The damaged copy slows the worst loop path's cells threefold and must fail.
relax_report = $(1) $(call place_and_route,ops_lane,scripts/relax_report.tcl,$(LANE_FINAL)/ops_lane.odb,$(2),$(3))

lane-relax-report: $(LANE_FINAL)/ops_lane.odb
	@mkdir -p $(LANE)/checks
	@$(call relax_report,,$(LANE)/checks/relax.rpt,$(LANE)/checks/relax.log) \
	  || { tail -3 $(LANE)/checks/relax.log; cat $(LANE)/checks/relax.rpt; exit 1; }
	@cat $(LANE)/checks/relax.rpt
	@tail -1 $(LANE)/checks/relax.log

lane-relax-report-bad: $(LANE_FINAL)/ops_lane.odb
	@mkdir -p $(LANE)/checks
	@$(call expect_failure,$(call relax_report,RELAX_DAMAGE=1,$(LANE)/checks/relax_bad.rpt,$(LANE)/checks/relax_bad_run.log) \
	  || { tail -3 $(LANE)/checks/relax_bad_run.log; false; },RELAX FAIL,$(LANE)/checks/relax_bad.log)

# LANE SIGN-OFF
# SIGNOFF_FLAGS reaches each level's whole run, for --record or --release.
SIGNOFF_FLAGS ?=

early-lane: $(LANE)/7_detail_place.odb
	signoff run $(LANE_CONFIG) --early $(LANE)/7_detail_place.def

# The whole sign-off of the finished lane, then the project's own checks on it. Every step runs,
# and the target fails if any of them failed. The timing groups alone take a few minutes between
# layouts (signoff-lane-timing).
LANE_SIGNOFF_TIMING := slack,electrical,clocks,sdc,constrained,exceptions

signoff-lane: lane-final lane-views
	@status=0; \
	signoff run $(LANE_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lane_full || status=1; \
	$(call scan_shift,run --top ops_lane --netlist $(LANE_FINAL)/ops_lane.v --work $(SCAN)/lane) || status=1; \
	$(call vt_mix,$(LANE_FINAL)/ops_lane.def) || status=1; \
	$(call hold_buffers,$(LANE_FINAL)/ops_lane.def) || status=1; \
	$(MAKE) --no-print-directory lane-relax-report lane-relax-report-bad || status=1; \
	exit $$status

signoff-lane-timing: lane-final
	signoff run $(LANE_CONFIG) --only $(LANE_SIGNOFF_TIMING) -j 8 --out $(BUILD)/signoff/lane_timing

# FUNCTION
# The model's self-tests, and the sign-off's bench and mutant checks of each level's RTL.
.PHONY: model-test function-lane function-top
model-test:
	python3 model/test_model.py

function-lane:
	signoff run $(LANE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_lane

function-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_top

# TARGETS
lane: lane-final lane-views

# Continuous integration takes the lane through placement, proves the stitched netlist and runs
# the early sign-off on the placed lane.
lane-ci: lane-equivalence early-lane

clean-lane:
	rm -rf $(LANE)

FORCE:

-include flow/ops_top/rules.mk
-include flow/ops_top/eco_margin.mk
-include flow/grade_900/grade.mk
-include flow/low_power/low_power.mk
-include flow/spares/spares.mk
-include flow/eco_keep/keep.mk
-include flow/release_1_6/release_1_6.mk

# HAND-OFF VIEWS
include flow/views.mk

# OWN CHECKS
# Four-state reset, scan shift, threshold mix and hold-buffer area, each also run on a damaged input.
include scripts/checks.mk
include flow/ops_top/pins.mk
.PHONY: checks-ci
checks-ci: checks

# RELEASE
# The whole sign-off of the handed-off engine, then the release bars, at which nothing may be open,
# and the layouts against the sums of release 1.6's clean build. Earlier releases are built by
# make release at their own commits (runs/release.rst).
.PHONY: release release-runs
release: signoff
	@$(MAKE) --no-print-directory release-runs

release-runs:
	@status=0; \
	$(MAKE) --no-print-directory release-1-6-release-runs || status=1; \
	$(MAKE) --no-print-directory release-1-6-sums release-1-6-sums-bad || status=1; \
	exit $$status

# LAYOUT SUMS
# A release's layouts must be rebuilt byte for byte: make release-1-6-sums checks the files that
# runs/release_1_6.sha256 lists. The damaged copy of the sums has one digit changed and must fail.
release-%-sums:
	@sha256sum --strict -c runs/release_$(subst -,_,$*).sha256 \
	  || { echo "SUMS FAIL: a release $(subst -,.,$*) layout was not rebuilt exactly"; exit 1; }
	@echo "SUMS PASS: the DEF and GDS that runs/release_$(subst -,_,$*).sha256 lists equal release $(subst -,.,$*)'s"

release-%-sums-bad:
	@mkdir -p $(BUILD)/checks
	@sed '1s/^./0/; 1s/^0/1/' runs/release_$(subst -,_,$*).sha256 > $(BUILD)/checks/release_$(subst -,_,$*)_damaged.sha256
	@! cmp -s runs/release_$(subst -,_,$*).sha256 $(BUILD)/checks/release_$(subst -,_,$*)_damaged.sha256 \
	  || { echo "CHECK FAIL: sums not damaged"; exit 1; }
	@$(call expect_failure,sha256sum --strict -c $(BUILD)/checks/release_$(subst -,_,$*)_damaged.sha256,FAILED,$(BUILD)/checks/release_$(subst -,_,$*)_sums_bad.log)

# INTEGRATION NOTES
include scripts/docs.mk

# PICTURES
include scripts/pictures.mk
