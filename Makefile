# ============================================================================
# Makefile
# Physical flow of the lane, the tracker and the engine
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
export MACS      ?= 4
export THREADS   ?= 4

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit
KLAYOUT  ?= klayout
BUILD    ?= build

# ----------------------------------------------------------------------------
# Levels and their inputs
# ----------------------------------------------------------------------------
lane    := srs_lane
tracker := srs_tracker
engine  := srs_engine

RTL_srs_lane    := $(wildcard rtl/common/*.sv rtl/lane/*.sv)
RTL_srs_tracker := $(wildcard rtl/common/*.sv rtl/tracker/*.sv)
RTL_srs_engine  := $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/tracker/*.sv rtl/top/*.sv)

SDC_srs_lane    ?= constraints/srs_lane_func.sdc
SDC_srs_tracker ?= constraints/srs_tracker_func.sdc
SDC_srs_engine  ?= constraints/srs_engine_func.sdc

# The engine is floorplanned and placed with the routed partitions' views.
VIEWS_srs_lane    :=
VIEWS_srs_tracker :=
VIEWS_srs_engine  := $(foreach level,$(lane) $(tracker),\
    $(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level)_slow.lib \
    $(BUILD)/$(level)/$(level)_fast.lib $(BUILD)/$(level)/$(level)_typical.lib)

COMMON  := flow/common.tcl flow/libraries.tcl
level    = $(notdir $(@D))
run_env  = LEVEL=$(level) BUILD_DIR=$(@D) SDC_FILE=$(SDC_$(level))

# A stage writes its log beside its database and shows the end of it when
# it fails.
logged = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/%/synth.v: flow/synth.tcl flow/libraries.tcl flow/settings/%.tcl $$(RTL_%)
	mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(@D) $(YOSYS) -c flow/synth.tcl $(call logged,$(@D)/synth.log)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/floorplan/%.tcl \
        flow/scan.tcl $(COMMON) flow/settings/%.tcl $$(VIEWS_%)
	$(run_env) $(OPENROAD) flow/floorplan.tcl $(call logged,$(@D)/floorplan.log)

$(BUILD)/%/pdn.odb: $(BUILD)/%/floorplan.odb flow/pdn.tcl flow/pdn/%.tcl $(COMMON) \
        flow/settings/%.tcl
	$(run_env) $(OPENROAD) flow/pdn.tcl $(call logged,$(@D)/pdn.log)

$(BUILD)/%/global_place.odb: $(BUILD)/%/pdn.odb flow/global_place.tcl \
        flow/scan.tcl $(COMMON) flow/settings/%.tcl $$(SDC_%)
	$(run_env) $(OPENROAD) flow/global_place.tcl $(call logged,$(@D)/global_place.log)

$(BUILD)/%/place.odb: $(BUILD)/%/global_place.odb flow/place.tcl $(COMMON) \
        flow/settings/%.tcl $$(SDC_%)
	$(run_env) $(OPENROAD) flow/place.tcl $(call logged,$(@D)/place.log)

# ----------------------------------------------------------------------------
# Back end: clock tree, routing, final database, GDS and views
# ----------------------------------------------------------------------------
BACKEND = flow/settings/$$*.tcl flow/settings/$$*_backend.tcl

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/cts.tcl $(COMMON) $(BACKEND) $$(SDC_%)
	$(run_env) $(OPENROAD) flow/cts.tcl $(call logged,$(@D)/cts.log)

# Only the engine has partitions to balance.
$(BUILD)/$(engine)/cts.odb: flow/cts_partitions.tcl flow/partition_clock.tcl flow/clock_trunk.tcl \
        flow/scan.tcl
$(BUILD)/$(engine)/route.odb: flow/route_partitions.tcl flow/partition_clock.tcl

$(BUILD)/%/route.odb: $(BUILD)/%/cts.odb flow/route.tcl $(COMMON) $(BACKEND) $$(SDC_%)
	$(run_env) $(OPENROAD) flow/route.tcl $(call logged,$(@D)/route.log)

# Slew violations left after routing are mended by threshold swaps, found on
# extracted parasitics and applied to the routed database in a second session.
$(BUILD)/%/route_eco.odb: $(BUILD)/%/route.odb flow/route_eco.tcl $(COMMON) \
        flow/settings/%.tcl $$(SDC_%)
	$(run_env) $(OPENROAD) flow/route_eco.tcl $(call logged,$(@D)/route_eco.log)
	$(run_env) ECO_APPLY=1 $(OPENROAD) flow/route_eco.tcl $(call logged,$(@D)/route_eco_apply.log)

# The engine's last hold, setup and slew misses are mended on the routed
# database, found on extracted parasitics in one session, applied in a
# second and routed in a third, which reads the second's database; with no
# edit, the second writes the routed database through. A route that stops
# on a pin without an access point (FLW-63) runs again from the saved
# database without that pin's wires.
$(BUILD)/$(engine)/route_fix.odb: $(BUILD)/$(engine)/route_eco.odb flow/route_fix.tcl $(COMMON) \
        flow/settings/$(engine).tcl flow/settings/$(engine)_backend.tcl $(SDC_srs_engine)
	$(run_env) $(OPENROAD) flow/route_fix.tcl $(call logged,$(@D)/route_fix.log)
	$(run_env) ROUTE_FIX_APPLY=1 $(OPENROAD) flow/route_fix.tcl $(call logged,$(@D)/route_fix_apply.log)
	if [ -f $(@D)/route_fix_before_dr.odb ]; then \
	    log=$(@D)/route_fix_route.log; attempt=0; \
	    until $(run_env) ROUTE_FIX_ROUTE=1 $(OPENROAD) flow/route_fix.tcl > $$log 2>&1; do \
	        if ! grep -q 'FLW-0063' $$log || [ $$attempt -ge 3 ]; then tail -n 40 $$log; exit 1; fi; \
	        attempt=$$((attempt + 1)); log=$(@D)/route_fix_retry_$$attempt.log; \
	    done; fi

# The database that each level finishes
FINISH_INPUT_srs_lane    := route_eco.odb
FINISH_INPUT_srs_tracker := route_eco.odb
FINISH_INPUT_srs_engine  := route_fix.odb

$(BUILD)/%/final.odb $(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/final.gds: \
        $(BUILD)/%/$$(FINISH_INPUT_$$*) flow/finish.tcl $(COMMON) flow/settings/%.tcl \
        $$(SDC_%)
	$(run_env) FINISH_INPUT=$(FINISH_INPUT_$*) $(OPENROAD) flow/finish.tcl $(call logged,$(@D)/finish.log)

# Views are written one corner a session, because a session with several
# corners gives the fast view the slow clock-to-output delays.
$(BUILD)/%.lef $(BUILD)/%_slow.lib: $(BUILD)/$$(*D)/final.odb flow/finish.tcl $(COMMON) \
        flow/settings/$$(*F).tcl
	$(run_env) CORNER=slow $(OPENROAD) flow/finish.tcl $(call logged,$(@D)/views_slow.log)

$(BUILD)/%_fast.lib: $(BUILD)/$$(*D)/final.odb flow/finish.tcl $(COMMON) \
        flow/settings/$$(*F).tcl
	$(run_env) CORNER=fast $(OPENROAD) flow/finish.tcl $(call logged,$(@D)/views_fast.log)

$(BUILD)/%_typical.lib: $(BUILD)/$$(*D)/final.odb flow/finish.tcl $(COMMON) \
        flow/settings/$$(*F).tcl
	$(run_env) CORNER=typical $(OPENROAD) flow/finish.tcl \
	    $(call logged,$(@D)/views_typical.log)

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/image.py
	$(KLAYOUT) -zz -rd def_file=$(@D)/place.def -rd "lef_files=$$(cat $(@D)/place.lefs)" \
	    -rd image_file=$@ -rd size=900 -r flow/image.py $(call logged,$(@D)/image.log)

$(BUILD)/%/final.png: $(BUILD)/%/final.gds flow/route_image.py
	$(KLAYOUT) -zz -rd gds_file=$< -rd image_file=$@ -rd size=900 -r flow/route_image.py \
	    $(call logged,$(@D)/final_image.log)

# Trial syntheses of the lane at other MAC counts, for their cell counts.
$(BUILD)/srs_lane/macs%/synth.v: flow/synth.tcl flow/libraries.tcl flow/settings/srs_lane.tcl \
        $(RTL_srs_lane)
	mkdir -p $(@D)
	LEVEL=srs_lane BUILD_DIR=$(@D) MACS=$* $(YOSYS) -c flow/synth.tcl $(call logged,$(@D)/synth.log)

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
define level_targets
synth-$(1):        $(BUILD)/$(2)/synth.v
floorplan-$(1):    $(BUILD)/$(2)/floorplan.odb
pdn-$(1):          $(BUILD)/$(2)/pdn.odb
global-place-$(1): $(BUILD)/$(2)/global_place.odb
place-$(1):        $(BUILD)/$(2)/place.odb $(BUILD)/$(2)/place.png
	$(OPENROAD) -python scripts/check_floorplan.py --level $(2) --database $(BUILD)/$(2)/place.odb
cts-$(1):          $(BUILD)/$(2)/cts.odb
route-$(1):        $(BUILD)/$(2)/route.odb
route-eco-$(1):    $(BUILD)/$(2)/route_eco.odb
finish-$(1):       $(BUILD)/$(2)/final.odb
views-$(1):        $(BUILD)/$(2)/$(2).lef $(BUILD)/$(2)/$(2)_slow.lib $(BUILD)/$(2)/$(2)_fast.lib \
                   $(BUILD)/$(2)/$(2)_typical.lib
check-floorplan-$(1):
	$(OPENROAD) -python scripts/check_floorplan.py --level $(2) \
	    --database $$(lastword $$(wildcard $(BUILD)/$(2)/global_place.odb $(BUILD)/$(2)/place.odb))
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-place-$(1) place-$(1) cts-$(1) route-$(1) route-eco-$(1) \
        finish-$(1) views-$(1) check-floorplan-$(1)
endef
$(eval $(call level_targets,lane,$(lane)))
$(eval $(call level_targets,tracker,$(tracker)))
$(eval $(call level_targets,engine,$(engine)))

macs-lane: $(foreach count,4 5 6,$(BUILD)/srs_lane/macs$(count)/synth.v)
	grep -H " cells$$" $(BUILD)/srs_lane/macs*/synth_stat.txt

place: place-lane place-tracker place-engine

# CI takes the lane through global placement and holds it to the floorplan.
ci-place: $(BUILD)/$(lane)/global_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --level $(lane) \
	    --database $(BUILD)/$(lane)/global_place.odb

# ----------------------------------------------------------------------------
# Hand-off and sign-off
# ----------------------------------------------------------------------------
# Each revision holds a folder for every level it delivers:
# handoff/REVISION/LEVEL/LEVEL.gds, .v, .lef, _CORNER.lib, _CORNER.spef and
# _MODE.sdc. The ECO revision changes the tracker alone, and its engine is
# the base top around the revised tracker.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast
MODES   := func shift

ENGINE       := $(BUILD)/$(engine)
TRACKER_base := $(BUILD)/$(tracker)
TRACKER_eco  := $(BUILD)/eco/$(tracker)

handoff_files = $(foreach name,.gds .v .lef $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) \
    $(MODES:%=_%.sdc),$(HANDOFF)/$(1)/$(2)/$(2)$(name))

