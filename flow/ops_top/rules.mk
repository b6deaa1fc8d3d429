TOP := $(BUILD)/ops_top

.PHONY: top top-synth top-floorplan top-place top-clock top-repair top-global-route top-route top-eco top-final top-gds top-picture \
  top-flat-timing top-clock-report signoff-top signoff-top-timing top-ir top-floorplan-check top-floorplan-final \
  top-floorplan-final-bad early-top top-ci clean-top

# TOP SOURCES
# The lane is a hardened block here: ops_lane.sv gives its ports, and its views give its timing.
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) rtl/lane/ops_lane.sv $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := $(CONSTRAINTS)/ops_top_func.sdc
TOP_SHIFT_SDC := $(CONSTRAINTS)/ops_top_shift.sdc
export TOP_LANE_VIEWS ?= $(LANE)/views
TOP_LANE_FILES := $(TOP_LANE_VIEWS)/ops_lane.lef $(TOP_LANE_VIEWS)/ops_lane_SS.lib $(TOP_LANE_VIEWS)/ops_lane_FF.lib
TOP_SETUP := flow/common/kit.tcl flow/common/checks.tcl flow/ops_top/setup.tcl flow/ops_top/settings.tcl \
  $(TOP_FUNC_SDC) tools/tools.mk $(TOP_LANE_FILES) $(FLOW_GRADE) $(TOP_GRADE_FILES)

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
	@mkdir -p $(TOP)/reports $(dir $(4))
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
TOP_STITCHED := $(TOP)/6_scan_stitch.odb
ifdef FLOW_SPARES
$(eval $(call top_stage,spares,$(FLOW_SPARES),$(TOP)/6_scan_stitch.odb,$(TOP)/6_spares.odb))
TOP_STITCHED := $(TOP)/6_spares.odb
endif
$(eval $(call top_stage,detail_place,flow/ops_top/detail_place.tcl,$(TOP_STITCHED),$(TOP)/7_detail_place.odb))
$(eval $(call top_stage,clock_tree,flow/ops_top/clock_tree.tcl,$(TOP)/7_detail_place.odb,$(TOP)/8_clock_tree.odb))
$(eval $(call top_stage,repair,flow/ops_top/repair.tcl,$(TOP)/8_clock_tree.odb,$(TOP)/9_repair.odb))
$(eval $(call top_stage,global_route,flow/ops_top/global_route.tcl,$(TOP)/9_repair.odb,$(TOP)/10_global_route.odb))
$(eval $(call top_stage,detail_route,flow/ops_top/detail_route.tcl,$(TOP)/10_global_route.odb,$(TOP)/11_detail_route.odb))
$(eval $(call top_stage,eco,flow/ops_top/eco.tcl,$(TOP)/11_detail_route.odb,$(TOP)/12_eco.odb))
$(eval $(call top_stage,finish,flow/ops_top/finish.tcl,$(TOP)/12_eco.odb,$(TOP)/final/ops_top.odb))

top-floorplan: $(TOP)/4_scan_swap.odb
top-place: $(TOP)/7_detail_place.odb
top-clock: $(TOP)/8_clock_tree.odb
top-repair: $(TOP)/9_repair.odb
top-global-route: $(TOP)/10_global_route.odb
top-route: $(TOP)/11_detail_route.odb
top-eco: $(TOP)/12_eco.odb
top-final: $(TOP)/final/ops_top.odb

# GDS
# The routed top streamed with the kit's cells and the lane's own GDS under each lane instance.
# The kit's SRAMs have no layout and stay empty cells.
TOP_FINAL := $(TOP)/final
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LANE_GDS ?= $(LANE)/final/ops_lane.gds
TOP_STREAM_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh) \
  $(TOP_LANE_VIEWS)/ops_lane.lef

$(TOP_FINAL)/ops_top.def $(TOP_FINAL)/ops_top.v $(TOP_FINAL)/ops_top.spef: $(TOP_FINAL)/ops_top.odb

