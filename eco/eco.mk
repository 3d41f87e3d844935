# ============================================================================
# eco.mk
# Stale-entry restart ECO of the tracker
# ============================================================================

ECO         := $(BUILD)/eco
ECO_SOURCE  := $(ECO)/src
ECO_TRACKER := $(ECO)/srs_tracker
ECO_PATCH   := eco/stale_entry_restart.patch
ECO_MODEL   := eco/stale_entry_restart_model.patch

# The frozen base is named by its absolute path, so that no ECO target can
# match the base pattern rules and remake it.
ECO_BASE    ?= $(CURDIR)/$(BUILD)/srs_tracker

ECO_MAX_ADDED   := 150
ECO_MAX_MOVED   := 300
ECO_MAX_MOVE_UM := 2.0

# A last resort, never the default: every signal wire is routed again.
ECO_WHOLE_BLOCK ?= 0

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The RTL and the model are copied and patched apart, so that a change of
# the bench or the generator does not synthesize the tracker again.
# Synthesis runs inside the copy, which reaches the flow through a link, so
# that flow/synth.tcl reads the patched RTL under its usual folder names.
$(ECO_SOURCE)/.rtl: $(ECO_PATCH) $(wildcard rtl/*/*.sv rtl/*/*.svh)
	rm -rf $(ECO_SOURCE)/rtl
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	ln -sfn $(CURDIR)/flow $(ECO_SOURCE)/flow
	cd $(ECO_SOURCE) && git apply $(CURDIR)/$(ECO_PATCH)
	touch $@