# A final database stands for every file that its session writes. The ECO
# tracker's netlist and GDS would otherwise match the base pattern rules,
# which take a level through the threshold swaps again.
define level_handoff
$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final.odb
	mkdir -p $$(@D)
	cp $(3)/final.v $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: constraints/$(2)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef

# One extraction a corner
define corner_spef
$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(3)/final.odb flow/corner_spef.tcl $(COMMON) \
        flow/settings/$(2).tcl
	mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	LEVEL=$(2) BUILD_DIR=$(3) CORNER=$$* SPEF_FILE=$$@ WORK_DIR=$(HANDOFF)/logs/$(1)/$(2)_$$* \
	    $(OPENROAD) flow/corner_spef.tcl $$(call logged,$(HANDOFF)/logs/$(1)/$(2)_$$*_spef.log)
endef

# Copies of a partition's layout and views, which keep the checksums that
# its sign-off report names
define partition_views
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.odb
	mkdir -p $$(@D)
	cp $(3)/final.gds $$@

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/$(2)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@
endef

# The engine's views are written from its final database, one corner a
# session, with the lane's views and those of the revision's tracker.
define engine_views
$(HANDOFF)/$(1)/$(engine)/$(engine).lef: $(ENGINE)/final.odb flow/engine_views.tcl $(COMMON) \
        flow/settings/$(engine).tcl $(BUILD)/$(lane)/$(lane).lef $(2)/$(tracker).lef
	mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	LEVEL=$(engine) BUILD_DIR=$(ENGINE) TRACKER_VIEWS=$(2) VIEW=abstract OUTPUT_DIR=$$(@D) \
	    WORK_DIR=$(HANDOFF)/logs/$(1) \
	    $(OPENROAD) flow/engine_views.tcl $$(call logged,$(HANDOFF)/logs/$(1)/$(engine)_abstract.log)

