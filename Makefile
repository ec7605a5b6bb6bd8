FLOW_HOME ?= /opt/orfs/flow
# THREADS
# Every stage of a level runs at the level's own thread count, so that a
# rebuild repeats the databases that the run records come from.
CORES.page_channel ?= 5
CORES.combiner ?= 5
CORES.stripe_recovery ?= 7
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
	@echo "make views          hand-off views of the signed-off databases into build/views"
	@echo "make partitions     both partitions to GDS"

# ORFS ON ONE LEVEL
# $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	NUM_CORES=$(CORES.$(1)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(2)

orfs_target.synth := synth
orfs_target.floorplan := floorplan
orfs_target.place := place
orfs_target.cts := cts
orfs_target.grt := grt
orfs_target.route := route
orfs_target.gds := finish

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
.PHONY: $(1)-orfs-% $(1)-clean $(1)-picture $(addprefix $(1)-,$(STAGES))
$(foreach stage,$(STAGES),$(1)-$(stage): ; $$(call orfs,$(1),$(orfs_target.$(stage)))
)
$(1)-orfs-%:
	$$(call orfs,$(1),$$*)

$(1)-clean:
	rm -rf $(BUILD)/$(1)

$(1)-picture:
	@$$(call picture,$(1))

$(1): $(1)-gds
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

partitions: $(PARTITIONS)

# HAND-OFF VIEWS
# The views are written from the databases and sign-off runs that make signoff
# leaves in VIEWS_SOURCE, which is only read and may name another build.
VIEWS_SOURCE ?= $(CURDIR)/$(BUILD)
VIEWS_SIGNOFF ?= $(VIEWS_SOURCE)/signoff
VIEWS := $(CURDIR)/$(BUILD)/views
VIEW_THREADS ?= 2
VIEW_LEVELS := $(PARTITIONS) stripe_recovery
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
SENSOR_VIEWS := $(addprefix views/thermal_droop_sensor,.lef _ss.lib _tt.lib _ff.lib)

signoff_corner.ss := SS
signoff_corner.tt := TT
signoff_corner.ff := FF
top_corner.ss := slow
top_corner.tt := typ
top_corner.ff := fast

include flow/lib/variants.mk
view_results = $(VIEWS_SOURCE)/$(1)/results/asap7/$(1)/$(variant.$(1))
view_spef = $(VIEWS_SIGNOFF)/$(or $(signoff_name.$(1)),$(1))/parasitics/$(signoff_corner.$(2)).spef
top_results := $(call view_results,stripe_recovery)

# $(call view_run,LEVEL,SCRIPT,LOG,VARIABLES)
view_run = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	PARTITION_BUILD=$(VIEWS_SOURCE) \
	WORK_HOME=$(VIEWS)/work/$(1) \
	NUM_CORES=$(VIEW_THREADS) \
	run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)

.PHONY: views views-files views-read-back views-table

# Layout and abstract of the engine
$(VIEWS)/stripe_recovery.gds: $(top_results)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/stripe_recovery.lef: $(top_results)/6_final.odb flow/stripe_recovery/abstract.tcl
	mkdir -p $(@D) && VIEW_ODB=$< VIEW_LEF=$@ openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) \
		flow/stripe_recovery/abstract.tcl > $(VIEWS)/stripe_recovery_lef.log 2>&1 || (tail $(VIEWS)/stripe_recovery_lef.log; exit 1)

# Timing models of the engine, one corner a session
define view_model_rule
$(VIEWS)/stripe_recovery_$(1).lib: $(top_results)/6_final.odb $(call view_spef,stripe_recovery,$(1)) \
		flow/stripe_recovery/views.tcl flow/lib/view_derate.tcl constraints/stripe_recovery.sdc
	mkdir -p $$(@D) && $$(call view_run,stripe_recovery,flow/stripe_recovery/views.tcl,views_$(1), \
		CORNERS=$(top_corner.$(1)) VIEW_ODB=$$< VIEW_SPEF=$(call view_spef,stripe_recovery,$(1)) VIEW_LIB=$$@) > /dev/null
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(corner))))