$(TOP_FINAL)/ops_top.gds: $(TOP_FINAL)/ops_top.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/ops_lane.lef scripts/merge_gds.py
	@echo "ops_top: GDS"
	@python3 scripts/merge_gds.py --def $< --top ops_top --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_STREAM_LEFS)) $(foreach vt,L R SL,--gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block ops_lane=$(TOP_LANE_GDS) --allow-empty 'fakeram*' --out $@ > $(TOP)/reports/stream.log 2>&1 \
	  || { tail -20 $(TOP)/reports/stream.log; exit 1; }
	@tail -1 $(TOP)/reports/stream.log

top-gds: $(TOP_FINAL)/ops_top.gds

$(TOP)/reports/ops_top.png: $(TOP_FINAL)/ops_top.gds scripts/layout_picture.py
	@python3 scripts/layout_picture.py $< $@ --layers $(TOP_KIT)/KLayout/asap7.lyp

top-picture: $(TOP)/reports/ops_top.png

# FLAT TIMING
# Both levels' netlists, the top's parasitics and the lane's under each lane instance, timed in one
# session for each mode and corner. The lane's parasitics are extracted here from its finished database.
FLAT := $(TOP)/flat
TOP_LANE_DB ?= $(LANE)/final/ops_lane.odb
TOP_LANE_NETLIST ?= $(LANE)/final/ops_lane.v
flat_inputs = FLAT_MODE=$(1) FLAT_CORNERS='$(2)' FLAT_TOP_NETLIST=$(TOP_FINAL)/ops_top.v \
  FLAT_TOP_SPEF=$(TOP_FINAL)/ops_top.spef FLAT_LANE_NETLIST=$(TOP_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT)/ops_lane.spef
FLAT_INPUTS := $(TOP_FINAL)/ops_top.v $(TOP_FINAL)/ops_top.spef $(TOP_LANE_NETLIST) $(FLAT)/ops_lane.spef \
  scripts/flat_setup.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)

$(FLAT)/ops_lane.spef: $(TOP_LANE_DB) flow/ops_top/lane_parasitics.tcl
	@echo "ops_top: lane parasitics"
	@mkdir -p $(FLAT)
	@$(call place_and_route,ops_lane,flow/ops_top/lane_parasitics.tcl,$<,$@,$(FLAT)/lane_parasitics.log) \
	  || { tail -20 $(FLAT)/lane_parasitics.log; exit 1; }

define flat_run
$(FLAT)/flat_$(1)_$(2).rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@echo "ops_top: flat timing $(1) $(2)"
	@$(call flat_inputs,$(1),$(2)) $$(call place_and_route,ops_top,scripts/flat_timing.tcl,,$$@,$(FLAT)/flat_$(1)_$(2).log) \
	  || { tail -20 $(FLAT)/flat_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_run,$(mode),$(corner)))))
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT)/flat_$(mode)_$(corner).rpt))

# Lane budgets from the functional mode at both corners, with 10 ps on the safe side.
$(FLAT)/lane_budgets.rpt: $(FLAT)/flat_func_SS.rpt $(FLAT)/flat_func_FF.rpt scripts/lane_budgets.py
	@python3 scripts/lane_budgets.py $(FLAT)/flat_ports_func_SS.tsv $(FLAT)/flat_ports_func_FF.tsv --out $@

# Every class of path in both modes at both corners must meet setup and hold, and no endpoint may
# fail. A report that lacks a class, a count or a line that the check can read fails as well.
flat_check = python3 scripts/flat_check.py $(1)

top-flat-timing: $(FLAT_REPORTS) $(FLAT)/lane_budgets.rpt
	@cat $(FLAT_REPORTS)
	@$(call flat_check,$(FLAT_REPORTS))

# The damaged copy of a report has 12 failing setup endpoints.
.PHONY: top-flat-timing-bad top-flat-timing-gate-bad
top-flat-timing-bad: $(FLAT)/flat_func_SS.rpt top-flat-timing-gate-bad
	@mkdir -p $(FLAT)/bad
	@sed 's/^setup failing endpoints [0-9]*$$/setup failing endpoints 12/' $< > $(FLAT)/bad/flat_func_SS.rpt
	@$(call expect_failure,$(call flat_check,$(FLAT)/bad/flat_func_SS.rpt),setup failing endpoints 12,$(FLAT)/bad/expect.log)

# A flop, a clock gate and a flop, at a period that the path into the gate's enable misses. The
# netlist runs through the same classes and check, which must fail it on the clock gate's class.
FLAT_GATE := $(FLAT)/gate_fixture

top-flat-timing-gate-bad:
	@mkdir -p $(FLAT_GATE)
	@rm -f $(FLAT_GATE)/flat_func_SS.rpt
	@FLAT_SETUP=tests/flat_timing/setup.tcl FLAT_MODE=func FLAT_CORNERS=SS \
	  $(call place_and_route,ops_top,scripts/flat_timing.tcl,,$(FLAT_GATE)/flat_func_SS.rpt,$(FLAT_GATE)/flat.log) \
	  || { tail -20 $(FLAT_GATE)/flat.log; exit 1; }
	@$(call expect_failure,$(call flat_check,$(FLAT_GATE)/flat_func_SS.rpt --classes 'spine port clock_gate'),FAIL: .*setup clock_gate,$(FLAT_GATE)/expect.log)