$(HANDOFF)/$(1)/$(engine)/$(engine)_%.lib: $(ENGINE)/final.odb flow/engine_views.tcl $(COMMON) \
        flow/settings/$(engine).tcl $(SDC_srs_engine) $(BUILD)/$(lane)/$(lane)_%.lib \
        $(2)/$(tracker)_%.lib
	mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	LEVEL=$(engine) BUILD_DIR=$(ENGINE) SDC_FILE=$(SDC_srs_engine) TRACKER_VIEWS=$(2) \
	    VIEW=timing CORNER=$$* OUTPUT_DIR=$$(@D) WORK_DIR=$(HANDOFF)/logs/$(1) \
	    $(OPENROAD) flow/engine_views.tcl $$(call logged,$(HANDOFF)/logs/$(1)/$(engine)_$$*_views.log)
endef

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------
$(eval $(call level_handoff,base,$(lane),$(BUILD)/$(lane)))
$(eval $(call corner_spef,base,$(lane),$(BUILD)/$(lane)))
$(eval $(call partition_views,base,$(lane),$(BUILD)/$(lane)))

$(eval $(call level_handoff,base,$(tracker),$(TRACKER_base)))
$(eval $(call corner_spef,base,$(tracker),$(TRACKER_base)))
$(eval $(call partition_views,base,$(tracker),$(TRACKER_base)))

