# RELEASE 1.6
# The handed-off engine: the spare base of release 1.5 with the keep bits in its RTL, the reset
# entry of every port and lane link mended, and the ring hop's cycle split once in the lane's
# budgets. It is laid out in full from its own copy of the sources, with the spare base's settings,
# in a make of its own, and make signoff, make release and CI build it alone.
RELEASE_1_6 := $(BUILD)/release_1_6
RELEASE_1_6_SRC := $(RELEASE_1_6)/src
RELEASE_1_6_LANE_DESIGN := designs/ops_lane_release_1_6.json
RELEASE_1_6_TOP_DESIGN := designs/ops_top_release_1_6.json
RELEASE_1_6_LANE_CONFIG := signoff/ops_lane_release_1_6.toml
RELEASE_1_6_TOP_CONFIG := signoff/ops_top_release_1_6.toml

ifndef FLOW_GRADE
.PHONY: release-1-6-source release-1-6 release-1-6-make release-1-6-model-test release-1-6-spares-report \
  release-1-6-faults signoff-release-1-6 release-1-6-release-runs release-1-6-ci function-release-1-6 \
  release-1-6-checks release-1-6-gate-check

# PATCHED COPY
# The store margin's patches, the clock gates', the keep bits' and then this release's, in that
# order, on a copy of the RTL, testbench, tests and model, made by the revision's rule in a make
# whose LOW_POWER is this folder. The test cases are generated again in the copy.
RELEASE_1_6_PATCHES := $(sort $(wildcard eco/keep/*.patch)) $(sort $(wildcard eco/release_1_6/*.patch))
RELEASE_1_6_COPY := LOW_POWER=$(RELEASE_1_6) LOW_POWER_EXTRA_PATCHES='$(RELEASE_1_6_PATCHES)'

ifneq ($(LOW_POWER),$(RELEASE_1_6))
$(RELEASE_1_6_SRC)/.applied: FORCE
	@$(MAKE) --no-print-directory $(RELEASE_1_6_COPY) $@
endif

release-1-6-source: $(RELEASE_1_6_SRC)/.applied

$(RELEASE_1_6_SRC)/rtl/%.sv: $(RELEASE_1_6_SRC)/.applied ;

release-1-6-model-test: $(RELEASE_1_6_SRC)/.applied
	cd $(RELEASE_1_6_SRC) && python3 model/test_model.py

# LAYOUT
RELEASE_1_6_MAKE = FLOW_GRADE=flow/spares/settings.tcl TOP_PIN_PLACEMENT=$(RELEASE_1_6)/pins/pin_placement.tcl \
  $(MAKE) --no-print-directory BUILD=$(RELEASE_1_6) CONSTRAINTS=constraints/release_1_6 FLOW_SPARES=flow/spares/insert.tcl \
  LANE_CONFIG=$(RELEASE_1_6_LANE_CONFIG) TOP_CONFIG=$(RELEASE_1_6_TOP_CONFIG) \
  TOP_LANE_VIEWS=$(RELEASE_1_6)/ops_lane/views LANE_RTL='$(addprefix $(RELEASE_1_6_SRC)/,$(LANE_RTL))' \
  TOP_RTL='$(addprefix $(RELEASE_1_6_SRC)/,$(TOP_RTL))' ECO_MARGIN=$(ECO_MARGIN) ECO_MARGIN_SRC=$(ECO_MARGIN_SRC) \
  FLOW_GRADE_FILES=flow/low_power/settings.tcl SCAN_SPARES='*spare_g*_sdfhx1_*' \
  TOP_GRADE_FILES='$(RELEASE_1_6)/pins/pin_placement.tcl flow/low_power/settings.tcl'

release-1-6: $(RELEASE_1_6_SRC)/.applied
	@$(RELEASE_1_6_MAKE) lane top

# Any other target of the release's make: make release-1-6-make RELEASE_1_6_TARGETS='top-place top-flat-timing'
release-1-6-make: $(RELEASE_1_6_SRC)/.applied
	@$(RELEASE_1_6_MAKE) $(RELEASE_1_6_TARGETS)

# SPARE PLAN
release-1-6-spares-report: $(RELEASE_1_6_SRC)/.applied
	@$(RELEASE_1_6_MAKE) $(RELEASE_1_6)/ops_lane/6_spares.odb $(RELEASE_1_6)/ops_top/6_spares.odb
	@for level in ops_lane ops_top; do echo "== $$level"; tail -n 12 $(RELEASE_1_6)/$$level/reports/spares.rpt; done

# PLANTED FAULTS
# The keep logic's planted faults on this release's copy and bench.
RELEASE_1_6_FAULTS := KEEP_FAULTS_SRC=$(RELEASE_1_6_SRC) KEEP_FAULTS_DESIGN=$(RELEASE_1_6_TOP_DESIGN) \
  KEEP_FAULTS_DIR=$(RELEASE_1_6)/checks/faults

release-1-6-faults: $(RELEASE_1_6_SRC)/.applied
	@$(MAKE) --no-print-directory $(RELEASE_1_6_FAULTS) eco-keep-faults eco-keep-faults-bad

# SIGN-OFF
# The whole sign-off of each level with the project's own checks, the pins against the committed
# table, the four-state reset check, the spare plan, the keep logic's planted faults and the SRAM
# gate checks on this release's copy. Every step runs, and the target fails if any of them failed.
RELEASE_1_6_RTL_CHECKS := $(RELEASE_1_6_COPY) LOW_POWER_LANE_DESIGN=$(RELEASE_1_6_LANE_DESIGN) \
  LOW_POWER_TOP_DESIGN=$(RELEASE_1_6_TOP_DESIGN)

signoff-release-1-6: $(RELEASE_1_6_SRC)/.applied
	@status=0; \
	$(RELEASE_1_6_MAKE) signoff-lane SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(RELEASE_1_6_MAKE) signoff-top SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(RELEASE_1_6_MAKE) top-pins-check top-pins-check-bad || status=1; \
	$(RELEASE_1_6_MAKE) check-xprop XPROP_DESIGN=$(RELEASE_1_6_TOP_DESIGN) || status=1; \
	$(MAKE) --no-print-directory release-1-6-spares-report || status=1; \
	$(MAKE) --no-print-directory release-1-6-faults || status=1; \
	$(MAKE) --no-print-directory $(RELEASE_1_6_RTL_CHECKS) low-power-gate-check low-power-gate-check-bad \
	  low-power-gate-timing low-power-extra-reads low-power-extra-reads-bad || status=1; \
	exit $$status

signoff: signoff-release-1-6

release-1-6-release-runs:
	@status=0; \
	signoff run $(RELEASE_1_6_LANE_CONFIG) --release -j 8 --out $(RELEASE_1_6)/signoff/lane_release || status=1; \
	signoff run $(RELEASE_1_6_TOP_CONFIG) --release -j 8 --out $(RELEASE_1_6)/signoff/top_release || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The lane through placement with its equivalence proof, the top placed on the lane's views, the
# early sign-off and the floorplan check of both, and the project's own checks on them; the
# function runs check the lock, the design files, the benches, coverage and mutants.
release-1-6-ci: $(RELEASE_1_6_SRC)/.applied
	@$(RELEASE_1_6_MAKE) lane-ci top-ci

ci: release-1-6-ci

# The project's own checks on the newest stage of each level and the pins, each with its damaged
# input, and the SRAM gate check with its damaged copies.
release-1-6-checks: $(RELEASE_1_6_SRC)/.applied
	@$(RELEASE_1_6_MAKE) checks-ci top-pins-check top-pins-check-bad XPROP_DESIGN=$(RELEASE_1_6_TOP_DESIGN)

release-1-6-gate-check: $(RELEASE_1_6_SRC)/.applied
	@$(MAKE) --no-print-directory $(RELEASE_1_6_RTL_CHECKS) low-power-gate-check low-power-gate-check-bad

function-release-1-6: $(RELEASE_1_6_SRC)/.applied
	@status=0; \
	signoff run $(RELEASE_1_6_LANE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(RELEASE_1_6)/signoff/function_lane || status=1; \
	signoff run $(RELEASE_1_6_TOP_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(RELEASE_1_6)/signoff/function_top || status=1; \
	exit $$status
endif
