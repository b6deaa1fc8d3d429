# SPARE CELLS
# The spare base implements the low-power revision again with groups of spare cells placed after
# the scan stitch at both levels, so that a later change can be made in metal alone. It has its
# own settings, sign-off configurations, copy of the revision's sources and build folder, in a
# make of its own; release 1.4's build never reads any of them.
SPARES := $(BUILD)/spares
SPARES_SRC := $(SPARES)/src

ifndef FLOW_GRADE
.PHONY: spares-source spares spares-lane spares-top spares-make spares-ci function-spares spares-designs \
  spares-designs-bad spares-lef-compare spares-lef-compare-bad spares-report signoff-spares spares-release-runs

# PATCHED COPY
# The revision's patches on a copy of the variant's own, made by the revision's rule in a make
# whose LOW_POWER is the variant's folder.
ifneq ($(LOW_POWER),$(SPARES))
$(SPARES_SRC)/.applied: FORCE
	@$(MAKE) --no-print-directory LOW_POWER=$(SPARES) $@
endif

spares-source: $(SPARES_SRC)/.applied

SPARES_MAKE = FLOW_GRADE=flow/spares/settings.tcl TOP_PIN_PLACEMENT=$(SPARES)/pins/pin_placement.tcl \
  $(MAKE) --no-print-directory BUILD=$(SPARES) CONSTRAINTS=constraints/low_power FLOW_SPARES=flow/spares/insert.tcl \
  LANE_CONFIG=signoff/ops_lane_spares.toml TOP_CONFIG=signoff/ops_top_spares.toml \
  TOP_LANE_VIEWS=$(SPARES)/ops_lane/views LANE_RTL='$(addprefix $(SPARES_SRC)/,$(LANE_RTL))' \
  TOP_RTL='$(addprefix $(SPARES_SRC)/,$(TOP_RTL))' ECO_MARGIN=$(ECO_MARGIN) ECO_MARGIN_SRC=$(ECO_MARGIN_SRC) \
  FLOW_GRADE_FILES=flow/low_power/settings.tcl SCAN_SPARES='*spare_g*_sdfhx1_*' \
  TOP_GRADE_FILES='$(SPARES)/pins/pin_placement.tcl flow/low_power/settings.tcl'

spares-lane: $(SPARES_SRC)/.applied
	@$(SPARES_MAKE) lane

spares-top: $(SPARES_SRC)/.applied
	@$(SPARES_MAKE) lane top

spares: spares-top

# Any other target of the variant's make: make spares-make SPARES_TARGETS='top-place top-flat-timing'
spares-make: $(SPARES_SRC)/.applied
	@$(SPARES_MAKE) $(SPARES_TARGETS)

# SPARE PLAN
# The stage's report at each level: groups, cells, area and the largest distance from a logic cell
# to a full group, against the plan's bound.
spares-report: $(SPARES)/ops_lane/6_spares.odb $(SPARES)/ops_top/6_spares.odb
	@for level in ops_lane ops_top; do echo "== $$level"; tail -n 12 $(SPARES)/$$level/reports/spares.rpt; done

$(SPARES)/ops_lane/6_spares.odb $(SPARES)/ops_top/6_spares.odb: $(SPARES_SRC)/.applied
	@$(SPARES_MAKE) $@

# DESIGN FILES
# The variant's design files equal the revision's but for the folder of the copy, with the same
# extra bench. The damaged copy drops the lane bench's last run.
SPARES_DESIGNS := --copy designs/ops_lane_low_power.json designs/ops_lane_spares.json $(LOW_POWER_SRC)/ $(SPARES_SRC)/ \
  --copy designs/ops_top_low_power.json designs/ops_top_spares.json $(LOW_POWER_SRC)/ $(SPARES_SRC)/ \
  --extra-bench signoff/ops_lane_low_power.toml signoff/ops_lane_spares.toml

spares-designs:
	@python3 scripts/design_compare.py $(SPARES_DESIGNS)

