STRIPE_RECOVERY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVELS_MORE += stripe_recovery
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

TOP_WORK ?= $(STRIPE_RECOVERY_ROOT)/build/stripe_recovery
PARTITION_BUILD ?= $(STRIPE_RECOVERY_ROOT)/build

# The platform sets DONT_USE_CELLS after the design's config is read, so the
# list goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/config.mk \
	PROJECT_ROOT=$(STRIPE_RECOVERY_ROOT) \
	PARTITION_BUILD=$(PARTITION_BUILD) \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(1)

TOP_ABSTRACTS = $(foreach p,page_channel combiner,\
	$(foreach view,.lef _slow.lib _fast.lib,$(PARTITION_BUILD)/$(p)/results/asap7/$(p)/base/$(p)$(view)))

.PHONY: stripe_recovery-synth stripe_recovery-floorplan stripe_recovery-place \
	stripe_recovery-cts stripe_recovery-grt stripe_recovery-route stripe_recovery-gds \
	stripe_recovery-views stripe_recovery-clean

stripe_recovery-synth: $(TOP_ABSTRACTS)
	$(call top_orfs,synth)

stripe_recovery-floorplan: stripe_recovery-synth
	$(call top_orfs,floorplan)

stripe_recovery-place: stripe_recovery-floorplan
	$(call top_orfs,place)

stripe_recovery-cts: stripe_recovery-place
	$(call top_orfs,cts)

stripe_recovery-grt: stripe_recovery-cts
	$(call top_orfs,grt)

stripe_recovery-route: stripe_recovery-cts
	$(call top_orfs,route)

stripe_recovery-gds: stripe_recovery-route
	$(call top_orfs,finish)

# Hand-off views: the abstract and one timing model for each corner, each
# written in a session of its own.
stripe_recovery-views: stripe_recovery-gds
	$(foreach corner,slow typ fast,$(call top_orfs,run RUN_SCRIPT=$(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/views.tcl CORNERS=$(corner)) &&) true

stripe_recovery-orfs-%:
	$(call top_orfs,$*)

stripe_recovery-clean:
	rm -rf $(TOP_WORK)
