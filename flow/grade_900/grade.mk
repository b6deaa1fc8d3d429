# 900 MHZ GRADE
# The grade implements the lane and the store-margin top again from the same scripts, with its own
# constraints, settings, sign-off configurations and build folder, in a make of its own. The top's
# RTL is the patched copy that the ECO reads.
ifndef FLOW_GRADE
GRADE_900 := $(BUILD)/grade_900
GRADE_900_MAKE = FLOW_GRADE=flow/grade_900/settings.tcl TOP_PIN_PLACEMENT=$(GRADE_900)/pins/pin_placement.tcl \
  $(MAKE) --no-print-directory BUILD=$(GRADE_900) CONSTRAINTS=constraints/grade_900 \
  LANE_CONFIG=signoff/ops_lane_900.toml TOP_CONFIG=signoff/ops_top_900.toml TOP_LANE_VIEWS=$(GRADE_900)/ops_lane/views \
  ECO_MARGIN=$(ECO_MARGIN) ECO_MARGIN_SRC=$(ECO_MARGIN_SRC) TOP_RTL='$(ECO_MARGIN_RTL)' \
  TOP_GRADE_FILES=$(GRADE_900)/pins/pin_placement.tcl

.PHONY: grade-900 grade-900-lane grade-900-top grade-900-make grade-900-ci function-grade-900 \
  signoff-grade-900 grade-900-release-runs grade-900-lef-compare grade-900-lef-compare-bad \
  grade-900-designs grade-900-designs-bad

grade-900-lane:
	@$(GRADE_900_MAKE) lane

grade-900-top: $(ECO_MARGIN_SRC)/.applied
	@$(GRADE_900_MAKE) lane top

grade-900: grade-900-top

# Any other target of the grade's make: make grade-900-make GRADE_TARGETS='top-place top-flat-timing'
grade-900-make: $(ECO_MARGIN_SRC)/.applied
	@$(GRADE_900_MAKE) $(GRADE_TARGETS)

# DESIGN FILES
# The grade's design files equal the released ones but for the clock period and the SDC that sets
# it, and the lane's extra bench is the same, so the grade is judged on the same RTL, bench, runs
# and plusargs. The damaged copy drops the lane bench's last run.
GRADE_900_DESIGNS := --design designs/ops_lane.json designs/ops_lane_900.json \
  --design designs/ops_top_eco_margin.json designs/ops_top_900.json \
  --extra-bench signoff/ops_lane.toml signoff/ops_lane_900.toml

grade-900-designs:
	@python3 scripts/design_compare.py $(GRADE_900_DESIGNS)

grade-900-designs-bad:
	@mkdir -p $(GRADE_900)/checks
	@python3 -c 'import json; d = json.load(open("designs/ops_lane_900.json")); d["bench"]["plusargs"].pop(); \
	  json.dump(d, open("$(GRADE_900)/checks/ops_lane_900_short.json", "w"), indent=2)'
	@$(call expect_failure,python3 scripts/design_compare.py --design designs/ops_lane.json \
	  $(GRADE_900)/checks/ops_lane_900_short.json,DESIGN FAIL,$(GRADE_900)/checks/designs_bad.log)

# ABSTRACT
# Either grade must fit the same hole in the chip, so the grade's top abstract must equal release
# 1.2's, which is the ECO top's, header aside. The damaged copy has one pin shape a grid step wider.
GRADE_900_LEF := $(GRADE_900)/views/ops_top/ops_top.lef
RELEASE_1_2_LEF := $(ECO_MARGIN_VIEWS)/ops_top/ops_top.lef
grade_900_lef_compare = grep -v '^\#' $(1) > $(GRADE_900)/checks/lef_grade.lef && \
  grep -v '^\#' $(RELEASE_1_2_LEF) > $(GRADE_900)/checks/lef_1_2.lef && \
  if cmp -s $(GRADE_900)/checks/lef_grade.lef $(GRADE_900)/checks/lef_1_2.lef; then \
  echo "LEF PASS: the 900 MHz top's abstract equals release 1.2's"; \
  else echo "LEF FAIL: the 900 MHz top's abstract differs from release 1.2's"; exit 1; fi

grade-900-lef-compare: $(RELEASE_1_2_LEF) $(ECO_MARGIN_SRC)/.applied
	@$(GRADE_900_MAKE) $(GRADE_900_LEF)
	@mkdir -p $(GRADE_900)/checks
	@$(call grade_900_lef_compare,$(GRADE_900_LEF))

grade-900-lef-compare-bad: grade-900-lef-compare
	@awk '/^ *RECT/ && !done { $$4 = sprintf("%.3f", $$4 + 0.001); done = 1 } { print }' $(GRADE_900_LEF) \
	  > $(GRADE_900)/checks/damaged.lef
	@$(call expect_failure,$(call grade_900_lef_compare,$(GRADE_900)/checks/damaged.lef),LEF FAIL,$(GRADE_900)/checks/lef_bad.log)

# SIGN-OFF
# The whole sign-off of each grade level with the project's own checks, as at 800 MHz, then the
# checks that hold the grade to release 1.2's pins, abstract and design files. Every step runs,
# and the target fails if any of them failed.
signoff-grade-900: $(ECO_MARGIN_SRC)/.applied
	@status=0; \
	$(GRADE_900_MAKE) signoff-lane SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(GRADE_900_MAKE) signoff-top SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(GRADE_900_MAKE) top-pins-check top-pins-check-bad || status=1; \
	$(GRADE_900_MAKE) check-xprop XPROP_DESIGN=designs/ops_top_900.json || status=1; \
	$(MAKE) --no-print-directory grade-900-lef-compare grade-900-lef-compare-bad || status=1; \
	$(MAKE) --no-print-directory grade-900-designs grade-900-designs-bad || status=1; \
	exit $$status


grade-900-release-runs:
	@status=0; \
	signoff run signoff/ops_lane_900.toml --release -j 8 --out $(GRADE_900)/signoff/lane_release || status=1; \
	signoff run signoff/ops_top_900.toml --release -j 8 --out $(GRADE_900)/signoff/top_release || status=1; \
	$(MAKE) --no-print-directory || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The grade's lane through placement with its equivalence proof, its top placed on the lane's
# views, and the early sign-off of both; the function runs check the lock, the design files and
# the benches.
grade-900-ci: $(ECO_MARGIN_SRC)/.applied
	@$(GRADE_900_MAKE) lane-ci top-ci

function-grade-900: $(ECO_MARGIN_SRC)/.applied
	@status=0; \
	signoff run signoff/ops_lane_900.toml --only lock,design,bench -j 4 --out $(GRADE_900)/signoff/function_lane || status=1; \
	signoff run signoff/ops_top_900.toml --only lock,design,bench -j 4 --out $(GRADE_900)/signoff/function_top || status=1; \
	$(MAKE) --no-print-directory grade-900-designs grade-900-designs-bad || status=1; \
	exit $$status
endif
