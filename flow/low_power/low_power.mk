# LOW-POWER REVISION
# The revision implements the lane and the store-margin top again at 800 MHz from the same scripts,
# on a copy of the RTL in which each SRAM wrapper gates its macro's clock. It has its own settings,
# sign-off configurations and build folder, in a make of its own, so the released builds never read
# the patch.
LOW_POWER := $(BUILD)/low_power
LOW_POWER_LANE_DESIGN := designs/ops_lane_low_power.json
LOW_POWER_TOP_DESIGN := designs/ops_top_low_power.json
LOW_POWER_SRC := $(LOW_POWER)/src

ifndef FLOW_GRADE
.PHONY: low-power-source low-power low-power-lane low-power-top low-power-make low-power-ci function-low-power \
  low-power-gate-check low-power-gate-check-bad low-power-gate-timing low-power-extra-reads low-power-extra-reads-bad signoff-low-power low-power-release-runs low-power-lef-compare low-power-lef-compare-bad \
  low-power-designs low-power-designs-bad

# PATCHED COPY
# The store margin's patches, then the clock gates', apply in name order to a copy of the RTL,
# testbench, tests and model. The test cases are generated again in the copy. A later change on
# the revision adds its own patches after them (LOW_POWER_EXTRA_PATCHES).
LOW_POWER_PATCHES := $(sort $(wildcard eco/margin/*.patch)) $(sort $(wildcard eco/low_power/*.patch)) $(LOW_POWER_EXTRA_PATCHES)

$(LOW_POWER_SRC)/.applied: $(LOW_POWER)/stamps/source
	@echo "low_power: patched copy"
	@rm -rf $(LOW_POWER_SRC)
	@mkdir -p $(LOW_POWER_SRC)
	@cp -r rtl tb tests model $(LOW_POWER_SRC)/
	@for patch in $(LOW_POWER_PATCHES); do \
	  patch -d $(LOW_POWER_SRC) -p1 -s --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "low_power: $$patch does not apply"; exit 1; }; \
	done
	@cd $(LOW_POWER_SRC) && python3 tests/cases/generate.py > generate.log 2>&1 \
	  || { tail -20 generate.log; exit 1; }
	@touch $@

$(LOW_POWER)/stamps/source: FORCE $(ECO_MARGIN_BASE) $(LOW_POWER_PATCHES)
	@$(call stamp,$^,$(LOW_POWER_PATCHES))

low-power-source: $(LOW_POWER_SRC)/.applied

# SOURCES
# The lane's files and the top's, as the released levels list them, from the copy.
LOW_POWER_LANE_RTL := $(addprefix $(LOW_POWER_SRC)/,$(LANE_RTL))
LOW_POWER_TOP_RTL := $(addprefix $(LOW_POWER_SRC)/,$(TOP_RTL))

LOW_POWER_MAKE = FLOW_GRADE=flow/low_power/settings.tcl TOP_PIN_PLACEMENT=$(LOW_POWER)/pins/pin_placement.tcl \
  $(MAKE) --no-print-directory BUILD=$(LOW_POWER) CONSTRAINTS=constraints/low_power \
  LANE_CONFIG=signoff/ops_lane_low_power.toml TOP_CONFIG=signoff/ops_top_low_power.toml \
  TOP_LANE_VIEWS=$(LOW_POWER)/ops_lane/views LANE_RTL='$(LOW_POWER_LANE_RTL)' TOP_RTL='$(LOW_POWER_TOP_RTL)' \
  ECO_MARGIN=$(ECO_MARGIN) ECO_MARGIN_SRC=$(ECO_MARGIN_SRC) TOP_GRADE_FILES=$(LOW_POWER)/pins/pin_placement.tcl

low-power-lane: $(LOW_POWER_SRC)/.applied
	@$(LOW_POWER_MAKE) lane

low-power-top: $(LOW_POWER_SRC)/.applied
	@$(LOW_POWER_MAKE) lane top

low-power: low-power-top

# Any other target of the revision's make: make low-power-make LOW_POWER_TARGETS='top-place top-flat-timing'
low-power-make: $(LOW_POWER_SRC)/.applied
	@$(LOW_POWER_MAKE) $(LOW_POWER_TARGETS)

# DESIGN FILES
# The revision's design files equal the released ones but for the folder of the patched copy and
# the SDC paths, with the same extra bench. The damaged copy drops the lane bench's last run.
LOW_POWER_DESIGNS := --copy designs/ops_lane.json designs/ops_lane_low_power.json '' $(LOW_POWER_SRC)/ \
  --copy designs/ops_top_eco_margin.json designs/ops_top_low_power.json $(ECO_MARGIN_SRC)/ $(LOW_POWER_SRC)/ \
  --extra-bench signoff/ops_lane.toml signoff/ops_lane_low_power.toml

low-power-designs:
	@python3 scripts/design_compare.py $(LOW_POWER_DESIGNS)

low-power-designs-bad:
	@mkdir -p $(LOW_POWER)/checks
	@python3 -c 'import json; d = json.load(open("designs/ops_lane_low_power.json")); d["bench"]["plusargs"].pop(); \
	  json.dump(d, open("$(LOW_POWER)/checks/ops_lane_low_power_short.json", "w"), indent=2)'
	@$(call expect_failure,python3 scripts/design_compare.py --copy designs/ops_lane.json \
	  $(LOW_POWER)/checks/ops_lane_low_power_short.json '' $(LOW_POWER_SRC)/,DESIGN FAIL,$(LOW_POWER)/checks/designs_bad.log)

# SRAM CLOCK GATES
# The wrappers assert that each gate passes exactly the edges of an access or of shift. The
# simulator checks those assertions on the workload of the lane's bench and of the top's, which
# together reach all 32 SRAMs. The runs read copies of the wrappers whose output is X in every
# cycle but the one after a read, as the free-running macro's was, so that a late use of rdata
# still shows. One damaged copy lets a gate pass every edge, and one shows the output a cycle late.
# A variant with the same RTL runs them on its own copy and design files (LOW_POWER,
# LOW_POWER_LANE_DESIGN and LOW_POWER_TOP_DESIGN on the command line).
LOW_POWER_GATES := $(LOW_POWER)/checks/gates
LOW_POWER_WRAPPERS := $(addprefix rtl/common/,sram_256x64.sv sram_256x128.sv sram_256x256.sv)
low_power_files = { ls tests/models/*.sv; python3 -c 'import json; print("\n".join(json.load(open("$(1)"))["files"]))' \
  | sed $(foreach file,$(LOW_POWER_WRAPPERS),-e 's|^.*/$(file)$$|$(2)/$(notdir $(file))|'); echo $(3); }
low_power_window = for file in $(LOW_POWER_WRAPPERS); do \
  python3 scripts/read_window.py $(LOW_POWER_SRC)/$$file --output $(1)/$$(basename $$file) $(2) || exit 1; done
low_power_gate_run = $(call simulate,$(1),$(2),1) $(3) > $(4) 2>&1; status=$$?; \
  grep -E '^ERROR|BENCH' $(4) | head -5; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(4) && ! grep -q '^ERROR' $(4); then \
    echo "GATES PASS: $(4)"; else echo "GATES FAIL: simulator exit $$status, see $(4)"; exit 1; fi
LOW_POWER_LANE_RUN := +test=workload +case=lane_workload +seed=1 +period_ns=1.25
LOW_POWER_TOP_RUN := +test=workload +case=workload +seed=1 +cases=$(LOW_POWER_SRC)/tests/cases +period_ns=1.25
LOW_POWER_TOP_BENCH := $(LOW_POWER_SRC)/tb/lz4_check.sv $(LOW_POWER_SRC)/tb/ops_tb.sv

low-power-gate-check: $(LOW_POWER_SRC)/.applied scripts/read_window.py
	@mkdir -p $(LOW_POWER_GATES)/window
	@$(call low_power_window,$(LOW_POWER_GATES)/window)
	@$(call low_power_files,$(LOW_POWER_LANE_DESIGN),$(LOW_POWER_GATES)/window,tests/lane_bench/lane_tb.sv) \
	  > $(LOW_POWER_GATES)/lane.f
	@$(call low_power_files,$(LOW_POWER_TOP_DESIGN),$(LOW_POWER_GATES)/window,$(LOW_POWER_TOP_BENCH)) > $(LOW_POWER_GATES)/top.f
	@test $$(grep -c '^$(LOW_POWER_GATES)/window/' $(LOW_POWER_GATES)/top.f) -eq 3 \
	  || { echo "GATES FAIL: the top's list does not read the three window copies"; exit 1; }
	@$(call low_power_gate_run,$(LOW_POWER_GATES)/lane.f,lane_tb,$(LOW_POWER_LANE_RUN),$(LOW_POWER_GATES)/lane.log)
	@$(call low_power_gate_run,$(LOW_POWER_GATES)/top.f,ops_tb,$(LOW_POWER_TOP_RUN),$(LOW_POWER_GATES)/top.log)

low-power-gate-check-bad: $(LOW_POWER_SRC)/.applied scripts/read_window.py
	@mkdir -p $(LOW_POWER_GATES)/open $(LOW_POWER_GATES)/late
	@$(call low_power_window,$(LOW_POWER_GATES)/open)
	@sed -i "s/\.enable      (ce),/.enable      (1'b1),/" $(LOW_POWER_GATES)/open/sram_256x64.sv
	@grep -q "(1'b1)," $(LOW_POWER_GATES)/open/sram_256x64.sv || { echo "CHECK FAIL: sram_256x64.sv not damaged"; exit 1; }
	@$(call low_power_files,$(LOW_POWER_LANE_DESIGN),$(LOW_POWER_GATES)/open,tests/lane_bench/lane_tb.sv) \
	  > $(LOW_POWER_GATES)/open/lane.f
	@$(call expect_failure,$(call low_power_gate_run,$(LOW_POWER_GATES)/open/lane.f,lane_tb,$(LOW_POWER_LANE_RUN),$(LOW_POWER_GATES)/open/run.log),macro clock edges,$(LOW_POWER_GATES)/open/expect.log)
	@$(call low_power_window,$(LOW_POWER_GATES)/late,--condition '$$past(ce && !we)')
	@$(call low_power_files,$(LOW_POWER_LANE_DESIGN),$(LOW_POWER_GATES)/late,tests/lane_bench/lane_tb.sv) \
	  > $(LOW_POWER_GATES)/late/lane.f
	@$(call expect_failure,$(call low_power_gate_run,$(LOW_POWER_GATES)/late/lane.f,lane_tb,$(LOW_POWER_LANE_RUN),$(LOW_POWER_GATES)/late/run.log),GATES FAIL,$(LOW_POWER_GATES)/late/expect.log)

# EXTRA READS
# A gated SRAM that also reads in every cycle without an access, with its output X outside the
# cycle after a real read, must leave both benches' workloads passing: a read that the design does
# not ask for is never used. This stands in for the sign-off's rule that sets such mutants aside,
# which does not reach an enable that also drives the SRAM's clock gate. The damaged copy also
# shows the output a cycle late and must fail.
low-power-extra-reads: $(LOW_POWER_SRC)/.applied scripts/read_window.py
	@mkdir -p $(LOW_POWER_GATES)/extra
	@$(call low_power_window,$(LOW_POWER_GATES)/extra,--extra-reads)
	@$(call low_power_files,$(LOW_POWER_LANE_DESIGN),$(LOW_POWER_GATES)/extra,tests/lane_bench/lane_tb.sv) \
	  > $(LOW_POWER_GATES)/extra/lane.f
	@$(call low_power_files,$(LOW_POWER_TOP_DESIGN),$(LOW_POWER_GATES)/extra,$(LOW_POWER_TOP_BENCH)) \
	  > $(LOW_POWER_GATES)/extra/top.f
	@test $$(grep -c '^$(LOW_POWER_GATES)/extra/' $(LOW_POWER_GATES)/extra/top.f) -eq 3 \
	  || { echo "GATES FAIL: the top's list does not read the three copies"; exit 1; }
	@$(call low_power_gate_run,$(LOW_POWER_GATES)/extra/lane.f,lane_tb,$(LOW_POWER_LANE_RUN),$(LOW_POWER_GATES)/extra/lane.log)
	@$(call low_power_gate_run,$(LOW_POWER_GATES)/extra/top.f,ops_tb,$(LOW_POWER_TOP_RUN),$(LOW_POWER_GATES)/extra/top.log)

low-power-extra-reads-bad: $(LOW_POWER_SRC)/.applied scripts/read_window.py
	@mkdir -p $(LOW_POWER_GATES)/extra_late
	@$(call low_power_window,$(LOW_POWER_GATES)/extra_late,--extra-reads --condition '$$past(ce && !we)')
	@$(call low_power_files,$(LOW_POWER_LANE_DESIGN),$(LOW_POWER_GATES)/extra_late,tests/lane_bench/lane_tb.sv) \
	  > $(LOW_POWER_GATES)/extra_late/lane.f
	@$(call expect_failure,$(call low_power_gate_run,$(LOW_POWER_GATES)/extra_late/lane.f,lane_tb,$(LOW_POWER_LANE_RUN),$(LOW_POWER_GATES)/extra_late/run.log),GATES FAIL,$(LOW_POWER_GATES)/extra_late/expect.log)

# GATE ENABLES
# The enables into the SRAM gates at SS and FF, and the macros' clock arrival, on the finished lane.
LOW_POWER_LANE_FINAL := $(LOW_POWER)/ops_lane/final/ops_lane.odb

low-power-gate-timing: $(LOW_POWER_LANE_FINAL)
	@mkdir -p $(LOW_POWER)/ops_lane/checks
	@$(call place_and_route,ops_lane,scripts/gate_enable_report.tcl,$<,$(LOW_POWER)/ops_lane/checks/gate_enable.rpt,$(LOW_POWER)/ops_lane/checks/gate_enable.log) \
	  || { tail -5 $(LOW_POWER)/ops_lane/checks/gate_enable.log; exit 1; }
	@cat $(LOW_POWER)/ops_lane/checks/gate_enable.rpt

# ABSTRACT
# The revision must fit release 1.2's hole in the chip, so its top abstract must equal release
# 1.2's, which is the ECO top's, header aside. The damaged copy has one pin shape a grid step wider.
LOW_POWER_LEF := $(LOW_POWER)/views/ops_top/ops_top.lef
# $(1) the abstract, $(2) a checks folder, $(3) the level's name in the verdict
low_power_lef_compare = grep -v '^\#' $(1) > $(2)/lef_low_power.lef && \
  grep -v '^\#' $(RELEASE_1_2_LEF) > $(2)/lef_1_2.lef && \
  if cmp -s $(2)/lef_low_power.lef $(2)/lef_1_2.lef; then \
  echo "LEF PASS: the $(or $(3),low-power) top's abstract equals release 1.2's"; \
  else echo "LEF FAIL: the $(or $(3),low-power) top's abstract differs from release 1.2's"; exit 1; fi

low-power-lef-compare: $(RELEASE_1_2_LEF) $(LOW_POWER_SRC)/.applied
	@$(LOW_POWER_MAKE) $(LOW_POWER_LEF)
	@mkdir -p $(LOW_POWER)/checks
	@$(call low_power_lef_compare,$(LOW_POWER_LEF),$(LOW_POWER)/checks)

low-power-lef-compare-bad: low-power-lef-compare
	@awk '/^ *RECT/ && !done { $$4 = sprintf("%.3f", $$4 + 0.001); done = 1 } { print }' $(LOW_POWER_LEF) \
	  > $(LOW_POWER)/checks/damaged.lef
	@$(call expect_failure,$(call low_power_lef_compare,$(LOW_POWER)/checks/damaged.lef,$(LOW_POWER)/checks),LEF FAIL,$(LOW_POWER)/checks/lef_bad.log)

# SIGN-OFF
# The whole sign-off of each revision level with the project's own checks, as for the released
# levels, then the checks that hold the revision to release 1.2's pins, abstract and design files.
# Every step runs, and the target fails if any of them failed.
signoff-low-power: $(LOW_POWER_SRC)/.applied
	@status=0; \
	$(LOW_POWER_MAKE) signoff-lane SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(LOW_POWER_MAKE) signoff-top SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || status=1; \
	$(LOW_POWER_MAKE) top-pins-check top-pins-check-bad || status=1; \
	$(LOW_POWER_MAKE) check-xprop XPROP_DESIGN=designs/ops_top_low_power.json || status=1; \
	$(MAKE) --no-print-directory low-power-lef-compare low-power-lef-compare-bad || status=1; \
	$(MAKE) --no-print-directory low-power-designs low-power-designs-bad || status=1; \
	$(MAKE) --no-print-directory low-power-gate-check low-power-gate-check-bad low-power-gate-timing || status=1; \
	$(MAKE) --no-print-directory low-power-extra-reads low-power-extra-reads-bad || status=1; \
	exit $$status


low-power-release-runs:
	@status=0; \
	signoff run signoff/ops_lane_low_power.toml --release -j 8 --out $(LOW_POWER)/signoff/lane_release || status=1; \
	signoff run signoff/ops_top_low_power.toml --release -j 8 --out $(LOW_POWER)/signoff/top_release || status=1; \
	$(MAKE) --no-print-directory || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The revision's lane through placement with its equivalence proof, its top placed on the lane's
# views, and the early sign-off of both; the function runs check the lock, the design files and
# the benches.
low-power-ci: $(LOW_POWER_SRC)/.applied
	@$(LOW_POWER_MAKE) lane-ci top-ci

function-low-power: $(LOW_POWER_SRC)/.applied
	@status=0; \
	signoff run signoff/ops_lane_low_power.toml --only lock,design,bench -j 4 --out $(LOW_POWER)/signoff/function_lane || status=1; \
	signoff run signoff/ops_top_low_power.toml --only lock,design,bench -j 4 --out $(LOW_POWER)/signoff/function_top || status=1; \
	$(MAKE) --no-print-directory low-power-designs low-power-designs-bad || status=1; \
	$(MAKE) --no-print-directory low-power-gate-check low-power-gate-check-bad || status=1; \
	exit $$status
endif
