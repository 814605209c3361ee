# Views check

VIEWS_DIR ?= $(BUILD)/views
VIEWS_SELFTEST_DIR := $(BUILD)/views-selftest
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_TIMER = openroad -no_init -exit -threads $(THREADS)

# $(call views_liberty,CORNER): the flow's standard-cell and register-file Liberty of one corner
views_liberty = $(shell $(ORFS) FLOW_VARIANT=$(BE_VARIANT) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# $(call VIEWS_CHECK,views folder)
VIEWS_CHECK = python3 scripts/check_views.py --views $(1) --def $(FINAL_DEF) --io-pins flow/io_pins.tcl \
                --config flow/config.mk --tech-lef $(VIEWS_TECH_LEF) --sdc $(VIEWS_DIR)/hiu_func_nodriver.sdc \
                --timer "$(VIEWS_TIMER)" \
                --liberty "slow=$(call views_liberty,SLOW)" --liberty "typ=$(call views_liberty,TYP)" \
                --liberty "fast=$(call views_liberty,FAST)"

.PHONY: views-check views-check-selftest

# Read the views back as the top level does
views-check:
	@$(call VIEWS_CHECK,$(VIEWS_DIR)) 2>&1 | tee $(VIEWS_DIR)/views_check.log; exit $${PIPESTATUS[0]}

# Expect the check to refuse a wrong outline, a pin on the wrong edge, a missing port and a slack mismatch
views-check-selftest:
	@test -s $(VIEWS_DIR)/hiu.lef || { echo "No views in $(VIEWS_DIR): run make views first"; exit 1; }
	@rm -rf $(VIEWS_SELFTEST_DIR)
	@python3 tests/cases/views_bad.py $(VIEWS_DIR) $(VIEWS_SELFTEST_DIR)
	@$(call VIEWS_CHECK,$(VIEWS_SELFTEST_DIR)) > $(VIEWS_SELFTEST_DIR)/views_check.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|views-check)|is on the .* edge, not" $(VIEWS_SELFTEST_DIR)/views_check.log; \
	  missing=0; \
	  for reason in "^FAIL  LEF SIZE" "is on the east edge, not west" "^FAIL  hiu_typ.lib: 1 missing \(irq\)" \
	                "^FAIL  fast output hold: block"; do \
	    grep -q -E "$$reason" $(VIEWS_SELFTEST_DIR)/views_check.log || { echo "no failure for: $$reason"; missing=1; }; \
	  done; \
	  if [ $$status -eq 1 ] && [ $$missing -eq 0 ]; then \
	    echo "views-check-selftest: the check failed on each bad view as expected"; \
	  else \
	    echo "views-check-selftest: the check did not refuse the bad views (exit $$status)"; exit 1; \
	  fi
