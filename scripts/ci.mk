CI_CORES ?= 8
CI_ONLY ?= lock,design,bench,coverage,mutants
CI_LEVELS := page_channel combiner stripe_recovery
CI_REPORTS := build/signoff

.PHONY: ci ci-function ci-flow ci-early ci-checks

ci: ci-function ci-flow ci-early ci-checks

# FUNCTION AT EVERY LEVEL
ci-function:
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_ONLY) -j $(CI_CORES) --out $(CI_REPORTS)/ci-$$level || exit 1; \
	done

# MAIN PARTITION THROUGH PLACEMENT
ci-flow:
	$(MAKE) page_channel-place CORES.page_channel=$(CI_CORES)

# CONSTRAINTS AND TAPS OF EVERY LEVEL
# The page channel is judged as placed, the others on their synthesized netlists.
ci-early: ci-flow
	$(MAKE) combiner-synth CORES.combiner=$(CI_CORES)
	$(MAKE) stripe_recovery-synth-early CORES.stripe_recovery=$(CI_CORES)
	signoff run signoff/page_channel.toml --early build/page_channel/results/asap7/page_channel/base/3_place.odb --out $(CI_REPORTS)/ci-early-page_channel
	signoff run signoff/combiner.toml --early build/combiner/results/asap7/combiner/base/1_2_yosys.v --out $(CI_REPORTS)/ci-early-combiner
	signoff run signoff/stripe_recovery.toml --early $(STRIPE_RECOVERY_EARLY_NETLIST) --out $(CI_REPORTS)/ci-early-stripe_recovery

# FLOORPLAN, SCAN AND RESET TARGETS
ci-checks: ci-flow
	$(MAKE) check-floorplan-page_channel
	$(MAKE) check-slvt-page_channel
	$(MAKE) check-reset-x
	$(MAKE) check-lockstep
	$(MAKE) check-failures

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
	signoff run signoff/stripe_recovery.toml -j $(SIGNOFF_CORES) --out $(CI_REPORTS)/stripe_recovery; \
	$(call signoff_verdict,stripe_recovery)

signoff-verdict:
	@test -s $(SIGNOFF_VERDICTS) || { echo "no verdicts in $(SIGNOFF_VERDICTS)"; exit 1; }
	@cat $(SIGNOFF_VERDICTS)
	@! grep -v ' PASS$$' $(SIGNOFF_VERDICTS) > /dev/null