spares-designs-bad:
	@mkdir -p $(SPARES)/checks
	@python3 -c 'import json; d = json.load(open("designs/ops_lane_spares.json")); d["bench"]["plusargs"].pop(); \
	  json.dump(d, open("$(SPARES)/checks/ops_lane_spares_short.json", "w"), indent=2)'
	@$(call expect_failure,python3 scripts/design_compare.py --copy designs/ops_lane_low_power.json \
	  $(SPARES)/checks/ops_lane_spares_short.json $(LOW_POWER_SRC)/ $(SPARES_SRC)/,DESIGN FAIL,$(SPARES)/checks/designs_bad.log)

# ABSTRACT
# Spares change nothing at the top's edge, so its abstract must still equal release 1.2's.
SPARES_LEF := $(SPARES)/views/ops_top/ops_top.lef

spares-lef-compare: $(RELEASE_1_2_LEF) $(SPARES_SRC)/.applied
	@$(SPARES_MAKE) $(SPARES_LEF)
	@mkdir -p $(SPARES)/checks
	@$(call low_power_lef_compare,$(SPARES_LEF),$(SPARES)/checks,spare)

spares-lef-compare-bad: spares-lef-compare
	@awk '/^ *RECT/ && !done { $$4 = sprintf("%.3f", $$4 + 0.001); done = 1 } { print }' $(SPARES_LEF) \
	  > $(SPARES)/checks/damaged.lef
	@$(call expect_failure,$(call low_power_lef_compare,$(SPARES)/checks/damaged.lef,$(SPARES)/checks,spare),LEF FAIL,$(SPARES)/checks/lef_bad.log)

# SIGN-OFF
# The whole sign-off of each spare level with the project's own checks, as for the revision, then
# the checks that hold it to release 1.2's pins and abstract and to the revision's design files,
# and the revision's SRAM gate checks on the variant's own copy. Every step runs, and the target
# fails if any of them failed.
SPARES_RTL_CHECKS := LOW_POWER=$(SPARES) LOW_POWER_LANE_DESIGN=designs/ops_lane_spares.json \
  LOW_POWER_TOP_DESIGN=designs/ops_top_spares.json

signoff-spares: $(SPARES_SRC)/.applied
	@status=0; \
	$(SPARES_MAKE) signoff-lane SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(SPARES_MAKE) signoff-top SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(SPARES_MAKE) top-pins-check top-pins-check-bad || status=1; \
	$(SPARES_MAKE) check-xprop XPROP_DESIGN=designs/ops_top_spares.json || status=1; \
	$(MAKE) --no-print-directory spares-report || status=1; \
	$(MAKE) --no-print-directory spares-lef-compare spares-lef-compare-bad || status=1; \
	$(MAKE) --no-print-directory spares-designs spares-designs-bad || status=1; \
	$(MAKE) --no-print-directory $(SPARES_RTL_CHECKS) low-power-gate-check low-power-gate-check-bad \
	  low-power-gate-timing low-power-extra-reads low-power-extra-reads-bad || status=1; \
	exit $$status


spares-release-runs:
	@status=0; \
	signoff run signoff/ops_lane_spares.toml --release -j 8 --out $(SPARES)/signoff/lane_release || status=1; \
	signoff run signoff/ops_top_spares.toml --release -j 8 --out $(SPARES)/signoff/top_release || status=1; \
	$(MAKE) --no-print-directory release-1-4-sums release-1-4-sums-bad || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The spare lane through placement with its equivalence proof, the spare top placed on the lane's
# views, and the early sign-off of both; the function runs check the lock, the design files and
# the benches.
spares-ci: $(SPARES_SRC)/.applied
	@$(SPARES_MAKE) lane-ci top-ci

function-spares: $(SPARES_SRC)/.applied
	@status=0; \
	signoff run signoff/ops_lane_spares.toml --only lock,design,bench -j 4 --out $(SPARES)/signoff/function_lane || status=1; \
	signoff run signoff/ops_top_spares.toml --only lock,design,bench -j 4 --out $(SPARES)/signoff/function_top || status=1; \
	$(MAKE) --no-print-directory spares-designs spares-designs-bad || status=1; \
	exit $$status
endif
