ifndef simulate
include tools/tools.mk
endif

# INPUTS
BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_LANE_DIR ?= $(or $(LANE),$(BUILD)/ops_lane)
CHECK_TOP_DIR ?= $(or $(TOP),$(BUILD)/ops_top)

# The newest layout stage that exists, so the checks follow the flow as it grows. A level's
# hand-off copy in final/ comes after its last stage.
check_latest = $(or $(lastword $(wildcard $(foreach stage,$(2),$(1)/$(stage)))),$(1)/$(firstword $(2)))
CHECK_STAGES := 6_scan_stitch 7_detail_place 8_cts 9_route 10_finish

CHECK_LANE_NETLIST ?= $(call check_latest,$(CHECK_LANE_DIR),$(addsuffix .v,$(CHECK_STAGES) final/ops_lane))
CHECK_TOP_NETLIST ?= $(call check_latest,$(CHECK_TOP_DIR),$(addsuffix .v,$(CHECK_STAGES) final/ops_top))
CHECK_LANE_DEF ?= $(call check_latest,$(CHECK_LANE_DIR),$(addsuffix .def,$(CHECK_STAGES) final/ops_lane))
CHECK_TOP_DEF ?= $(call check_latest,$(CHECK_TOP_DIR),$(addsuffix .def,$(CHECK_STAGES) final/ops_top))

CHECK_LIBS ?= $(or $(LANE_SLOW_LIBS),$(shell echo 'source flow/common/kit.tcl; puts [concat $$cell_libs(SS) $$macro_libs]' | tclsh))
CHECK_LEFS ?= $(foreach vt,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_256x256,$(CHECK_KIT)/lef/$(name).lef)
CHECK_SRAM_MODELS ?= $(wildcard tests/models/fakeram*.sv)

.PHONY: checks checks-good checks-bad check-xprop check-xprop-bad check-scan-lane check-scan-top \
  check-scan-lane-bad check-scan-top-bad check-vt check-vt-bad check-hold check-hold-bad \
  check-port-budgets check-port-budgets-bad

checks: checks-good checks-bad
checks-good: check-xprop check-scan-lane check-scan-top check-vt check-hold
checks-bad: check-xprop-bad check-scan-lane-bad check-scan-top-bad check-vt-bad check-hold-bad

# EXPECTED FAILURE
# A damaged input must fail with the named message, not with a crash or a missing file.
# $(1) command, $(2) text that the failure must print, $(3) log
expect_failure = ( $(1) ) > $(3) 2>&1; status=$$?; tail -4 $(3); \
  if [ $$status -eq 0 ]; then echo "CHECK FAIL: the damaged input passed, see $(3)"; exit 1; fi; \
  if ! grep -q '$(2)' $(3); then echo "CHECK FAIL: the damaged input failed for another reason, see $(3)"; exit 1; fi; \
  echo "seen to fail as expected: $(2)"

# FOUR-STATE RUN
# The sources are those that the sign-off reads, with the project's SRAM and clock-gate models.
XPROP ?= $(CHECKS)/xprop
XPROP_SEED ?= 1
XPROP_TIMEOUT ?= 1200
XPROP_DESIGN ?= designs/ops_top.json
xprop_files = python3 -c 'import glob, json; \
  files = json.load(open("$(XPROP_DESIGN)"))["files"] + sorted(glob.glob("tests/models/*.sv")); \
  print("\n".join(files + ["scripts/xprop/xprop_tb.sv"]))'

# The simulator's exit status, the bench's summary and any error it printed must all agree.
xprop_run = timeout $(XPROP_TIMEOUT) $(call simulate,$(1),xprop_tb,$(XPROP_SEED)) > $(2) 2>&1; status=$$?; \
  grep -E '^xprop:|^ERROR' $(2) | head -20; \
  if [ $$status -eq 0 ] && grep -q '^xprop: in_ready, out_valid' $(2) && ! grep -q '^ERROR' $(2); then \
    echo "XPROP PASS: $(2)"; else echo "XPROP FAIL: simulator exit $$status, see $(2)"; exit 1; fi

check-xprop:
	@mkdir -p $(XPROP)
	@$(xprop_files) > $(XPROP)/files.f
	@$(call xprop_run,$(XPROP)/files.f,$(XPROP)/run.log)

