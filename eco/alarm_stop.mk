# ECO 1: STOP_ON_ALARM
# The patched RTL and bench are a copy of rtl/ and tb/ with the patches in
# eco/ applied, rewritten on every call.
ECO_SOURCE_DIR := $(CURDIR)/$(BUILD)/eco/source
ECO_PATCHES := eco/alarm_stop_rtl.patch $(wildcard eco/alarm_stop_bench.patch)

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE_DIR) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done

# SYNTHESIS OF THE PATCHED TOP
# The top's own modules, as the flow reads them, from the patched copy. The
# result is the ECO's flow variant, so the released top's results stay apart.
ECO_VARIANT_TOP := eco
ECO_TOP_MODULES := sre_pkg clock_gate clock_buffer synchronizer reset_synchronizer core_reset \
  sensor_readout ahb_registers stripe_sequencer stripe_recovery
ECO_RTL_FILES = $(foreach module,$(ECO_TOP_MODULES),$(ECO_SOURCE_DIR)/rtl/$(module).sv)
eco_top_base = $(TOP_WORK)/results/asap7/stripe_recovery/base
eco_top_results = $(TOP_WORK)/results/asap7/stripe_recovery/$(ECO_VARIANT_TOP)
eco_top_orfs = $(call top_orfs,FLOW_VARIANT=$(ECO_VARIANT_TOP) $(1))

.PHONY: stripe_recovery-eco-synth stripe_recovery-eco

stripe_recovery-eco-synth: eco-sources $(TOP_ABSTRACTS)
	$(call eco_top_orfs,synth VERILOG_FILES="$(ECO_RTL_FILES)")

# ECO ON THE ROUTED TOP
# Cones from the patched netlist, the change on the released database, then
# the flow's own final report and GDS on the result.
stripe_recovery-eco: stripe_recovery-eco-synth
	$(call eco_top_orfs,run RUN_SCRIPT=$(CURDIR)/eco/alarm_stop_cones.tcl RUN_LOG_NAME_STEM=5_3_eco_cones \
		ECO_SYNTH_ODB=$(eco_top_results)/1_synth.odb ECO_CONES=$(eco_top_results)/eco_cones.tcl)
	$(call eco_top_orfs,run RUN_SCRIPT=$(CURDIR)/eco/alarm_stop.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SOURCE=$(eco_top_base)/6_final.odb ECO_CONES=$(eco_top_results)/eco_cones.tcl ECO_FILL_MARGIN=4)
	$(call eco_top_orfs,do-6_report)
	cp $(eco_top_results)/6_1_fill.sdc $(eco_top_results)/6_final.sdc
	$(call eco_top_orfs,do-gds)

# SIGN-OFF OF THE ECO
# The ECO's own configuration, then the project's checks on its database with
# the released partitions. They work in a folder of their own, so they can
# run beside the released top's checks.
ECO_REPORTS := $(CURDIR)/$(BUILD)/signoff
ECO_SIGNOFF_NAME := stripe_recovery_eco
ECO_CHECKS_ENV = CHECKS_WORK=$(CHECKS_WORK)/eco FLOW_HOME=$(CHECKS_FLOW_HOME)
eco_top_odb = $(eco_top_results)/6_final.odb

.PHONY: signoff-eco eco-checks eco-check-floorplan eco-check-slvt eco-check-wells eco-check-scan \
  eco-check-reset-x eco-check-flat-timing eco-check-ir

signoff-eco:
	$(MAKE) stripe_recovery-eco
	signoff run signoff/$(ECO_SIGNOFF_NAME).toml -j $(SIGNOFF_CORES) --out $(ECO_REPORTS)/$(ECO_SIGNOFF_NAME); \
	$(call signoff_verdict,$(ECO_SIGNOFF_NAME))

eco-checks: eco-check-floorplan eco-check-slvt eco-check-wells eco-check-scan eco-check-reset-x \
  eco-check-flat-timing eco-check-ir

eco-check-floorplan:
	CHECK_LEVEL=stripe_recovery CHECK_ODB=$(eco_top_odb) COMBINER_WIDTH=$(COMBINER_WIDTH) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

eco-check-slvt:
	python3 scripts/check_slvt.py $(eco_top_odb)

eco-check-wells:
	klayout -b -r scripts/check_wells.py -rd gds=$(eco_top_results)/6_final.gds

eco-check-scan:
	$(ECO_CHECKS_ENV) scripts/scan_shift.sh stripe_recovery $(eco_top_odb) \
	  $(call check_latest,page_channel) $(call check_latest,combiner)

eco-check-reset-x: eco-sources
	$(ECO_CHECKS_ENV) RESET_DESIGN=eco/design.json scripts/reset_xsim.sh

eco-check-flat-timing:
	mkdir -p $(CHECKS_WORK)/eco && status=0; \
	for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(CHECKS_WORK)/eco/flat_timing_$${corner}_$${mode}.log; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SIGNOFF=$(SIGNOFF_REPORTS) FLOW_HOME=$(CHECKS_FLOW_HOME) \
	    FLAT_NETLIST_stripe_recovery=$(ECO_REPORTS)/$(ECO_SIGNOFF_NAME)/layout/final.v \
	    FLAT_SPEF_stripe_recovery=$(ECO_REPORTS)/$(ECO_SIGNOFF_NAME)/parasitics/$$corner.spef \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -v "^Warning" $$log | grep "^flat_timing\|^setup\|^hold\|^missing\|^unannotated"; \
	done; done; exit $$status

eco-check-ir:
	python3 scripts/ir_split.py --reports $(SIGNOFF_REPORTS) --top $(ECO_SIGNOFF_NAME)