# CLOCK REPORT
# Tap arrivals at SS and FF, the segment budgets, insertion and global skew on the flat design.
$(FLAT)/clock_report.rpt: $(FLAT_INPUTS) scripts/clock_report.tcl
	@echo "ops_top: clock report"
	@$(call flat_inputs,func,SS FF) $(call place_and_route,ops_top,scripts/clock_report.tcl,,$@,$(FLAT)/clock_report.log) \
	  || { tail -20 $(FLAT)/clock_report.log; exit 1; }

top-clock-report: $(FLAT)/clock_report.rpt
	@cat $<

# The damaged copy delays the leg buffers by 200 ps and must fail the root to lane flop budget,
# by the run's own verdict.
.PHONY: top-clock-report-bad
top-clock-report-bad: $(FLAT_INPUTS) scripts/clock_report.tcl
	@mkdir -p $(FLAT)/clock_bad
	@rm -f $(FLAT)/clock_bad/clock_report.rpt $(FLAT)/clock_bad/clock_report.log
	@$(call expect_failure,CLOCK_DAMAGE=1 $(call flat_inputs,func,SS FF) $(call place_and_route,ops_top,scripts/clock_report.tcl,,$(FLAT)/clock_bad/clock_report.rpt,$(FLAT)/clock_bad/clock_report.log) \
	  || { grep -h 'clock targets missed' $(FLAT)/clock_bad/clock_report.log; false; },clock targets missed:.*SS H root to lane flop,$(FLAT)/clock_bad/expect.log)

# STATIC IR DROP
# The finished grid with the bumps as sources, against the top's 2% share. Each lane carries the
# power of the lane's own sign-off run. This is a step of the grid's design: it reads the grid
# otherwise than the sign-off's ir check (0.67% against 1.41% at VSS in release 1.2), so the
# sign-off's figure is the result, and make signoff does not pass or fail on this one.
TOP_LANE_POWER_REPORT ?= $(BUILD)/signoff/lane_full/report.json
top-ir: $(TOP_FINAL)/ops_top.odb flow/ops_top/ir.tcl
	@echo "ops_top: static IR drop"
	@TOP_LANE_POWER_REPORT=$(TOP_LANE_POWER_REPORT) TOP_BUMPS=$(TOP) \
	  $(call place_and_route,ops_top,flow/ops_top/ir.tcl,$<,$(TOP)/reports/ir.rpt,$(TOP)/reports/ir.log) \
	  || { tail -30 $(TOP)/reports/ir.log; exit 1; }
	@grep -h "lane power\|Net\|Percentage drop" $(TOP)/reports/ir.rpt
	@awk '/Percentage drop/ { if ($$NF + 0 > $(TOP_IR_BUDGET)) { print "IR FAIL: over $(TOP_IR_BUDGET)%"; exit 1 } }' $(TOP)/reports/ir.rpt
TOP_IR_BUDGET := 2.0

