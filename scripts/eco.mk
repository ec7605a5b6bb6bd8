# PARTITION ECO
# The ECO starts from a partition's routed database and writes its own flow
# variant, so the base results, which the top reads, stay as they are.
ECO_VARIANT := eco
eco_base = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base
eco_results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)

eco_orfs = $(call orfs,$(1),FLOW_VARIANT=$(ECO_VARIANT) $(2))

define eco_rules
.PHONY: $(1)-eco $(1)-eco-views
$(1)-eco:
	$$(call eco_orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SOURCE=$(call eco_base,$(1))/6_final.odb)
	$$(call eco_orfs,$(1),do-6_report)
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$$(call eco_orfs,$(1),do-gds)

$(1)-eco-views:
	$$(foreach corner,slow typical fast,$$(call partition_orfs,$(1),run \
		RUN_SCRIPT=$(CURDIR)/flow/stripe_recovery/partition_views.tcl \
		RUN_LOG_NAME_STEM=top_views_$$(corner) CORNERS=$$(corner) FLOW_VARIANT=$(ECO_VARIANT) \
		VIEW_SOURCE=$(call eco_results,$(1))/6_final.odb \
		VIEW_DIR=$(call eco_results,$(1))) &&) true
endef

$(foreach level,$(PARTITIONS),$(eval $(call eco_rules,$(level))))

# The page channel's result variant is the ECO's (flow/lib/variants.mk), so
# its database is made from the flow's routed one when that or the ECO's
# scripts change.
$(call eco_results,page_channel)/6_final.odb: $(call eco_base,page_channel)/6_final.odb \
		flow/page_channel/eco.tcl flow/lib/eco.tcl
	$(MAKE) page_channel-eco

.PHONY: partition-results
# Only a partition whose result variant is eco (flow/lib/variants.mk) has its
# ECO run here.
partition-results: partitions $(foreach p,$(PARTITIONS),$(if $(filter eco,$(variant.$(p))),$(call eco_results,$(p))/6_final.odb))
