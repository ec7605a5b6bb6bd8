STRIPE_RECOVERY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVELS_MORE += stripe_recovery
FLOW_HOME ?= /opt/orfs/flow
CORES.stripe_recovery ?= 7

TOP_WORK ?= $(STRIPE_RECOVERY_ROOT)/build/stripe_recovery
PARTITION_BUILD ?= $(STRIPE_RECOVERY_ROOT)/build

# The platform sets DONT_USE_CELLS after the design's config is read, so the
# list goes on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

top_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/config.mk \
	PROJECT_ROOT=$(STRIPE_RECOVERY_ROOT) \
	PARTITION_BUILD=$(PARTITION_BUILD) \
	WORK_HOME=$(or $(2),$(TOP_WORK)) \
	NUM_CORES=$(CORES.stripe_recovery) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(1)

# PARTITION VIEWS
# The top reads each partition as an abstract and one timing model a corner,
# written from the partition's routed database one corner a session. It places
# and routes with the routing view, the abstract without its M6 obstruction.
# VIEW_SOURCE names another database of one partition, such as its 4_cts.odb
# while it is still being routed.
TOP_PARTITIONS = page_channel combiner
include $(STRIPE_RECOVERY_ROOT)/flow/lib/variants.mk
partition_base = $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/$(variant.$(1))
partition_views = $(foreach view,.lef _routing.lef _slow.lib _typ.lib _fast.lib _slow.clock,$(call partition_base,$(1))/$(1)$(view))
partition_source = $(or $(VIEW_SOURCE),$(call partition_base,$(1))/6_final.odb)

partition_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(STRIPE_RECOVERY_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(PARTITION_BUILD)/$(1) \
	NUM_CORES=$(CORES.$(1)) \
	FLOW_VARIANT=$(variant.$(1)) \
	$(2)

# The three sessions run side by side: each measures what the derates change
# at every port (flow/lib/view_derate.tcl), two to three minutes a corner.
write_partition_views = pids=; $(foreach corner,slow typical fast,$(call partition_orfs,$(1),run \
	RUN_SCRIPT=$(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/partition_views.tcl \
	RUN_LOG_NAME_STEM=top_views_$(corner) CORNERS=$(corner) \
	VIEW_SOURCE=$(call partition_source,$(1))) > /dev/null & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status = 0 || { echo "partition views of $(1) failed: $(PARTITION_BUILD)/$(1)/logs"; exit 1; }
partition_view_scripts = $(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/partition_views.tcl \
	$(STRIPE_RECOVERY_ROOT)/flow/lib/view_derate.tcl

define partition_view_rules
.PHONY: $(1)-top-views
$(1)-top-views:
	$$(call write_partition_views,$(1))

$(call partition_views,$(1)) &: $(call partition_source,$(1)) $(partition_view_scripts)
	$$(call write_partition_views,$(1))
endef

$(foreach p,$(TOP_PARTITIONS),$(eval $(call partition_view_rules,$(p))))

.PHONY: partition-top-views
partition-top-views: $(addsuffix -top-views,$(TOP_PARTITIONS))

TOP_ABSTRACTS = $(foreach p,$(TOP_PARTITIONS),$(call partition_views,$(p)))

.PHONY: stripe_recovery-synth stripe_recovery-floorplan stripe_recovery-place \
	stripe_recovery-cts stripe_recovery-grt stripe_recovery-route stripe_recovery-gds \
	stripe_recovery-clean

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

stripe_recovery-orfs-%:
	$(call top_orfs,$*)

# CLOSURE ECO
# The last misses of the routed top are fixed on its database in the flow
# variant eco (flow/stripe_recovery/eco_closure.tcl), so the flow's own
# results stay as they are. variant.stripe_recovery names the result that the
# checks, the views and the sign-off configuration read.
top_base = $(TOP_WORK)/results/asap7/stripe_recovery/base
top_eco = $(TOP_WORK)/results/asap7/stripe_recovery/eco

.PHONY: stripe_recovery-eco
stripe_recovery-eco:
	$(call top_orfs,FLOW_VARIANT=eco run RUN_SCRIPT=$(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/eco_closure.tcl \
		RUN_LOG_NAME_STEM=5_4_eco ECO_SOURCE=$(top_base)/6_final.odb)
	$(call top_orfs,FLOW_VARIANT=eco do-6_report)
	cp $(top_eco)/6_1_fill.sdc $(top_eco)/6_final.sdc
	$(call top_orfs,FLOW_VARIANT=eco do-gds)

# LAYOUT PICTURES
# The routed top with the macros of each partition taken from the partition's
# own database: one picture of the floorplan, one of the top's M7 over the
# partition outlines.
TOP_PICTURE_STAGE ?= 6_final
top_picture_dbs = $(foreach p,$(TOP_PARTITIONS),$(p) $(call partition_base,$(p))/6_final.odb)

.PHONY: stripe_recovery-picture
stripe_recovery-picture:
	@stem=$(TOP_WORK)/stripe_recovery_$(TOP_PICTURE_STAGE); \
	PICTURE_DB=$(TOP_WORK)/results/asap7/stripe_recovery/$(variant.stripe_recovery)/$(TOP_PICTURE_STAGE).odb \
	PICTURE_PARTITION_DBS="$(top_picture_dbs)" PICTURE_ROUTING_LAYERS=M7 PICTURE_SHAPES=$$stem.shapes \
		openroad -no_init -exit $(STRIPE_RECOVERY_ROOT)/flow/stripe_recovery/picture_shapes.tcl > $$stem.shapes.log \
		|| { tail -n 5 $$stem.shapes.log; exit 1; }; \
	PICTURE_SHAPES=$$stem.shapes PICTURE_FLOORPLAN_PNG=$${stem}_floorplan.png PICTURE_ROUTING_PNG=$${stem}_m7.png \
		klayout -zz -r $(STRIPE_RECOVERY_ROOT)/flow/lib/floorplan_picture.py > /dev/null && \
	echo $${stem}_floorplan.png $${stem}_m7.png

stripe_recovery-clean:
	rm -rf $(TOP_WORK)

# EARLY NETLIST
# CI has no partition views, so it synthesizes the top with the partitions and
# the sensor as black boxes and runs signoff --early on that netlist.
EARLY_WORK ?= $(TOP_WORK)/early
STRIPE_RECOVERY_EARLY_NETLIST = $(EARLY_WORK)/results/asap7/stripe_recovery/base/1_2_yosys.v
export STRIPE_RECOVERY_EARLY_NETLIST

.PHONY: stripe_recovery-synth-early
stripe_recovery-synth-early:
	$(call top_orfs,$(STRIPE_RECOVERY_EARLY_NETLIST) TOP_EARLY=1,$(EARLY_WORK))
