ECO_MARGIN := $(BUILD)/eco_margin
ECO_MARGIN_SRC := $(ECO_MARGIN)/src

.PHONY: eco-margin-source eco-margin-model-test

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


# The model's self-tests in the patched copy.
eco-margin-model-test: $(ECO_MARGIN_SRC)/.applied
	cd $(ECO_MARGIN_SRC) && python3 model/test_model.py