# The damaged design loses the reset of the synchronizer's second flop, so the reset that the
# logic sees stays unknown and every register behind it with it.
XPROP_SYNC = $$(grep -m 1 'rtl/common/reset_sync\.sv$$' $(XPROP)/bad/design.f)

check-xprop-bad:
	@mkdir -p $(XPROP)/bad
	@$(xprop_files) > $(XPROP)/bad/design.f
	@grep -q 'rtl/common/reset_sync\.sv$$' $(XPROP)/bad/design.f || { echo "CHECK FAIL: no synchronizer in the list"; exit 1; }
	@sed "/sync <= 1'b0;/d" $(XPROP_SYNC) > $(XPROP)/bad/reset_sync.sv
	@! cmp -s $(XPROP_SYNC) $(XPROP)/bad/reset_sync.sv || { echo "CHECK FAIL: reset_sync.sv not damaged"; exit 1; }
	@sed "s|^.*rtl/common/reset_sync\.sv$$|$(XPROP)/bad/reset_sync.sv|" $(XPROP)/bad/design.f > $(XPROP)/bad/files.f
	@grep -q "^$(XPROP)/bad/reset_sync.sv$$" $(XPROP)/bad/files.f || { echo "CHECK FAIL: damaged file not in the list"; exit 1; }
	@$(call expect_failure,$(call xprop_run,$(XPROP)/bad/files.f,$(XPROP)/bad/run.log),unknown in,$(XPROP)/bad/expect.log)

# SCAN SHIFT
# Flat top: the top netlist with the lane netlist under each lane instance.
SCAN := $(CHECKS)/scan_shift
SCAN_CELL_VERILOG ?=
# A variant with spare flops names them in SCAN_SPARES; they may stand outside the chains.
scan_shift = python3 scripts/scan_shift/scan_shift.py $(1) $(addprefix --liberty ,$(CHECK_LIBS)) \
  $(addprefix --model ,$(CHECK_SRAM_MODELS)) $(addprefix --cell-verilog ,$(SCAN_CELL_VERILOG)) \
  $(addprefix --spare ,$(SCAN_SPARES))

check-scan-lane:
	@$(call scan_shift,run --top ops_lane --netlist $(CHECK_LANE_NETLIST) --work $(SCAN)/lane)

check-scan-top:
	@$(call scan_shift,run --top ops_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST) --work $(SCAN)/top)

# One copy has a mid-chain flop's scan enable tied low, which only the shift shows, and one has
# its scan input tied low, which the chain discovery already rejects.
check-scan-lane-bad:
	@mkdir -p $(SCAN)/lane_bad
	@$(call scan_shift,damage --mode enable --top ops_lane --netlist $(CHECK_LANE_NETLIST) --output $(SCAN)/lane_bad/enable.v)
	@$(call expect_failure,$(call scan_shift,run --top ops_lane --netlist $(SCAN)/lane_bad/enable.v --work $(SCAN)/lane_bad/enable),shifted a wrong pattern,$(SCAN)/lane_bad/enable.log)
	@$(call scan_shift,damage --mode cut --top ops_lane --netlist $(CHECK_LANE_NETLIST) --output $(SCAN)/lane_bad/cut.v)
	@$(call expect_failure,$(call scan_shift,run --top ops_lane --netlist $(SCAN)/lane_bad/cut.v --work $(SCAN)/lane_bad/cut),is broken after,$(SCAN)/lane_bad/cut.log)

check-scan-top-bad:
	@mkdir -p $(SCAN)/top_bad
	@$(call scan_shift,damage --mode enable --top ops_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST) --output $(SCAN)/top_bad/enable.v)
	@$(call expect_failure,$(call scan_shift,run --top ops_top --netlist $(SCAN)/top_bad/enable.v --netlist $(CHECK_LANE_NETLIST) --work $(SCAN)/top_bad/enable),shifted a wrong pattern,$(SCAN)/top_bad/enable.log)

# VT MIX
# The top counts its own cells, since each lane is counted at its own level.
vt_mix = python3 scripts/vt_mix.py $(1) $(addprefix --lef ,$(CHECK_LEFS))

check-vt:
	@$(call vt_mix,$(CHECK_LANE_DEF))
	@$(call vt_mix,$(CHECK_TOP_DEF) --block ops_lane)

