ifndef expect_failure
include scripts/checks.mk
endif

# INPUTS
BUILD ?= build
DOCS_WORK ?= $(BUILD)/docs
PIN_TABLE_DEF ?= $(or $(TOP),$(BUILD)/ops_top)/final/ops_top.def
PIN_TABLE := doc/integration_pins.rst
pin_table = python3 scripts/pin_table.py $(1) --command "make pin-table"

.PHONY: pin-table pin-table-check pin-table-check-bad

# PIN TABLE
# The integration notes include the pin table of the final top DEF, written by the script alone.
pin-table:
	@$(call pin_table,$(PIN_TABLE_DEF) --output $(PIN_TABLE))

pin-table-check:
	@mkdir -p $(DOCS_WORK)
	@$(call pin_table,$(PIN_TABLE_DEF) --output $(DOCS_WORK)/integration_pins.rst --check $(PIN_TABLE))

# Three damaged copies of the DEF's header and pins: clk one M5 track east, which the committed
# table no longer matches, clk 2 um inside the die, and no PINS section at all. The script reads
# nothing past END PINS, so the copies stop there, and the undamaged copy must still pass.
pin-table-check-bad:
	@mkdir -p $(DOCS_WORK)/bad
	@awk '{ print } /^END PINS/ { exit }' $(PIN_TABLE_DEF) > $(DOCS_WORK)/bad/pins.def
	@awk '/^    - clk / { pin = 1 } pin && /FIXED/ { $$4 = $$4 + 48; pin = 0 } { print }' \
	  $(DOCS_WORK)/bad/pins.def > $(DOCS_WORK)/bad/moved.def
	@awk '/^    - clk / { pin = 1 } pin && /FIXED/ { $$5 = $$5 + 2000; pin = 0 } { print }' \
	  $(DOCS_WORK)/bad/pins.def > $(DOCS_WORK)/bad/inside.def
	@awk '/^PINS/ { skip = 1 } !skip { print } /^END PINS/ { skip = 0 }' \
	  $(DOCS_WORK)/bad/pins.def > $(DOCS_WORK)/bad/nopins.def
	@$(call pin_table,$(DOCS_WORK)/bad/pins.def --check $(PIN_TABLE)) > $(DOCS_WORK)/bad/pins.log 2>&1 \
	  || { cat $(DOCS_WORK)/bad/pins.log; echo "CHECK FAIL: the undamaged copy does not pass"; exit 1; }
	@for copy in moved inside nopins; do \
	  ! cmp -s $(DOCS_WORK)/bad/pins.def $(DOCS_WORK)/bad/$$copy.def || { echo "CHECK FAIL: $$copy.def not damaged"; exit 1; }; \
	done
	@$(call expect_failure,$(call pin_table,$(DOCS_WORK)/bad/moved.def --check $(PIN_TABLE)),differs from the table,$(DOCS_WORK)/bad/moved.log)
	@$(call expect_failure,$(call pin_table,$(DOCS_WORK)/bad/inside.def --check $(PIN_TABLE)),pin clk at .* touches no edge,$(DOCS_WORK)/bad/inside.log)
	@$(call expect_failure,$(call pin_table,$(DOCS_WORK)/bad/nopins.def --check $(PIN_TABLE)),no PINS section,$(DOCS_WORK)/bad/nopins.log)