$(ECO_SOURCE)/.model: $(ECO_MODEL) $(wildcard tb/*.sv model/*.py)
	rm -rf $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)
	cp -r tb model $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && git apply $(CURDIR)/$(ECO_MODEL)
	touch $@

# The revision's vectors are written in the copy. The committed eco_* files
# must equal them, and the shared waveform file must be unchanged.
$(ECO_SOURCE)/tests/cases/.generated: $(ECO_SOURCE)/.model
	python3 $(ECO_SOURCE)/model/gen_cases.py $(call logged,$(ECO)/gen_cases.log)
	touch $@

eco-source: $(ECO_SOURCE)/.rtl $(ECO_SOURCE)/.model

eco-cases: $(ECO_SOURCE)/tests/cases/.generated
	cp $(ECO_SOURCE)/tests/cases/eco_*.hex tests/cases/

eco-check-cases: $(ECO_SOURCE)/tests/cases/.generated
	cmp $(ECO_SOURCE)/tests/cases/waves.hex tests/cases/waves.hex
	for file in $(ECO_SOURCE)/tests/cases/eco_*.hex; do \
	    cmp $$file tests/cases/$$(basename $$file) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Tracker of the ECO revision
# ----------------------------------------------------------------------------
$(ECO_TRACKER)/synth.v: $(ECO_SOURCE)/.rtl flow/synth.tcl flow/libraries.tcl \
        flow/settings/srs_tracker.tcl
	mkdir -p $(@D)
	cd $(ECO_SOURCE) && LEVEL=srs_tracker BUILD_DIR=$(CURDIR)/$(@D) $(YOSYS) -c flow/synth.tcl \
	    $(call logged,$(CURDIR)/$(@D)/synth.log)

$(ECO_TRACKER)/patch.tcl: $(ECO_BASE)/route_eco.odb $(ECO_TRACKER)/synth.v flow/eco/patch.py
	$(OPENROAD) -python flow/eco/patch.py --database $(ECO_BASE)/route_eco.odb \
	    --netlist $(ECO_TRACKER)/synth.v --patch $@ --report $(@D)/patch.rpt \
	    $(call logged,$(@D)/patch.log)

$(ECO_TRACKER)/route.odb: $(ECO_BASE)/route_eco.odb $(ECO_TRACKER)/patch.tcl flow/eco/eco.tcl \
        $(COMMON) flow/settings/srs_tracker.tcl flow/settings/srs_tracker_backend.tcl \
        $(SDC_srs_tracker)
	LEVEL=srs_tracker BUILD_DIR=$(@D) SDC_FILE=$(SDC_srs_tracker) BASE_DIR=$(ECO_BASE) \
	    PATCH_FILE=$(ECO_TRACKER)/patch.tcl ECO_MAX_ADDED=$(ECO_MAX_ADDED) \
	    ECO_MAX_MOVED=$(ECO_MAX_MOVED) ECO_MAX_MOVE_UM=$(ECO_MAX_MOVE_UM) \
	    ECO_WHOLE_BLOCK=$(ECO_WHOLE_BLOCK) $(OPENROAD) flow/eco/eco.tcl $(call logged,$(@D)/eco.log)

$(ECO_TRACKER)/final.odb: $(ECO_TRACKER)/route.odb flow/finish.tcl $(COMMON) \
        flow/settings/srs_tracker.tcl $(SDC_srs_tracker)
	LEVEL=srs_tracker BUILD_DIR=$(@D) SDC_FILE=$(SDC_srs_tracker) \
	    $(OPENROAD) flow/finish.tcl $(call logged,$(@D)/finish.log)

# The views follow the base pattern rules, which take the level from the
# folder name.
ECO_VIEWS := $(foreach view,.lef _slow.lib _fast.lib _typical.lib,$(ECO_TRACKER)/srs_tracker$(view))

eco-synth:   $(ECO_TRACKER)/synth.v
eco-patch:   $(ECO_TRACKER)/patch.tcl
eco-route:   $(ECO_TRACKER)/route.odb
eco-tracker: $(ECO_TRACKER)/final.odb $(ECO_VIEWS) eco-source eco-check-cases

# ----------------------------------------------------------------------------
# Displacement over the tracker and the top
# ----------------------------------------------------------------------------
# The revision's top is the base top's database read again with the
# revised tracker's abstract (flow/eco/engine.tcl), and its layout is the
# base top streamed with the revised tracker for the hand-off (Makefile,
# ECO revision). Sign-off's frozen check of signoff/srs_engine_eco.toml
# holds its netlist, placement, clock tree, pins and outline to the base.
ECO_ENGINE_BASE   ?= $(CURDIR)/$(BUILD)/srs_engine
ECO_ENGINE        ?= $(ECO)/srs_engine

$(ECO)/srs_engine/final.odb $(ECO)/srs_engine/final.def: $(BUILD)/srs_engine/final.odb \
        $(ECO_TRACKER)/srs_tracker.lef flow/eco/engine.tcl $(COMMON) flow/settings/srs_engine.tcl
	mkdir -p $(@D)
	LEVEL=srs_engine BUILD_DIR=$(@D) LANE_VIEWS=$(BUILD)/srs_lane TRACKER_VIEWS=$(ECO_TRACKER) \
	    BASE_DIR=$(BUILD)/srs_engine $(OPENROAD) flow/eco/engine.tcl $(call logged,$(@D)/engine.log)

eco-engine: $(ECO)/srs_engine/final.odb

# Flat timing of the revision: the base lanes and top around the revised
# tracker, in both modes at both corners with the port skew limit, so that
# the revision's hold is judged with the engine as well as in its view.
ECO_FLAT_INPUTS := $(ECO)/flat_inputs

# Scan shift through every chain of the revised tracker, and of the engine
# built from the base top and lanes around it. The engine's chain report is
# the base's, whose tracker chains are shorter, so it is not compared.
eco-scan: $(ECO_TRACKER)/final.odb
	python3 scripts/scan_shift_sim.py --level srs_tracker --database $(ECO_TRACKER)/final.odb \
	    --chain-report $(ECO_TRACKER)/scan_chains.rpt --build $(BUILD)/checks/scan/srs_tracker_eco
	python3 scripts/scan_shift_sim.py --level srs_engine --netlist $(BUILD)/srs_engine/final.v \
	    --netlist $(BUILD)/srs_lane/final.v --netlist $(ECO_TRACKER)/final.v \
	    --build $(BUILD)/checks/scan/srs_engine_eco

eco-flat-timing: $(ECO_TRACKER)/final.odb
	rm -rf $(ECO_FLAT_INPUTS)
	mkdir -p $(ECO_FLAT_INPUTS)
	ln -s $(CURDIR)/$(BUILD)/srs_lane $(ECO_FLAT_INPUTS)/srs_lane
	ln -s $(abspath $(ECO_TRACKER)) $(ECO_FLAT_INPUTS)/srs_tracker
	ln -s $(ECO_ENGINE_BASE) $(ECO_FLAT_INPUTS)/srs_engine
	python3 scripts/flat_timing.py --inputs $(ECO_FLAT_INPUTS) --output $(BUILD)/checks/flat_timing_eco \
	    --threads $(THREADS) --port-skew-limit-ps $(PORT_SKEW_LIMIT_PS)
ECO_DISPLACEMENT   = python3 scripts/eco_displacement.py --max-added $(ECO_MAX_ADDED) \
                     --max-moved $(ECO_MAX_MOVED) --max-move-um $(ECO_MAX_MOVE_UM)
ECO_CASES         := $(ECO)/displacement_cases
ECO_BAD_CASES     := far_move too_many_added too_many_moved missing_section

eco-displacement:
	$(ECO_DISPLACEMENT) --tracker-base $(ECO_BASE)/final.def --tracker $(ECO_TRACKER)/final.def \
	    --engine-base $(ECO_ENGINE_BASE)/final.def --engine $(ECO_ENGINE)/final.def

# The report must pass on the good pair, fail on each bad one, and fail on
# two levels that keep to the limits alone but not together.
eco-displacement-test:
	for fault in none half_added $(ECO_BAD_CASES); do \
	    python3 tests/cases/checks/make_eco_displacement.py --output $(ECO_CASES)/$$fault \
	        --fault $$fault || exit 1; \
	done
	$(ECO_DISPLACEMENT) --tracker-base $(ECO_CASES)/none/base.def --tracker $(ECO_CASES)/none/revision.def
	$(ECO_DISPLACEMENT) --tracker-base $(ECO_CASES)/half_added/base.def \
	    --tracker $(ECO_CASES)/half_added/revision.def
	for fault in $(ECO_BAD_CASES); do \
	    if $(ECO_DISPLACEMENT) --tracker-base $(ECO_CASES)/$$fault/base.def \
	        --tracker $(ECO_CASES)/$$fault/revision.def; then \
	        echo "eco_displacement passed on $$fault"; exit 1; \
	    fi; \
	done
	if $(ECO_DISPLACEMENT) --tracker-base $(ECO_CASES)/half_added/base.def \
	    --tracker $(ECO_CASES)/half_added/revision.def --engine-base $(ECO_CASES)/half_added/base.def \
	    --engine $(ECO_CASES)/half_added/revision.def; then \
	    echo "eco_displacement passed on half_added in both levels"; exit 1; \
	fi
	@echo "7 passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------
eco-signoff-tracker: eco-tracker
	$(SIGNOFF) run signoff/srs_tracker_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO)/signoff_tracker

# The revision's engine layout is the hand-off's, streamed with the revised
# tracker.
eco-signoff-engine: eco-tracker $(ECO)/srs_engine/final.odb $(HANDOFF)/eco/srs_engine/srs_engine.gds
	$(SIGNOFF) run signoff/srs_engine_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO)/signoff_engine

eco-clean:
	rm -rf $(ECO)

.PHONY: eco-scan eco-flat-timing eco-source eco-cases eco-check-cases eco-synth eco-patch eco-route eco-tracker \
        eco-displacement eco-displacement-test eco-engine eco-signoff-tracker eco-signoff-engine eco-clean