# FLOORPLAN CHECK
# The check holds the placed top and the lane's views and placement to the plan, then damages a
# copy of the top, which it must reject.
TOP_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CHECK := python3 scripts/check_floorplan.py --settings flow/ops_top/settings.tcl \
  --lane-settings flow/ops_lane/setup.tcl --tech-lef $(TOP_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,--cell-lef $(TOP_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_256x256,--macro-lef $(TOP_KIT_LEF)/$(name).lef) \
  --lane-lef $(TOP_LANE_VIEWS)/ops_lane.lef
FLOORPLAN = $(CHECKS)/floorplan

top-floorplan-check: $(TOP)/7_detail_place.odb $(LANE)/7_detail_place.odb
	@$(TOP_CHECK) --top-def $(TOP)/7_detail_place.def --lane-def $(LANE)/7_detail_place.def
	@mkdir -p $(FLOORPLAN)
	@$(TOP_CHECK) --top-def $(TOP)/7_detail_place.def --damage-copy $(FLOORPLAN)/top_placed_damaged.def --expect-failure

# The finished layouts as well, with the lane's routed M6 against the tracks that the top owns.
# These targets build nothing, so that they never start a layout run, and a missing DEF fails.
FLOORPLAN_TOP_DEF ?= $(TOP_FINAL)/ops_top.def
FLOORPLAN_LANE_DEF ?= $(LANE)/final/ops_lane.def

top-floorplan-final:
	@$(TOP_CHECK) --final --top-def $(FLOORPLAN_TOP_DEF) --lane-def $(FLOORPLAN_LANE_DEF)

# Each damaged copy carries one fault and must fail on the item that it names. A variant with
# spare cells also moves one spare into a lane.
# $(1) level, $(2) its DEF, $(3) fault, $(4) item
floorplan_bad = $(call expect_failure,$(TOP_CHECK) --final --$(1)-def $(2) --damage $(3) \
  --damage-copy $(FLOORPLAN)/$(3).def,FAIL  $(4):,$(FLOORPLAN)/$(3).log)

top-floorplan-final-bad:
	@mkdir -p $(FLOORPLAN)
	@$(call floorplan_bad,lane,$(FLOORPLAN_LANE_DEF),lane-m6,lane_m6_signal)
	@$(call floorplan_bad,lane,$(FLOORPLAN_LANE_DEF),lane-pin,lane_pin_edge)
	@$(call floorplan_bad,lane,$(FLOORPLAN_LANE_DEF),lane-clk,lane_pin_clk)
	@$(call floorplan_bad,lane,$(FLOORPLAN_LANE_DEF),lane-utilization,lane_utilization)
	@$(call floorplan_bad,lane,$(FLOORPLAN_LANE_DEF),lane-macro,lane_macro_orientation)
	@$(call floorplan_bad,top,$(FLOORPLAN_TOP_DEF),top-channel,channel_width)
	@$(call floorplan_bad,top,$(FLOORPLAN_TOP_DEF),top-pin,pin_sides)
	@$(call floorplan_bad,top,$(FLOORPLAN_TOP_DEF),top-macro,sram_orientation)
ifdef FLOW_SPARES
	@$(call floorplan_bad,top,$(FLOORPLAN_TOP_DEF),top-spare,top_spares)
	@rm -f $(FLOORPLAN)/top-spare.def
endif
	@rm -f $(foreach fault,lane-m6 lane-pin lane-clk lane-utilization lane-macro top-channel top-pin top-macro,$(FLOORPLAN)/$(fault).def)

# TOP SIGN-OFF
early-top: $(TOP)/7_detail_place.odb $(LANE_VIEWS)
	signoff run $(TOP_CONFIG) --early $(TOP)/7_detail_place.def

# The whole sign-off of the finished top, then the project's own checks on it. Every step runs,
# and the target fails if any of them failed. The timing groups alone take a few minutes between
# layouts (signoff-top-timing).
TOP_SIGNOFF_TIMING := slack,electrical,clocks,sdc,constrained,exceptions

signoff-top: top-final top-gds
	@status=0; \
	signoff run $(TOP_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top_full || status=1; \
	$(MAKE) --no-print-directory top-clock-report || status=1; \
	$(MAKE) --no-print-directory top-clock-report-bad || status=1; \
	$(MAKE) --no-print-directory top-flat-timing || status=1; \
	$(MAKE) --no-print-directory top-flat-timing-bad || status=1; \
	$(MAKE) --no-print-directory check-scan-top CHECK_TOP_NETLIST=$(TOP_FINAL)/ops_top.v || status=1; \
	$(call vt_mix,$(TOP_FINAL)/ops_top.def --block ops_lane) || status=1; \
	$(call hold_buffers,$(TOP_FINAL)/ops_top.def --block ops_lane) || status=1; \
	$(MAKE) --no-print-directory top-floorplan-final || status=1; \
	$(MAKE) --no-print-directory top-floorplan-final-bad || status=1; \
	$(MAKE) --no-print-directory check-port-budgets || status=1; \
	$(MAKE) --no-print-directory check-port-budgets-bad || status=1; \
	$(MAKE) --no-print-directory pin-table-check || status=1; \
	$(MAKE) --no-print-directory pin-table-check-bad || status=1; \
	$(MAKE) --no-print-directory views views-check views-compare || status=1; \
	$(MAKE) --no-print-directory views-check-bad views-compare-bad || status=1; \
	exit $$status

signoff-top-timing: top-final top-gds
	signoff run $(TOP_CONFIG) --only $(TOP_SIGNOFF_TIMING) -j 8 --out $(BUILD)/signoff/top_timing


# TARGETS
top: top-final top-gds

# Continuous integration places the top on the lane's views and holds it to the floorplan plan.
top-ci: top-floorplan-check early-top

clean-top:
	rm -rf $(TOP)

# SCAN ENABLE TREE
# The buffers and inverters of scan_en at each level of the finished layout.
define scan_enable_tree
$(FLAT)/scan_enable_tree_$(1).rpt: $(2) scripts/scan_enable_tree.tcl
	@mkdir -p $$(@D)
	@$$(call place_and_route,$(1),scripts/scan_enable_tree.tcl,$(2),$$@,$(FLAT)/scan_enable_tree_$(1).log) \
	  || { tail -20 $(FLAT)/scan_enable_tree_$(1).log; exit 1; }
endef
$(eval $(call scan_enable_tree,ops_lane,$(LANE_FINAL)/ops_lane.odb))
$(eval $(call scan_enable_tree,ops_top,$(TOP_FINAL)/ops_top.odb))

.PHONY: scan-enable-tree
scan-enable-tree: $(FLAT)/scan_enable_tree_ops_lane.rpt $(FLAT)/scan_enable_tree_ops_top.rpt
	@cat $^
