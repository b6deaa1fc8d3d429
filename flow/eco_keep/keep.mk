# KEEP-BIT ECO
# Release 1.5 adds keep bits to the configuration packet as a metal-only ECO on the spare top,
# which carries the low-power revision's RTL. The keep patches apply after the revision's own, to
# a copy of its own, so that no released build reads them.
ECO_KEEP := $(BUILD)/eco_keep
ECO_KEEP_SRC := $(ECO_KEEP)/src

ifndef FLOW_GRADE
.PHONY: eco-keep-source eco-keep-model-test eco-keep-faults eco-keep-faults-bad

# PATCHED COPY
# The store margin's patches, the clock gates' and then the keep bits', in name order, on a copy
# of the RTL, testbench, tests and model, made by the revision's rule in a make whose LOW_POWER is
# this folder. The test cases are generated again in the copy.
ECO_KEEP_PATCHES := $(sort $(wildcard eco/keep/*.patch))
ECO_KEEP_COPY := LOW_POWER=$(ECO_KEEP) LOW_POWER_EXTRA_PATCHES='$(ECO_KEEP_PATCHES)'

ifneq ($(LOW_POWER),$(ECO_KEEP))
$(ECO_KEEP_SRC)/.applied: FORCE
	@$(MAKE) --no-print-directory $(ECO_KEEP_COPY) $@
endif

eco-keep-source: $(ECO_KEEP_SRC)/.applied

# Files of the copy exist once it is made, which make must be told, since it reads a folder once.
$(ECO_KEEP_SRC)/rtl/%.sv: $(ECO_KEEP_SRC)/.applied ;

# The model's self-tests in the patched copy.
eco-keep-model-test: $(ECO_KEEP_SRC)/.applied
	cd $(ECO_KEEP_SRC) && python3 model/test_model.py

# PLANTED FAULTS
# No mutant of the sign-off's draw lies in the keep logic, so faults planted in a copy of the
# patched ingress (tests/keep_faults/faults.tsv) show what the bench's keep runs catch: the
# configuration packets' run and both reset runs. The unchanged copy must pass all three and each
# fault must fail one. The damaged list plants a fault that only rewords a comment, which must
# survive and so fail the check.
# A later release runs them on its own copy and design file (KEEP_FAULTS_SRC, KEEP_FAULTS_DESIGN and
# KEEP_FAULTS_DIR on the command line).
KEEP_FAULTS_SRC ?= $(ECO_KEEP_SRC)
KEEP_FAULTS_DESIGN ?= designs/ops_top_eco_keep.json
KEEP_FAULTS_DIR ?= $(ECO_KEEP)/checks/faults
ECO_KEEP_FAULTS := $(KEEP_FAULTS_DIR)
ECO_KEEP_FAULT_RUNS := --run '+test=check +case=config_packets' --run '+test=reset +case=reset_pre' \
  --run '+test=idle_reset +case=reset_pre'
eco_keep_faults = python3 scripts/keep_faults.py --source $(KEEP_FAULTS_SRC)/rtl/top/top_ingress.sv \
  --filelist $(ECO_KEEP_FAULTS)/top.f --design $(KEEP_FAULTS_DESIGN) $(ECO_KEEP_FAULT_RUNS) \
  --simulate '$(call simulate,{filelist},ops_tb,1)' --jobs $(THREADS) --faults $(1) --out $(2)

$(ECO_KEEP_FAULTS)/top.f: $(KEEP_FAULTS_SRC)/.applied $(KEEP_FAULTS_DESIGN)
	@mkdir -p $(@D)
	@{ ls tests/models/*.sv; python3 -c 'import json; d = json.load(open("$(KEEP_FAULTS_DESIGN)")); \
	  print("\n".join(d["files"] + d["bench"]["files"]))'; } > $@

eco-keep-faults: $(ECO_KEEP_FAULTS)/top.f scripts/keep_faults.py tests/keep_faults/faults.tsv
	@$(call eco_keep_faults,tests/keep_faults/faults.tsv,$(ECO_KEEP_FAULTS)/planted) > $(ECO_KEEP_FAULTS)/faults.rpt; status=$$?; cat $(ECO_KEEP_FAULTS)/faults.rpt; \
	  exit $$status

eco-keep-faults-bad: $(ECO_KEEP_FAULTS)/top.f scripts/keep_faults.py
	@printf 'comment_only\t%s\t%s\n' '// A field whose keep bit is set is not read, and its setting stands.' \
	  '// A field whose keep bit is set keeps its setting.' > $(ECO_KEEP_FAULTS)/harmless.tsv
	@$(call expect_failure,$(call eco_keep_faults,$(ECO_KEEP_FAULTS)/harmless.tsv,$(ECO_KEEP_FAULTS)/harmless),survived every run,$(ECO_KEEP_FAULTS)/harmless.log)
endif

# ECO STAGE
# The spare top's routed database, with the spare lane's views, takes the edit.
ifndef FLOW_GRADE
include tools/eco.mk
.PHONY: eco-keep-synth eco-keep-edit eco-keep-equivalence eco-keep eco-keep-gds eco-keep-masks eco-keep-masks-bad \
  eco-keep-lef-compare eco-keep-lef-compare-bad signoff-eco-keep eco-keep-release-runs function-eco-keep

ECO_KEEP_BASE := $(SPARES)/ops_top/final/ops_top.odb
ECO_KEEP_LANE_VIEWS := $(SPARES)/ops_lane/views
ECO_KEEP_TOP_RTL := $(addprefix $(ECO_KEEP_SRC)/,$(TOP_RTL))
ECO_KEEP_SDC := constraints/low_power/ops_top_func.sdc
ECO_KEEP_ENV := FLOW_GRADE=flow/spares/settings.tcl FLOW_CONSTRAINTS=constraints/low_power \
  TOP_PIN_PLACEMENT=$(SPARES)/pins/pin_placement.tcl TOP_LANE_VIEWS=$(ECO_KEEP_LANE_VIEWS)
ECO_KEEP_SETUP := flow/eco_keep/eco.tcl flow/eco_keep/edit.tcl flow/scan/scan_outputs.tcl tools/eco.tcl \
  flow/spares/settings.tcl flow/low_power/settings.tcl flow/ops_top/setup.tcl flow/ops_top/settings.tcl \
  flow/common/kit.tcl flow/common/checks.tcl $(ECO_KEEP_SDC) $(ECO_KEEP_LANE_VIEWS)/ops_lane.lef \
  $(ECO_KEEP_LANE_VIEWS)/ops_lane_SS.lib $(ECO_KEEP_LANE_VIEWS)/ops_lane_FF.lib

# SYNTHESIS
# The patched RTL synthesized as the spare top was, which the sign-off's equiv compares with the
# ECO netlist.
$(ECO_KEEP)/synth/ops_top.v: $(ECO_KEEP)/stamps/synth
	@echo "eco_keep: synthesis"
	@mkdir -p $(ECO_KEEP)/reports/synth $(@D)
	@SYNTH_BLACKBOXES=ops_lane SYNTH_VIEW_LIBS=$(ECO_KEEP_LANE_VIEWS)/ops_lane_SS.lib SYNTH_VIEW_LEFS=$(ECO_KEEP_LANE_VIEWS)/ops_lane.lef \
	  $(call synthesize,ops_top,$(ECO_KEEP_TOP_RTL),$(ECO_KEEP_SDC),$@,$(ECO_KEEP)/synth/stages,$(ECO_KEEP)/reports/synth) \
	  > $(ECO_KEEP)/reports/synth/synth.log 2>&1 || { tail -20 $(ECO_KEEP)/reports/synth/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO_KEEP)/reports/synth/synth.log)

$(ECO_KEEP)/stamps/synth: FORCE $(ECO_KEEP_SRC)/.applied $(ECO_KEEP_TOP_RTL) tools/synth.tcl tools/tools.mk \
  flow/common/kit.tcl $(ECO_KEEP_SDC) $(ECO_KEEP_LANE_VIEWS)/ops_lane.lef $(ECO_KEEP_LANE_VIEWS)/ops_lane_SS.lib
	@$(call stamp,$^,$(ECO_KEEP_TOP_RTL))

eco-keep-synth: $(ECO_KEEP)/synth/ops_top.v

# EDIT
# The edit on the spare top, written as a netlist and, without scan outputs, as the proof's input.
ECO_KEEP_EQ := $(ECO_KEEP)/equivalence
ECO_KEEP_EDIT = ECO_STEP=edit ECO_EQ_NETLIST=$(ECO_KEEP_EQ)/in/net.v $(ECO_KEEP_ENV) \
  $(call place_and_route,ops_top,flow/eco_keep/eco.tcl,$(ECO_KEEP_BASE),$(ECO_KEEP)/edit/ops_top.v,$(ECO_KEEP)/reports/edit.log)

$(ECO_KEEP)/edit/ops_top.v: $(ECO_KEEP)/stamps/edit
	@echo "eco_keep: edit"
	@mkdir -p $(ECO_KEEP)/reports $(@D) $(ECO_KEEP_EQ)/in
	@$(ECO_KEEP_EDIT) || { tail -30 $(ECO_KEEP)/reports/edit.log; exit 1; }
	@cat $(ECO_KEEP)/reports/eco_keep_edit.rpt

$(ECO_KEEP_EQ)/in/net.v: $(ECO_KEEP)/edit/ops_top.v

$(ECO_KEEP)/stamps/edit: FORCE $(ECO_KEEP_BASE) $(ECO_KEEP_SETUP)
	@$(call stamp,$^,$(ECO_KEEP_EDIT))

eco-keep-edit: $(ECO_KEEP)/edit/ops_top.v

# EQUIVALENCE
# The edited netlist against the patched RTL, with scan_en held at 0, from the top's reset, before
# anything is routed. The route reads the proof's mark, which only a passing proof writes.
ECO_KEEP_LIBS := $(LANE_SLOW_LIBS) $(abspath $(ECO_KEEP_LANE_VIEWS)/ops_lane_SS.lib)

$(ECO_KEEP_EQ)/in/ref.v: $(ECO_KEEP_SRC)/.applied $(ECO_KEEP_TOP_RTL) $(ECO_KEEP_LANE_VIEWS)/ops_lane_SS.lib
	@mkdir -p $(@D)
	@$(call equivalence_reference_boxed,ops_top,$(ECO_KEEP_LIBS),scan_out,$@,$(ECO_KEEP_TOP_RTL),ops_lane) \
	  > $(ECO_KEEP_EQ)/ref.log 2>&1 || { tail -20 $(ECO_KEEP_EQ)/ref.log; exit 1; }

$(ECO_KEEP_EQ)/proved: $(ECO_KEEP_EQ)/in/net.v $(ECO_KEEP_EQ)/in/ref.v $(ECO_KEEP)/synth/ops_top.v
	@echo "eco_keep: equivalence"
	@rm -rf $(ECO_KEEP_EQ)/in/stages $(ECO_KEEP_EQ)/in/stages_eco $@
	@cp -r $(SPARES)/ops_top/equivalence/in/stages $(ECO_KEEP_EQ)/in/stages
	@cp -r $(ECO_KEEP)/synth/stages $(ECO_KEEP_EQ)/in/stages_eco
	@$(call equivalence_job_eco,$(ECO_KEEP_EQ),ops_top,$(ECO_KEEP_LIBS),scan_en,rst_n,12)
	@$(call equivalence,$(ECO_KEEP_EQ)) || { tail -30 $(ECO_KEEP_EQ)/check.log; exit 1; }
	@tail -3 $(ECO_KEEP_EQ)/check.log
	@touch $@

eco-keep-equivalence: $(ECO_KEEP_EQ)/proved

# ROUTE
# The same edit in the router's incremental session, which must give the proved netlist, and the
# changed nets routed.
ECO_KEEP_FINAL := $(ECO_KEEP)/final
ECO_KEEP_ROUTE = ECO_STEP=route ECO_PROVED=$(ECO_KEEP)/edit/ops_top.v $(ECO_KEEP_ENV) \
  $(call place_and_route,ops_top,flow/eco_keep/eco.tcl,$(ECO_KEEP_BASE),$(ECO_KEEP_FINAL)/ops_top.odb,$(ECO_KEEP)/reports/route.log)

$(ECO_KEEP_FINAL)/ops_top.odb: $(ECO_KEEP)/stamps/route
	@echo "eco_keep: route"
	@mkdir -p $(ECO_KEEP)/reports $(@D)
	@$(ECO_KEEP_ROUTE) || { tail -30 $(ECO_KEEP)/reports/route.log; exit 1; }
	@cat $(ECO_KEEP)/reports/eco_keep_slack.rpt

$(ECO_KEEP)/stamps/route: FORCE $(ECO_KEEP_BASE) $(ECO_KEEP)/edit/ops_top.v $(ECO_KEEP_EQ)/proved $(ECO_KEEP_SETUP)
	@$(call stamp,$^,$(ECO_KEEP_ROUTE))

$(ECO_KEEP_FINAL)/ops_top.def $(ECO_KEEP_FINAL)/ops_top.v $(ECO_KEEP_FINAL)/ops_top.spef: $(ECO_KEEP_FINAL)/ops_top.odb

eco-keep: $(ECO_KEEP_FINAL)/ops_top.odb
# HAND-OFF, FLAT TIMING AND VIEWS
# The top's own rules in the spare variant's make, with the ECO's database and folders in place of
# the spare top's.
ECO_KEEP_OVERRIDES := TOP_FINAL=$(ECO_KEEP_FINAL) FLAT=$(ECO_KEEP)/flat VIEWS=$(ECO_KEEP)/views
ECO_KEEP_MAKE = $(SPARES_MAKE) $(ECO_KEEP_OVERRIDES)

eco-keep-gds: $(ECO_KEEP_FINAL)/ops_top.odb $(SPARES_SRC)/.applied
	@$(ECO_KEEP_MAKE) $(ECO_KEEP_FINAL)/ops_top.gds

# MASKS
# The wires and vias of every layer before and after the ECO, and the nets that changed on each:
# the masks that a metal respin would change. Held layers (M6 to M9 and their vias) must not
# change. The damaged copy moves one M7 wire of the ECO's DEF by a track and must fail.
ECO_KEEP_MASKS = python3 scripts/mask_diff.py $(SPARES)/ops_top/final/ops_top.def $(1) \
  --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --held M6 M7 M8 M9 V5 V6 V7 V8 --report $(2)

eco-keep-masks: $(ECO_KEEP_FINAL)/ops_top.def scripts/mask_diff.py
	@mkdir -p $(ECO_KEEP)/checks
	@$(call ECO_KEEP_MASKS,$<,$(ECO_KEEP)/checks/masks.rpt)

eco-keep-masks-bad: $(ECO_KEEP_FINAL)/ops_top.def scripts/mask_diff.py
	@mkdir -p $(ECO_KEEP)/checks
	@awk '/^ *NEW M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ && !done { $$3 = $$3 + 80; done = 1 } { print }' $< \
	  > $(ECO_KEEP)/checks/damaged.def
	@! cmp -s $< $(ECO_KEEP)/checks/damaged.def || { echo "CHECK FAIL: DEF not damaged"; exit 1; }
	@$(call expect_failure,$(call ECO_KEEP_MASKS,$(ECO_KEEP)/checks/damaged.def,$(ECO_KEEP)/checks/masks_bad.rpt),HELD LAYER CHANGED,$(ECO_KEEP)/checks/masks_bad.log)

# ABSTRACT
# The ECO changes nothing at the top's edge, so its abstract must still equal release 1.2's.
ECO_KEEP_LEF := $(ECO_KEEP)/views/ops_top/ops_top.lef

eco-keep-lef-compare: $(RELEASE_1_2_LEF) $(ECO_KEEP_FINAL)/ops_top.odb
	@$(ECO_KEEP_MAKE) $(ECO_KEEP_LEF)
	@mkdir -p $(ECO_KEEP)/checks
	@$(call low_power_lef_compare,$(ECO_KEEP_LEF),$(ECO_KEEP)/checks,ECO)

eco-keep-lef-compare-bad: eco-keep-lef-compare
	@awk '/^ *RECT/ && !done { $$4 = sprintf("%.3f", $$4 + 0.001); done = 1 } { print }' $(ECO_KEEP_LEF) \
	  > $(ECO_KEEP)/checks/damaged.lef
	@$(call expect_failure,$(call low_power_lef_compare,$(ECO_KEEP)/checks/damaged.lef,$(ECO_KEEP)/checks,ECO),LEF FAIL,$(ECO_KEEP)/checks/lef_bad.log)

# SIGN-OFF
# The whole sign-off of the ECO top, judged with the spare lane, then the project's own checks on
# it, as for the spare top, and the revision's SRAM gate checks on the ECO's own copy. Every step
# runs, and the target fails if any of them failed.
ECO_KEEP_RTL_CHECKS := $(ECO_KEEP_COPY) LOW_POWER_LANE_DESIGN=designs/ops_lane_spares.json \
  LOW_POWER_TOP_DESIGN=designs/ops_top_eco_keep.json

signoff-eco-keep: eco-keep-gds
	@status=0; \
	signoff run signoff/ops_top_eco_keep.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_KEEP)/signoff/full || status=1; \
	$(MAKE) --no-print-directory eco-keep-masks eco-keep-masks-bad || status=1; \
	$(MAKE) --no-print-directory eco-keep-faults eco-keep-faults-bad || status=1; \
	$(ECO_KEEP_MAKE) top-clock-report top-flat-timing || status=1; \
	$(SPARES_MAKE) check-scan-top CHECK_TOP_NETLIST=$(ECO_KEEP_FINAL)/ops_top.v SCAN=$(ECO_KEEP)/checks/scan_shift || status=1; \
	$(SPARES_MAKE) check-xprop XPROP_DESIGN=designs/ops_top_eco_keep.json XPROP=$(ECO_KEEP)/checks/xprop || status=1; \
	$(call vt_mix,$(ECO_KEEP_FINAL)/ops_top.def --block ops_lane) || status=1; \
	$(call hold_buffers,$(ECO_KEEP_FINAL)/ops_top.def --block ops_lane) || status=1; \
	$(SPARES_MAKE) top-floorplan-final FLOORPLAN_TOP_DEF=$(ECO_KEEP_FINAL)/ops_top.def || status=1; \
	$(SPARES_MAKE) check-port-budgets CHECK_FLAT=$(ECO_KEEP)/flat || status=1; \
	$(SPARES_MAKE) pin-table-check PIN_TABLE_DEF=$(ECO_KEEP_FINAL)/ops_top.def || status=1; \
	$(ECO_KEEP_MAKE) views views-check views-compare || status=1; \
	$(MAKE) --no-print-directory eco-keep-lef-compare eco-keep-lef-compare-bad || status=1; \
	$(MAKE) --no-print-directory $(ECO_KEEP_RTL_CHECKS) low-power-extra-reads low-power-extra-reads-bad || status=1; \
	exit $$status


eco-keep-release-runs:
	signoff run signoff/ops_top_eco_keep.toml --release -j 8 --out $(ECO_KEEP)/signoff/release

# CONTINUOUS INTEGRATION
# The keep patches on a clean checkout, and the sign-off's lock, design and bench checks of the
# ECO's configuration.
function-eco-keep: $(ECO_KEEP_SRC)/.applied
	signoff run signoff/ops_top_eco_keep.toml --only lock,design,bench -j 4 --out $(ECO_KEEP)/signoff/function
endif
