ECO_MARGIN := $(BUILD)/eco_margin
ECO_MARGIN_SRC := $(ECO_MARGIN)/src

.PHONY: eco-margin-source eco-margin-model-test eco-margin-synth eco-margin eco-margin-gds eco-margin-ir \
  eco-margin-lef-compare eco-margin-lef-compare-bad eco-margin-chains eco-margin-chains-bad signoff-eco-margin signoff-eco-margin-timing function-eco

# PATCHED COPY
# The ECO's patches apply in name order to a copy of the RTL, testbench, tests and model. The test
# cases are generated again in the copy, because the patch changes their generator.
ECO_MARGIN_PATCHES := $(sort $(wildcard eco/margin/*.patch))
ECO_MARGIN_BASE := $(sort $(shell find rtl tb tests model -type f -not -path "*/__pycache__/*"))

$(ECO_MARGIN_SRC)/.applied: $(ECO_MARGIN)/stamps/source
	@echo "eco_margin: patched copy"
	@rm -rf $(ECO_MARGIN_SRC)
	@mkdir -p $(ECO_MARGIN_SRC)
	@cp -r rtl tb tests model $(ECO_MARGIN_SRC)/
	@for patch in $(ECO_MARGIN_PATCHES); do \
	  patch -d $(ECO_MARGIN_SRC) -p1 -s --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco_margin: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_MARGIN_SRC) && python3 tests/cases/generate.py > generate.log 2>&1 \
	  || { tail -20 generate.log; exit 1; }
	@touch $@

$(ECO_MARGIN)/stamps/source: FORCE $(ECO_MARGIN_BASE) $(ECO_MARGIN_PATCHES)
	@$(call stamp,$^,$(ECO_MARGIN_PATCHES))

eco-margin-source: $(ECO_MARGIN_SRC)/.applied

# Files of the copy exist once it is made, which make must be told, since it reads a folder once.
$(ECO_MARGIN_SRC)/rtl/%.sv: $(ECO_MARGIN_SRC)/.applied ;


# The model's self-tests in the patched copy.
eco-margin-model-test: $(ECO_MARGIN_SRC)/.applied
	cd $(ECO_MARGIN_SRC) && python3 model/test_model.py

# SYNTHESIS
# Release 1.1's script and constraints on the patched RTL.
ECO_MARGIN_RTL := $(patsubst %,$(ECO_MARGIN_SRC)/%,$(TOP_RTL))

$(ECO_MARGIN)/synth/ops_top.v: $(ECO_MARGIN)/stamps/synth
	@echo "eco_margin: synthesis"
	@mkdir -p $(ECO_MARGIN)/reports/synth $(@D)
	@SYNTH_BLACKBOXES=ops_lane SYNTH_VIEW_LIBS=$(TOP_LANE_VIEWS)/ops_lane_SS.lib SYNTH_VIEW_LEFS=$(TOP_LANE_VIEWS)/ops_lane.lef \
	  $(call synthesize,ops_top,$(ECO_MARGIN_RTL),$(TOP_FUNC_SDC),$@,$(ECO_MARGIN)/equivalence/in/stages,$(ECO_MARGIN)/reports/synth) \
	  > $(ECO_MARGIN)/reports/synth/synth.log 2>&1 || { tail -20 $(ECO_MARGIN)/reports/synth/synth.log; exit 1; }
	@$(call synthesis_summary,$(ECO_MARGIN)/reports/synth/synth.log)

$(ECO_MARGIN)/stamps/synth: FORCE $(ECO_MARGIN_SRC)/.applied $(ECO_MARGIN_RTL) tools/synth.tcl tools/tools.mk \
  flow/common/kit.tcl $(TOP_FUNC_SDC) $(TOP_LANE_VIEWS)/ops_lane.lef $(TOP_LANE_VIEWS)/ops_lane_SS.lib
	@$(call stamp,$^,$(ECO_MARGIN_RTL))

eco-margin-synth: $(ECO_MARGIN)/synth/ops_top.v

# SCAN OVERLAY
# The new netlist takes the chains of release 1.1's routed top, so that the netlist update leaves
# them as they are.
ECO_MARGIN_LEFS = $(shell echo 'source flow/common/kit.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh) \
  $(TOP_LANE_VIEWS)/ops_lane.lef

$(ECO_MARGIN)/synth/ops_top_scan.v: $(ECO_MARGIN)/synth/ops_top.v $(TOP)/final/ops_top.v scripts/scan_overlay.py
	@python3 scripts/scan_overlay.py --routed $(TOP)/final/ops_top.v --new $< --lef $(ECO_MARGIN_LEFS) \
	  --out $@ --report $(ECO_MARGIN)/reports/scan_overlay.rpt

# ECO STAGE
# Release 1.1's routed top takes the new netlist.
ECO_MARGIN_FINAL := $(ECO_MARGIN)/final
ECO_MARGIN_STAGE = ECO_NETLIST=$(ECO_MARGIN)/synth/ops_top_scan.v ECO_LANE_CHAINS=$(LANE)/reports/scan_chains.rpt \
  $(call place_and_route,ops_top,flow/ops_top/eco_margin.tcl,$(TOP)/final/ops_top.odb,$(ECO_MARGIN_FINAL)/ops_top.odb,$(ECO_MARGIN)/reports/eco.log)

$(ECO_MARGIN_FINAL)/ops_top.odb: $(ECO_MARGIN)/stamps/eco
	@echo "eco_margin: ECO stage"
	@mkdir -p $(ECO_MARGIN)/reports $(@D)
	@$(ECO_MARGIN_STAGE) || { tail -30 $(ECO_MARGIN)/reports/eco.log; exit 1; }

$(ECO_MARGIN)/stamps/eco: FORCE $(TOP)/final/ops_top.odb $(ECO_MARGIN)/synth/ops_top_scan.v flow/ops_top/eco_margin.tcl \
  tools/eco.tcl $(LANE)/reports/scan_chains.rpt $(TOP_SETUP)
	@$(call stamp,$^,$(ECO_MARGIN_STAGE))

$(ECO_MARGIN_FINAL)/ops_top.def $(ECO_MARGIN_FINAL)/ops_top.v $(ECO_MARGIN_FINAL)/ops_top.spef: $(ECO_MARGIN_FINAL)/ops_top.odb

# GDS
# The ECO top streamed as release 1.1's, with the lane's own GDS under each lane.
$(ECO_MARGIN_FINAL)/ops_top.gds: $(ECO_MARGIN_FINAL)/ops_top.def $(TOP_LANE_GDS) $(TOP_LANE_VIEWS)/ops_lane.lef scripts/merge_gds.py
	@echo "eco_margin: GDS"
	@python3 scripts/merge_gds.py --def $< --top ops_top --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_STREAM_LEFS)) $(foreach vt,L R SL,--gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block ops_lane=$(TOP_LANE_GDS) --allow-empty 'fakeram*' --out $@ > $(ECO_MARGIN)/reports/stream.log 2>&1 \
	  || { tail -20 $(ECO_MARGIN)/reports/stream.log; exit 1; }
	@tail -1 $(ECO_MARGIN)/reports/stream.log

eco-margin: $(ECO_MARGIN_FINAL)/ops_top.odb $(ECO_MARGIN_FINAL)/ops_top.gds

# CHAINS
# Every chain, lane part included, must end within one flop of the others. The damaged copy moves
# one chain two flops longer.
chain_balance = awk '/^chain .* with the lane/ { n = $$NF; if (min == "" || n < min) min = n; if (n > max) max = n; count++ } \
  END { printf "eco_margin: %d chains of %d to %d flops\n", count, min, max; \
  if (count != 16 || max - min > 1) { print "CHAIN BALANCE FAIL"; exit 1 } }' $(1)

eco-margin-chains: $(ECO_MARGIN_FINAL)/ops_top.odb
	@$(call chain_balance,$(ECO_MARGIN)/reports/eco_margin_chains.rpt)

eco-margin-chains-bad: $(ECO_MARGIN_FINAL)/ops_top.odb
	@mkdir -p $(ECO_MARGIN)/checks
	@awk '/^chain .* with the lane/ && !done { $$NF = $$NF + 2; done = 1 } { print }' \
	  $(ECO_MARGIN)/reports/eco_margin_chains.rpt > $(ECO_MARGIN)/checks/chains_damaged.rpt
	@$(call expect_failure,$(call chain_balance,$(ECO_MARGIN)/checks/chains_damaged.rpt),CHAIN BALANCE FAIL,$(ECO_MARGIN)/checks/chains_bad.log)

# STATIC IR DROP
# A step of the grid's design, as top-ir is, outside the sign-off.
eco-margin-ir: $(ECO_MARGIN_FINAL)/ops_top.odb flow/ops_top/ir.tcl
	@echo "eco_margin: static IR drop"
	@TOP_LANE_POWER_REPORT=$(TOP_LANE_POWER_REPORT) TOP_BUMPS=$(TOP) \
	  $(call place_and_route,ops_top,flow/ops_top/ir.tcl,$<,$(ECO_MARGIN)/reports/ir.rpt,$(ECO_MARGIN)/reports/ir.log) \
	  || { tail -30 $(ECO_MARGIN)/reports/ir.log; exit 1; }
	@grep -h "lane power\|Net\|Percentage drop" $(ECO_MARGIN)/reports/ir.rpt
	@awk '/Percentage drop/ { if ($$NF + 0 > $(TOP_IR_BUDGET)) { print "IR FAIL: over $(TOP_IR_BUDGET)%"; exit 1 } }' $(ECO_MARGIN)/reports/ir.rpt

# HAND-OFF VIEWS
# The views of the ECO top, built by the hand-off rules with the ECO's database in place of release
# 1.1's. Pins and outline are frozen, so its abstract must equal release 1.1's, header aside.
ECO_MARGIN_VIEWS := $(ECO_MARGIN)/views
ECO_MARGIN_BASE_LEF := $(BUILD)/views/ops_top/ops_top.lef
ECO_MARGIN_OVERRIDES := TOP_FINAL=$(ECO_MARGIN_FINAL) FLAT=$(ECO_MARGIN)/flat VIEWS=$(ECO_MARGIN_VIEWS)
lef_compare = grep -v '^\#' $(1) > $(ECO_MARGIN)/checks/lef_eco.lef && \
  grep -v '^\#' $(ECO_MARGIN_BASE_LEF) > $(ECO_MARGIN)/checks/lef_base.lef && \
  if cmp -s $(ECO_MARGIN)/checks/lef_eco.lef $(ECO_MARGIN)/checks/lef_base.lef; then \
  echo "LEF PASS: the ECO top's abstract equals release 1.1's"; \
  else echo "LEF FAIL: the ECO top's abstract differs from release 1.1's"; exit 1; fi

eco-margin-lef-compare: $(ECO_MARGIN_VIEWS)/ops_top/ops_top.lef $(ECO_MARGIN_BASE_LEF)
	@mkdir -p $(ECO_MARGIN)/checks
	@$(call lef_compare,$<)

# The damaged copy has the first pin shape one grid step wider.
eco-margin-lef-compare-bad: $(ECO_MARGIN_VIEWS)/ops_top/ops_top.lef $(ECO_MARGIN_BASE_LEF)
	@mkdir -p $(ECO_MARGIN)/checks
	@awk '/^ *RECT/ && !done { $$4 = sprintf("%.3f", $$4 + 0.001); done = 1 } { print }' $< > $(ECO_MARGIN)/checks/damaged.lef
	@$(call expect_failure,$(call lef_compare,$(ECO_MARGIN)/checks/damaged.lef),LEF FAIL,$(ECO_MARGIN)/checks/lef_bad.log)

# The hand-off rules make it in a make of their own, whose VIEWS is the ECO's.
ifneq ($(VIEWS),$(ECO_MARGIN_VIEWS))
$(ECO_MARGIN_VIEWS)/ops_top/ops_top.lef: $(ECO_MARGIN_FINAL)/ops_top.odb
	@$(MAKE) --no-print-directory $(ECO_MARGIN_OVERRIDES) $@
endif

# SIGN-OFF
# The whole sign-off of the ECO top, judged with the lane as it is, then the project's own checks on
# the ECO top. Every step runs, and the target fails if any of them failed.
signoff-eco-margin: eco-margin
	@status=0; \
	signoff run signoff/ops_top_eco_margin.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco_margin_full || status=1; \
	$(MAKE) --no-print-directory eco-margin-chains eco-margin-chains-bad || status=1; \
	$(MAKE) --no-print-directory $(ECO_MARGIN_OVERRIDES) top-clock-report || status=1; \
	$(MAKE) --no-print-directory $(ECO_MARGIN_OVERRIDES) top-flat-timing || status=1; \
	$(MAKE) --no-print-directory check-scan-top CHECK_TOP_NETLIST=$(ECO_MARGIN_FINAL)/ops_top.v SCAN=$(ECO_MARGIN)/checks/scan_shift || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_DESIGN=designs/ops_top_eco_margin.json XPROP=$(ECO_MARGIN)/checks/xprop || status=1; \
	$(call vt_mix,$(ECO_MARGIN_FINAL)/ops_top.def --block ops_lane) || status=1; \
	$(call hold_buffers,$(ECO_MARGIN_FINAL)/ops_top.def --block ops_lane) || status=1; \
	$(MAKE) --no-print-directory top-floorplan-final FLOORPLAN_TOP_DEF=$(ECO_MARGIN_FINAL)/ops_top.def || status=1; \
	$(MAKE) --no-print-directory check-port-budgets CHECK_FLAT=$(ECO_MARGIN)/flat || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_DEF=$(ECO_MARGIN_FINAL)/ops_top.def || status=1; \
	$(MAKE) --no-print-directory $(ECO_MARGIN_OVERRIDES) views views-check views-compare || status=1; \
	$(MAKE) --no-print-directory eco-margin-lef-compare eco-margin-lef-compare-bad || status=1; \
	exit $$status

signoff-eco-margin-timing: eco-margin
	signoff run signoff/ops_top_eco_margin.toml --only $(TOP_SIGNOFF_TIMING) -j 8 --out $(BUILD)/signoff/eco_margin_timing


# FUNCTION
# The sign-off's bench, coverage and mutant checks of the patched RTL, as for the base levels.
function-eco: $(ECO_MARGIN_SRC)/.applied
	signoff run signoff/ops_top_eco_margin.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_eco
