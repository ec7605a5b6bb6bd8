FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build

PARTITIONS := page_channel combiner
STAGES := synth floorplan place cts grt route gds

# The platform sets DONT_USE_CELLS after the design's config is read, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: help partitions views $(PARTITIONS)
help:
	@echo "make LEVEL-STAGE    LEVEL: $(PARTITIONS) $(LEVELS_MORE)"
	@echo "                    STAGE: $(STAGES)"
	@echo "make LEVEL-orfs-T   any ORFS target T (clean_place, gui_place, ...)"
	@echo "make LEVEL-clean    removes build/LEVEL"
	@echo "make LEVEL-picture  PNG of a stage (PICTURE_STAGE=3_place) under build/LEVEL"
	@echo "make LEVEL-views    abstract LEF and Liberty of each corner for the top"
	@echo "make views          the views of both partitions"
	@echo "make partitions     both partitions to GDS"

# ORFS ON ONE LEVEL
# $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(2)

orfs_target.synth := synth
orfs_target.floorplan := floorplan
orfs_target.place := place
orfs_target.cts := cts
orfs_target.grt := grt
orfs_target.route := route
orfs_target.gds := finish

# VIEWS FOR THE TOP
VIEW_CORNERS := slow typical fast

# LAYOUT PICTURES
PICTURE_STAGE ?= 3_place
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
picture_lefs = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram_256x64.lef

# $(call picture,LEVEL)
picture = \
	stem=$(CURDIR)/$(BUILD)/$(1)/$(1)_$(PICTURE_STAGE); \
	echo "read_db $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base/$(PICTURE_STAGE).odb; write_def $$stem.def" \
		| openroad -no_init -exit > /dev/null && \
	PICTURE_DEF=$$stem.def PICTURE_PNG=$$stem.png PICTURE_LEFS="$(picture_lefs)" \
		klayout -zz -r flow/lib/picture.py > /dev/null && \
	echo $$stem.png

define partition_rules
.PHONY: $(1)-orfs-% $(1)-clean $(1)-picture $(1)-views $(addprefix $(1)-,$(STAGES))
$(foreach stage,$(STAGES),$(1)-$(stage): ; $$(call orfs,$(1),$(orfs_target.$(stage)))
)
$(1)-orfs-%:
	$$(call orfs,$(1),$$*)

$(1)-clean:
	rm -rf $(BUILD)/$(1)

$(1)-picture:
	@$$(call picture,$(1))

$(1)-views: $(1)-gds
	$$(foreach corner,$(VIEW_CORNERS),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
		RUN_LOG_NAME_STEM=views_$$(corner) VIEW_CORNER=$$(corner)) &&) true

$(1): $(1)-gds
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

partitions: $(PARTITIONS)

views: $(addsuffix -views,$(PARTITIONS))

-include flow/stripe_recovery/rules.mk
-include scripts/checks.mk
-include scripts/ci.mk
-include scripts/eco.mk
