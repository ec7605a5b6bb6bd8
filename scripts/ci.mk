CI_ONLY ?= lock,design,bench,coverage,mutants
CI_LEVELS := page_channel combiner stripe_recovery
CI_REPORTS := build/signoff
CI_LOGS := build/ci

# THREADS
# The parts run side by side on 15 cores. The flow's count is fixed rather than
# taken from the machine, because a placement repeats exactly only at one count.
CI_FLOW_THREADS := 5
CI_FUNCTION_THREADS.page_channel := 2
CI_FUNCTION_THREADS.combiner := 2
CI_FUNCTION_THREADS.stripe_recovery := 5
CI_SYNTH_THREADS := 1
CI_EARLY_THREADS := 2

# The page channel's flow and the checks on its placement are the longest
# chain, so the other parts run at a lower priority.
CI_LOW_PRIORITY := nice -n 10

# PART LOGS
# Each part prints its own log when it ends, so that parallel parts do not mix
# their lines. A quiet part prints only the end of its log, and only on failure.
# $(call ci_part,NAME,COMMAND[,quiet])
ci_part = mkdir -p $(CI_LOGS); start=$$(date +%s); \
	$(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then \
	  echo "=== $(1) passed in $$seconds s ($(CI_LOGS)/$(1).log)"; $(if $(3),,cat $(CI_LOGS)/$(1).log;) \
	else \
	  echo "=== $(1) FAILED after $$seconds s ($(CI_LOGS)/$(1).log)"; tail -n 100 $(CI_LOGS)/$(1).log; \
	fi; \
	exit $$status

CI_FUNCTION := $(addprefix ci-function-,$(CI_LEVELS))
CI_EARLY := $(addprefix ci-early-,$(CI_LEVELS))
CI_CHECKS := ci-check-floorplan ci-check-slvt ci-check-scan ci-check-reset-x ci-check-lockstep ci-check-failures

.PHONY: ci ci-function ci-flow ci-early ci-checks ci-synth-combiner ci-synth-stripe_recovery \
  $(CI_FUNCTION) $(CI_EARLY) $(CI_CHECKS)

# A failed part stops only the parts that need its results, and make still fails.
ci:
	rm -rf $(CI_LOGS)
	$(MAKE) --no-print-directory -j -k ci-function ci-flow ci-early ci-checks

# FUNCTION AT EVERY LEVEL
ci-function: $(CI_FUNCTION)

$(CI_FUNCTION): ci-function-%:
	@$(call ci_part,function-$*,$(CI_LOW_PRIORITY) signoff run signoff/$*.toml --only $(CI_ONLY) \
	  -j $(CI_FUNCTION_THREADS.$*) --out $(CI_REPORTS)/ci-$*)

# MAIN PARTITION THROUGH PLACEMENT
ci-flow:
	@$(call ci_part,flow-page_channel,$(MAKE) page_channel-place CORES.page_channel=$(CI_FLOW_THREADS),quiet)

# CONSTRAINTS AND TAPS OF EVERY LEVEL
# The page channel is judged as placed, the others on their synthesized netlists.
ci-early: $(CI_EARLY)

ci-early-page_channel: ci-flow
	@$(call ci_part,early-page_channel,signoff run signoff/page_channel.toml -j $(CI_EARLY_THREADS) \
	  --early build/page_channel/results/asap7/page_channel/base/3_place.odb --out $(CI_REPORTS)/ci-early-page_channel)

ci-synth-combiner:
	@$(call ci_part,synth-combiner,$(CI_LOW_PRIORITY) $(MAKE) combiner-synth CORES.combiner=$(CI_SYNTH_THREADS),quiet)

ci-early-combiner: ci-synth-combiner
	@$(call ci_part,early-combiner,$(CI_LOW_PRIORITY) signoff run signoff/combiner.toml -j $(CI_EARLY_THREADS) \
	  --early build/combiner/results/asap7/combiner/base/1_2_yosys.v --out $(CI_REPORTS)/ci-early-combiner)

ci-synth-stripe_recovery:
	@$(call ci_part,synth-stripe_recovery,$(CI_LOW_PRIORITY) $(MAKE) stripe_recovery-synth-early CORES.stripe_recovery=$(CI_SYNTH_THREADS),quiet)

ci-early-stripe_recovery: ci-synth-stripe_recovery
	@$(call ci_part,early-stripe_recovery,$(CI_LOW_PRIORITY) signoff run signoff/stripe_recovery.toml -j $(CI_EARLY_THREADS) \
	  --early $(STRIPE_RECOVERY_EARLY_NETLIST) --out $(CI_REPORTS)/ci-early-stripe_recovery)

# FLOORPLAN, SCAN AND RESET TARGETS
ci-checks: $(CI_CHECKS)

ci-check-floorplan: ci-flow
	@$(call ci_part,check-floorplan,$(MAKE) check-floorplan-page_channel)

ci-check-slvt: ci-flow
	@$(call ci_part,check-slvt,$(MAKE) check-slvt-page_channel)

ci-check-scan: ci-flow
	@$(call ci_part,check-scan,$(MAKE) check-scan-page_channel)

ci-check-reset-x:
	@$(call ci_part,check-reset-x,$(CI_LOW_PRIORITY) $(MAKE) check-reset-x)

ci-check-lockstep:
	@$(call ci_part,check-lockstep,$(CI_LOW_PRIORITY) $(MAKE) check-lockstep)

# check-failures runs the reset simulation in the folder of check-reset-x, so
# the two never run at the same time.
ci-check-failures: ci-flow ci-check-reset-x
	@$(call ci_part,check-failures,$(MAKE) check-failures)

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, partitions first, then the
# command and the project's own checks. It takes hours and runs outside CI.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-partitions signoff-top signoff-verdict

# A level that fails its sign-off does not stop the levels after it: each
# verdict is written to $(CI_REPORTS)/verdicts, and signoff-verdict fails at
# the end if any level or any of the project's checks failed.
SIGNOFF_VERDICTS := $(CI_REPORTS)/verdicts

# The verdict is the one in the level's report: SIGNOFF OPEN exits 0 like
# SIGNOFF PASS, and the clean run from commit 25c9f75 wrote PASS for a top
# that ended OPEN. Only PASS counts at the end; a missing report is ERROR.
# $(call signoff_verdict,LEVEL)
signoff_verdict = echo "$(1) $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	$(CI_REPORTS)/$(1)/report.json 2>/dev/null || echo ERROR)" >> $(SIGNOFF_VERDICTS)

# The partitions' sign-off runs and the top's flow start together once the
# partitions are routed, because the top reads only their views.
signoff:
	mkdir -p $(CI_REPORTS) && rm -f $(SIGNOFF_VERDICTS)
	$(MAKE) partition-results
	$(MAKE) -j2 signoff-partitions signoff-top
	$(MAKE) -k checks || echo "checks FAIL" >> $(SIGNOFF_VERDICTS)
	$(MAKE) signoff-verdict

signoff-partitions:
	$(MAKE) partition-results
	for level in page_channel combiner; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(CI_REPORTS)/$$level; \
	  $(call signoff_verdict,$$level); \
	done

signoff-top:
	$(MAKE) stripe_recovery-gds
	$(if $(filter eco,$(variant.stripe_recovery)),$(MAKE) stripe_recovery-eco)
	signoff run signoff/stripe_recovery.toml -j $(SIGNOFF_CORES) --out $(CI_REPORTS)/stripe_recovery; \
	$(call signoff_verdict,stripe_recovery)

signoff-verdict:
	@test -s $(SIGNOFF_VERDICTS) || { echo "no verdicts in $(SIGNOFF_VERDICTS)"; exit 1; }
	@cat $(SIGNOFF_VERDICTS)
	@! grep -v ' PASS$$' $(SIGNOFF_VERDICTS) > /dev/null