$(eval $(call level_handoff,base,$(engine),$(ENGINE)))
$(eval $(call corner_spef,base,$(engine),$(ENGINE)))
$(eval $(call engine_views,base,$(TRACKER_base)))

$(HANDOFF)/base/$(engine)/$(engine).gds: $(ENGINE)/final.odb
	mkdir -p $(@D)
	cp $(ENGINE)/final.gds $@

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
$(eval $(call level_handoff,eco,$(tracker),$(TRACKER_eco)))
$(eval $(call corner_spef,eco,$(tracker),$(TRACKER_eco)))
$(eval $(call partition_views,eco,$(tracker),$(TRACKER_eco)))

$(eval $(call level_handoff,eco,$(engine),$(ENGINE)))
$(eval $(call engine_views,eco,$(TRACKER_eco)))

# The top's wires are those of the base revision, and so are its parasitics.
$(HANDOFF)/eco/$(engine)/$(engine)_%.spef: $(HANDOFF)/base/$(engine)/$(engine)_%.spef
	mkdir -p $(@D)
	cp $< $@

# The layout is streamed again from the base top's DEF with the revised
# tracker's GDS, as flow/finish.tcl streams the base.
ECO_ENGINE_GDS := $(strip $(foreach flavor,R L SL,\
    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
    $(BUILD)/$(lane)/final.gds $(TRACKER_eco)/final.gds)

$(HANDOFF)/eco/$(engine)/$(engine).gds: $(ENGINE)/final.odb $(TRACKER_eco)/final.odb
	mkdir -p $(@D) $(HANDOFF)/logs/eco
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(engine) \
	    -rd in_def=$(ENGINE)/final.def -rd in_files="$(ECO_ENGINE_GDS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(ENGINE)/final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py $(call logged,$(HANDOFF)/logs/eco/$(engine)_gds.log)

# ----------------------------------------------------------------------------
# Sets and sign-off
# ----------------------------------------------------------------------------
HANDOFF_base := $(foreach level,$(lane) $(tracker) $(engine),$(call handoff_files,base,$(level)))
HANDOFF_eco  := $(foreach level,$(tracker) $(engine),$(call handoff_files,eco,$(level)))

$(HANDOFF)/%/SHA256SUMS: $$(HANDOFF_$$*)
	cd $(@D) && sha256sum $(patsubst $(@D)/%,%,$^) > $(@F)

# Named only by the pattern rule above, the hand-off files would count as
# intermediate, and make would delete the engine's SPEF files once the
# revision's copies were made.
.SECONDARY: $(HANDOFF_base) $(HANDOFF_eco)

handoff-base: $(HANDOFF)/base/SHA256SUMS
handoff-eco:  $(HANDOFF)/eco/SHA256SUMS
handoff:      handoff-base handoff-eco

SIGNOFF ?= signoff
# Extra sign-off options, such as --record to write the run's figures into
# runs/signoff.csv (make eco-signoff-engine SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=

# Each level is signed off once its own hand-off files exist, so that with
# make -j the partitions' sign-off runs while the engine is built (make -k
# runs every level even when another fails). The ECO revision is signed off
# by the targets of eco/eco.mk.
signoff-lane: $(call handoff_files,base,$(lane))
	$(SIGNOFF) run signoff/srs_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/srs_lane
signoff-tracker: $(call handoff_files,base,$(tracker))
	$(SIGNOFF) run signoff/srs_tracker.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/srs_tracker
signoff-engine: handoff-base
	$(SIGNOFF) run signoff/srs_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/srs_engine
signoff: signoff-lane signoff-tracker signoff-engine

.PHONY: handoff-base handoff-eco signoff-lane signoff-tracker signoff-engine

# ----------------------------------------------------------------------------
# Own checks on the final databases
# ----------------------------------------------------------------------------
# Genova-SRS specification, section Clock distribution
PORT_SKEW_LIMIT_PS ?= 60

flat-timing:
	python3 scripts/flat_timing.py --inputs $(BUILD) --output $(BUILD)/checks/flat_timing \
	    --threads $(THREADS) --port-skew-limit-ps $(PORT_SKEW_LIMIT_PS)

targets:
	status=0; for level in $(lane) $(tracker) $(engine); do \
	    $(OPENROAD) -python scripts/targets.py --level $$level \
	        --flat-reports $(BUILD)/checks/flat_timing \
	        --port-skew-limit-ps $(PORT_SKEW_LIMIT_PS) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Unit check of the update pipeline
# ----------------------------------------------------------------------------
# The engine's bench never brings an age operation within three cycles of
# an update to its word (design review R3), so the pipeline has a check of
# its own, for both revisions, and it must fail without the two-older
# forward.
PIPELINE_CHECK := python3 scripts/update_pipeline_sim.py --runs 3
PIPELINE_FAULT := tests/cases/checks/update_pipeline_no_middle_forward.patch

update-pipeline:
	$(PIPELINE_CHECK) --build $(BUILD)/checks/update_pipeline
	$(PIPELINE_CHECK) --revision eco --build $(BUILD)/checks/update_pipeline_eco

update-pipeline-test:
	if $(PIPELINE_CHECK) --patch $(PIPELINE_FAULT) --build $(BUILD)/checks/update_pipeline_fault; then \
	    echo "update_pipeline passed without the two-older forward"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unit check of the lane at four to six MACs
# ----------------------------------------------------------------------------
# The engine is built and simulated with four MACs, so the lane is checked
# against the reference model at five and six as well, with the writer
# following the reader through a buffer (design review D8).
LANE_FAULT := tests/cases/checks/lane_early_word_release.patch

lane-macs:
	python3 scripts/lane_macs_sim.py --build $(BUILD)/checks/lane_macs

lane-macs-test:
	if python3 scripts/lane_macs_sim.py --macs 5 --patch $(LANE_FAULT) \
	    --build $(BUILD)/checks/lane_macs_fault; then \
	    echo "lane_macs passed with a word released one fetch early"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unit checks of the ager and the query latency
# ----------------------------------------------------------------------------
# The bench never changes AGE_TICK during a count and never presents the
# query's worst case (design review D13 and D10).
AGER_FAULT := tests/cases/checks/ager_count_cleared_on_change.patch

tracker-unit:
	python3 scripts/tracker_unit_sim.py --build $(BUILD)/checks/tracker_unit

tracker-unit-test:
	if python3 scripts/tracker_unit_sim.py --patch $(AGER_FAULT) \
	    --build $(BUILD)/checks/tracker_unit_fault; then \
	    echo "tracker_unit passed with the count cleared on a change"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unit check of the engine's counters, pairing and APB access after reset
# ----------------------------------------------------------------------------
# The bench's cases give the same counts under either counting rule, no
# run places an access at the bound after a core reset (design review D12
# and D17), and the bench passes with lane 3's sequence number taken as the
# newest when lane 3's head is not (design review R7). Each bad input must
# fail on its own.
ENGINE_FAULTS := counter_per_lane counter_per_word apb_reset_release_late apb_core_abort_late \
                 sequencer_newest_lane3_inverted

engine-unit:
	python3 scripts/engine_unit_sim.py --build $(BUILD)/checks/engine_unit

engine-unit-test:
	for fault in $(ENGINE_FAULTS); do \
	    if python3 scripts/engine_unit_sim.py --patch tests/cases/checks/$$fault.patch \
	        --build $(BUILD)/checks/engine_unit_$$fault; then \
	        echo "engine_unit passed with $$fault"; exit 1; \
	    fi; \
	done

clean:
	rm -rf $(foreach level,$(lane) $(tracker) $(engine),$(BUILD)/$(level))

.PHONY: macs-lane place ci-place handoff signoff flat-timing targets update-pipeline \
        update-pipeline-test lane-macs lane-macs-test tracker-unit tracker-unit-test engine-unit \
        engine-unit-test clean
include eco/eco.mk
