CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build
CHECKS_WORK ?= $(CHECKS_BUILD)/checks
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_LEVELS := page_channel combiner stripe_recovery

# DATABASES AND NETLISTS
# The floorplan is judged on the flow's placed database, the rest on the
# level's result variant (flow/lib/variants.mk).
include $(CHECKS_ROOT)/flow/lib/variants.mk
check_base.page_channel ?= $(CHECKS_BUILD)/page_channel/results/asap7/page_channel/base
check_base.combiner ?= $(CHECKS_BUILD)/combiner/results/asap7/combiner/base
check_base.stripe_recovery ?= $(CHECKS_BUILD)/stripe_recovery/results/asap7/stripe_recovery/base
check_results.page_channel ?= $(CHECKS_BUILD)/page_channel/results/asap7/page_channel/$(variant.page_channel)
check_results.combiner ?= $(CHECKS_BUILD)/combiner/results/asap7/combiner/$(variant.combiner)
check_results.stripe_recovery ?= $(CHECKS_BUILD)/stripe_recovery/results/asap7/stripe_recovery/$(variant.stripe_recovery)

check_placed = $(check_base.$(1))/3_place.odb
check_latest = $(firstword $(wildcard $(check_results.$(1))/6_final.odb) $(call check_placed,$(1)))

# Combiner buses and store macros of a page channel lie within the combiner's x range.
COMBINER_WIDTH ?= $(shell sed -n 's/^export COMBINER_WIDTH *= *//p' $(CHECKS_ROOT)/flow/lib/partition.mk)

# A top is traced through its partitions' netlists.
check_scan_inputs.page_channel = $(call check_latest,page_channel)
check_scan_inputs.combiner = $(call check_latest,combiner)
check_scan_inputs.stripe_recovery = $(call check_latest,stripe_recovery) \
  $(call check_latest,page_channel) $(call check_latest,combiner)

FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
SIGNOFF_REPORTS ?= $(CHECKS_BUILD)/signoff

CHECKS_ENV = CHECKS_WORK=$(CHECKS_WORK) FLOW_HOME=$(CHECKS_FLOW_HOME)

.PHONY: checks check-reset-x check-lockstep check-flat-timing check-ir check-failures check-spare-clocks spare-table \
  $(foreach level,$(CHECK_LEVELS),check-floorplan-$(level) check-slvt-$(level) check-scan-$(level) check-wells-$(level))

define check_rules
check-floorplan-$(1):
	cd $(CHECKS_ROOT) && CHECK_LEVEL=$(1) CHECK_ODB=$(call check_placed,$(1)) COMBINER_WIDTH=$(COMBINER_WIDTH) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-slvt-$(1):
	cd $(CHECKS_ROOT) && python3 scripts/check_slvt.py $(call check_latest,$(1))

check-wells-$(1):
	cd $(CHECKS_ROOT) && klayout -b -r scripts/check_wells.py -rd gds=$(check_results.$(1))/6_final.gds

check-scan-$(1):
	cd $(CHECKS_ROOT) && $(CHECKS_ENV) scripts/scan_shift.sh $(1) $(check_scan_inputs.$(1))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

check-reset-x:
	cd $(CHECKS_ROOT) && $(CHECKS_ENV) scripts/reset_xsim.sh

check-lockstep:
	cd $(CHECKS_ROOT) && $(CHECKS_ENV) scripts/lockstep_sim.sh

# Every corner and mode runs, and the target fails if any of them fails.
check-flat-timing:
	mkdir -p $(CHECKS_WORK) && cd $(CHECKS_ROOT) && status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SIGNOFF=$(SIGNOFF_REPORTS) FLOW_HOME=$(CHECKS_FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_WORK)/flat_timing_$${corner}_$${mode}.log 2>&1 || status=1; \
	  grep -v "^Warning" $(CHECKS_WORK)/flat_timing_$${corner}_$${mode}.log | grep "^flat_timing\|^setup\|^hold\|^missing\|^unannotated"; \
	done; done; exit $$status

check-ir:
	cd $(CHECKS_ROOT) && python3 scripts/ir_split.py --reports $(SIGNOFF_REPORTS)

check-spare-clocks:
	cd $(CHECKS_ROOT) && CHECK_ODB=$(call check_latest,stripe_recovery) \
	  openroad -no_init -no_splash -exit scripts/check_spare_clocks.tcl

checks: $(foreach level,$(CHECK_LEVELS),check-floorplan-$(level) check-slvt-$(level) check-scan-$(level) check-wells-$(level)) \
  check-reset-x check-lockstep check-flat-timing check-ir check-spare-clocks

# SPARE CELL TABLE
SPARE_TABLE ?= $(CHECKS_ROOT)/doc/spares.rst

spare-table:
	cd $(CHECKS_ROOT) && SPARE_ODB=$(check_results.stripe_recovery)/6_final.odb SPARE_TABLE=$(SPARE_TABLE) \
	  openroad -no_init -no_splash -exit scripts/spare_table.tcl

# SEEN TO FAIL
# Each check on its bad input from tests/cases. The target fails if a check passes.
check-failures:
	cd $(CHECKS_ROOT) && $(CHECKS_ENV) tests/cases/checks_failures.sh $(call check_placed,page_channel) $(COMBINER_WIDTH)