# Netlists, parasitics and constraints of every level
# The parasitics are those of the sign-off run at each corner.
define view_level_rules
$(VIEWS)/netlist/$(1).v: $(call view_results,$(1))/6_final.v
	mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS)/spef/$(1)_$(corner).spef: $(call view_spef,$(1),$(corner))
	mkdir -p $$(@D) && cp $$< $$@
)
$(foreach mode,$(VIEW_MODES),
$(VIEWS)/sdc/$(1)_$(mode).sdc: $(call view_results,$(1))/6_final.odb $(call view_spef,$(1),ss) \
		constraints/$(1).sdc flow/lib/handoff_sdc.tcl
	mkdir -p $$(@D) && $$(call view_run,$(1),flow/lib/handoff_sdc.tcl,sdc_$(mode), \
		CORNERS=slow VIEW_ODB=$$< VIEW_SPEF=$(call view_spef,$(1),ss) VIEW_MODE=$(mode) VIEW_SDC=$$@) > /dev/null
)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level_rules,$(level))))

# Sensor views, as committed
$(VIEWS)/thermal_droop_sensor%: views/thermal_droop_sensor%
	mkdir -p $(@D) && cp $< $@

VIEW_FILES := $(addprefix $(VIEWS)/,stripe_recovery.gds stripe_recovery.lef \
	$(foreach corner,$(VIEW_CORNERS),stripe_recovery_$(corner).lib) $(notdir $(SENSOR_VIEWS)) \
	$(foreach level,$(VIEW_LEVELS),netlist/$(level).v \
		$(foreach corner,$(VIEW_CORNERS),spef/$(level)_$(corner).spef) \
		$(foreach mode,$(VIEW_MODES),sdc/$(level)_$(mode).sdc)))

views: views-read-back views-table

views-files: $(VIEW_FILES)

# READ-BACK
# Every view is read by the tool that the chip reads it with. A step fails on
# a view that is missing, unreadable or unlike its source.
# $(call view_log,NAME,COMMAND)
view_log = $(2) > $(VIEWS)/read_back/$(1).log 2>&1; status=$$?; \
	grep "^read_views\|^read_gds" $(VIEWS)/read_back/$(1).log; \
	[ $$status -eq 0 ] || { tail -5 $(VIEWS)/read_back/$(1).log; exit 1; };

views-read-back: $(VIEW_FILES)
	mkdir -p $(VIEWS)/read_back
	@$(call view_log,gds,klayout -b -r scripts/read_gds.py -rd gds=$(VIEWS)/stripe_recovery.gds \
		-rd partitions="$(foreach p,$(PARTITIONS),$(p)=$(call view_results,$(p))/6_final.gds)")
	@$(foreach corner,$(VIEW_CORNERS),$(call view_log,views_$(corner), \
		VIEWS=$(VIEWS) VIEW_CORNER=$(corner) TECH_LEF=$(ASAP7_LEF)/asap7_tech_1x_201209.lef \
		openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) scripts/read_views.tcl))
	@$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(call view_log,$(level)_$(mode), \
		$(call view_run,$(level),scripts/read_level_views.tcl,read_back_$(mode),CORNERS=slow VIEWS=$(VIEWS) VIEW_MODE=$(mode)))))

# PORT TIMING TABLE
# The model's setup, hold and clock-to-output at each port group against the
# flat netlists at the two corners that flat timing runs.
views-table: $(VIEW_FILES)
	mkdir -p $(VIEWS)/read_back && rm -f $(VIEWS)/port_timing.rst
	@for corner in ss ff; do \
	  log=$(VIEWS)/read_back/port_timing_$$corner.log; \
	  VIEWS=$(VIEWS) VIEW_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/port_timing.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  sed -n '/^\.\. list-table/,$$p' $$log | grep -v '^Warning' >> $(VIEWS)/port_timing.rst; echo >> $(VIEWS)/port_timing.rst; \
	done
	@cat $(VIEWS)/port_timing.rst

-include flow/stripe_recovery/rules.mk
-include scripts/checks.mk
-include scripts/ci.mk
-include scripts/eco.mk