# Every regular-Vt cell of the damaged copy becomes its SLVT twin.
check-vt-bad:
	@mkdir -p $(CHECKS)/vt_bad
	@sed -E 's/^(\s*- \S+ \S+_ASAP7_75t_)R(\s)/\1SL\2/' $(CHECK_LANE_DEF) > $(CHECKS)/vt_bad/lane.def
	@$(call expect_failure,$(call vt_mix,$(CHECKS)/vt_bad/lane.def),VT MIX FAIL,$(CHECKS)/vt_bad/expect.log)

# HOLD BUFFERS
hold_buffers = python3 scripts/hold_buffers.py $(1) $(addprefix --lef ,$(CHECK_LEFS))

check-hold:
	@$(call hold_buffers,$(CHECK_LANE_DEF))
	@$(call hold_buffers,$(CHECK_TOP_DEF) --block ops_lane)

# The damaged copy gives every fifth standard cell a hold buffer's name.
check-hold-bad:
	@mkdir -p $(CHECKS)/hold_bad
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++count % 5 == 0 { $$2 = "hold" count } { print }' \
	  $(CHECK_LANE_DEF) > $(CHECKS)/hold_bad/lane.def
	@$(call expect_failure,$(call hold_buffers,$(CHECKS)/hold_bad/lane.def),HOLD BUFFERS FAIL,$(CHECKS)/hold_bad/expect.log)

# PORT BUDGETS
# Every lane port's flat figures, in each placement, mode and corner, against the lane's own
# budgets. The tables come from flat timing of the routed levels, which CI does not reach, so
# these two run in the top's sign-off only.
CHECK_FLAT ?= $(CHECK_TOP_DIR)/flat
CHECK_LANE_LEF ?= $(or $(TOP_LANE_VIEWS),$(CHECK_LANE_DIR)/views)/ops_lane.lef
BUDGETS := $(CHECKS)/port_budgets
BUDGET_TABLES := $(foreach mode,func shift,$(foreach corner,SS FF,flat_ports_$(mode)_$(corner).tsv))
port_budgets = python3 scripts/check_port_budgets.py --budgets $(LANE_CONFIG) --lef $(CHECK_LANE_LEF) \
  --clock clk $(foreach mode,func shift,$(foreach corner,SS FF,--table $(mode):$(corner):$(1)/flat_ports_$(mode)_$(corner).tsv))

check-port-budgets:
	@$(call port_budgets,$(CHECK_FLAT))

# Each case copies the four tables and changes one line of one of them.
# $(1) case, $(2) table, $(3) lane, $(4) port, $(5) change, $(6) text that the failure must print
port_budget_case = mkdir -p $(BUDGETS)/$(1) && cp $(addprefix $(CHECK_FLAT)/,$(BUDGET_TABLES)) $(BUDGETS)/$(1)/ && \
  awk -F'\t' -v OFS='\t' -v lane=$(3) -v port=$(4) '$$1 == lane && $$2 == port { hit = 1; $(5) } { print } \
  END { exit !hit }' $(CHECK_FLAT)/$(2) > $(BUDGETS)/$(1)/$(2) && \
  $(call expect_failure,$(call port_budgets,$(BUDGETS)/$(1)),$(6),$(BUDGETS)/$(1)/expect.log)

# A figure pushed outside its budget on each side, in each mode and corner, a port left out and
# a figure that does not parse.
check-port-budgets-bad:
	@$(call port_budget_case,func_SS_input_max,flat_ports_func_SS.tsv,u_lane0,fill_valid,$$4 += 1000,BUDGET FAIL func SS u_lane0 fill_valid: input max)
	@$(call port_budget_case,func_FF_output_min,flat_ports_func_FF.tsv,u_lane3,seq_valid,$$5 -= 100,BUDGET FAIL func FF u_lane3 seq_valid: output min)
	@$(call port_budget_case,shift_SS_output_max,flat_ports_shift_SS.tsv,u_lane1,fill_credit,$$4 += 5000,BUDGET FAIL shift SS u_lane1 fill_credit: output max)
	@$(call port_budget_case,shift_FF_input_min,flat_ports_shift_FF.tsv,u_lane2,seq_credit,$$5 -= 100,BUDGET FAIL shift FF u_lane2 seq_credit: input min)
	@$(call port_budget_case,missing,flat_ports_func_SS.tsv,u_lane2,seq_last,next,BUDGET FAIL func SS u_lane2 seq_last: not in the flat table)
	@$(call port_budget_case,unparsed,flat_ports_shift_FF.tsv,u_lane1,rst_n,$$5 = "none",cannot read)
