ifndef expect_failure
include scripts/checks.mk
endif

.PHONY: top-pins top-pins-check top-pins-check-bad

# PIN PLACEMENT
# place_pin commands for every signal pin at its position in the committed pin table.
TOP_PINS := $(BUILD)/pins
TOP_PIN_TABLE := doc/integration_pins.rst
TOP_PIN_PLACEMENT := $(TOP_PINS)/pin_placement.tcl

$(TOP_PIN_PLACEMENT): $(TOP_PIN_TABLE) scripts/pin_placement.py
	@mkdir -p $(@D)
	@python3 scripts/pin_placement.py $(TOP_PIN_TABLE) --output $@

top-pins: $(TOP_PIN_PLACEMENT)

# GRID STAGE DEF
# The supply pins come with the grid, so the pins are read from the grid stage's DEF, the first
# that holds all of them. The stage saves its database alone, so its DEF is written from it here
# with write_def, as the finishing stage writes the final one.
TOP_PINS_STAGE := 3_pdn
TOP_PINS_DEF := $(TOP)/$(TOP_PINS_STAGE).def

$(TOP_PINS)/write_def.tcl: flow/ops_top/pins.mk
	@mkdir -p $(@D)
	@printf '%s\n' 'read_db $$::env(FLOW_IN)' 'write_def $$::env(FLOW_OUT)' > $@

$(TOP_PINS_DEF): $(TOP)/$(TOP_PINS_STAGE).odb $(TOP_PINS)/write_def.tcl
	@mkdir -p $(TOP)/reports
	@$(call place_and_route,ops_top,$(TOP_PINS)/write_def.tcl,$<,$@,$(TOP)/reports/$(TOP_PINS_STAGE)_def.log) \
	  || { tail -20 $(TOP)/reports/$(TOP_PINS_STAGE)_def.log; exit 1; }

# PIN CHECK
# The pin table of the floorplan with its grid must equal the committed one but for the lines
# that name the command that wrote it.
# $(1) DEF, $(2) folder for the tables
top_pins_compare = { python3 scripts/pin_table.py $(1) --command "make top-pins-check" --output $(2)/integration_pins.rst \
  && sed '1,2{/^\.\. /d}' $(TOP_PIN_TABLE) > $(2)/committed.rst \
  && sed '1,2{/^\.\. /d}' $(2)/integration_pins.rst > $(2)/fresh.rst \
  && if diff -u $(2)/committed.rst $(2)/fresh.rst > $(2)/pins.diff; then \
    echo "TOP PINS PASS: the pins of $(1) are those of $(TOP_PIN_TABLE)"; \
  else \
    head -20 $(2)/pins.diff; \
    echo "TOP PINS FAIL: the pins of $(1) differ from $(TOP_PIN_TABLE), see $(2)/pins.diff"; \
    false; \
  fi; }

top-pins-check: $(TOP_PINS_DEF)
	@mkdir -p $(TOP_PINS)/check
	@$(call top_pins_compare,$(TOP_PINS_DEF),$(TOP_PINS)/check)

# A copy of those pins with in_data[0] one M4 track higher must fail, and the undamaged copy must
# pass. The table without one bit's row, or with a row of an unknown form, must give no commands.
TOP_PINS_BAD := $(TOP_PINS)/bad

top-pins-check-bad: $(TOP_PINS_DEF)
	@mkdir -p $(TOP_PINS_BAD)/good $(TOP_PINS_BAD)/moved
	@awk '{ print } /^END PINS/ { exit }' $(TOP_PINS_DEF) > $(TOP_PINS_BAD)/pins.def
	@awk '/^    - in_data\[0\] / { pin = 1 } pin && /PLACED|FIXED/ { $$5 = $$5 + 48; pin = 0 } { print }' \
	  $(TOP_PINS_BAD)/pins.def > $(TOP_PINS_BAD)/moved.def
	@awk '/, by bit$$/ { table++ } table == 1 && $$1 == "1" && !done { done = 1; next } { print }' \
	  $(TOP_PIN_TABLE) > $(TOP_PINS_BAD)/count.rst
	@sed -E '0,/by bit, below/s//by bit, above/' $(TOP_PIN_TABLE) > $(TOP_PINS_BAD)/row.rst
	@$(call top_pins_compare,$(TOP_PINS_BAD)/pins.def,$(TOP_PINS_BAD)/good) > $(TOP_PINS_BAD)/good.log 2>&1 \
	  || { cat $(TOP_PINS_BAD)/good.log; echo "CHECK FAIL: the undamaged copy does not pass"; exit 1; }
	@! cmp -s $(TOP_PINS_BAD)/pins.def $(TOP_PINS_BAD)/moved.def || { echo "CHECK FAIL: moved.def not damaged"; exit 1; }
	@for copy in count row; do \
	  ! cmp -s $(TOP_PIN_TABLE) $(TOP_PINS_BAD)/$$copy.rst || { echo "CHECK FAIL: $$copy.rst not damaged"; exit 1; }; \
	done
	@$(call expect_failure,$(call top_pins_compare,$(TOP_PINS_BAD)/moved.def,$(TOP_PINS_BAD)/moved),TOP PINS FAIL,$(TOP_PINS_BAD)/moved.log)
	@$(call expect_failure,python3 scripts/pin_placement.py $(TOP_PINS_BAD)/count.rst --output $(TOP_PINS_BAD)/count.tcl,summary states,$(TOP_PINS_BAD)/count.log)
	@$(call expect_failure,python3 scripts/pin_placement.py $(TOP_PINS_BAD)/row.rst --output $(TOP_PINS_BAD)/row.tcl,cannot read,$(TOP_PINS_BAD)/row.log)
