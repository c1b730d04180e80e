# =============================================================================
# flow.mk : layout stages, run in laypnr
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

LAYOUT_TOP         ?= $(or $(TOP),pdcp_rx_reorder)
LAYOUT_DIR         ?= build/$(LAYOUT_TOP)
LAYOUT_NETLIST     ?= $(or $(SYNTH_DIR),$(LAYOUT_DIR)/synth)/synth.v
LAYOUT_SDC         ?= constraints/func.sdc
LAYOUT_SHIFT_SDC   ?= constraints/shift.sdc
LAYOUT_CAPTURE_SDC ?= constraints/capture.sdc
LAYOUT_IMAGE       ?= runs/placed.png

# The thread count lives in flow/settings.tcl and is the same on every run,
# so that runs repeat; laypnr's -threads gives the same number.
LAYPNR     ?= laypnr
OPENROAD   ?= openroad
PYTHON_EXE ?= python3
LAYOUT_THREADS := $(shell sed -n 's/^set threads *//p' flow/settings.tcl)
LAYPNR_RUN = /usr/bin/time -f 'time: %e s wall, %M kB peak' \
             $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# laypnr's hold repair pads by default every end that meets its margin only
# narrowly, which took 3,006 buffers for 3 failing ends in the route stage of
# layout run 14. -hold_missed_only pads the ends under the margin alone.
LAYOUT_HOLD_OPTIONS ?= -hold_missed_only

# laypnr's log lines that end a repair call and that take a whole call back
# with its hold buffers, for the hold buffer count
LAYOUT_REPAIR_END   := repair_timing: wall
LAYOUT_REPAIR_UNDO  := RSZ-9930
LAYOUT_HOLD_LOG      = --call-end '$(LAYOUT_REPAIR_END)' --taken-back '$(LAYOUT_REPAIR_UNDO)'

# laypnr's tree builder may copy the clock muxes; the ring tree's delay and
# the scan restitch start at the one mux of each domain.
LAYOUT_CTS_OPTIONS ?= -no_gate_clones

FLOW_COMMON    = flow/settings.tcl flow/load.tcl
FLOORPLAN_IN   = $(FLOW_COMMON) $(LAYOUT_NETLIST) flow/parasitics.tcl flow/floorplan.tcl \
                 flow/macros.tcl flow/pdn.tcl flow/pins.tcl
SCAN_IN        = $(FLOW_COMMON) $(LAYOUT_DIR)/floorplan/floorplan.odb flow/scan_swap.tcl
PLACE_IN       = $(FLOW_COMMON) $(LAYOUT_DIR)/scan/scan.odb $(LAYOUT_SDC) flow/parasitics.tcl \
                 flow/place.tcl flow/scan_stitch.tcl tools/place_reports.tcl
CTS_IN         = $(FLOW_COMMON) $(LAYOUT_DIR)/place/placed.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
                 $(LAYOUT_CAPTURE_SDC) flow/parasitics.tcl flow/cts.tcl flow/clock_plan.tcl flow/scan_reorder.tcl \
                 flow/modes.tcl flow/routed_timing.tcl
ROUTE_IN       = $(FLOW_COMMON) $(LAYOUT_DIR)/cts/cts.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
                 $(LAYOUT_CAPTURE_SDC) flow/parasitics.tcl flow/route.tcl flow/modes.tcl \
                 flow/routed_timing.tcl flow/extract.tcl
ECO_IN         = $(FLOW_COMMON) $(LAYOUT_DIR)/route/route.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
                 $(LAYOUT_CAPTURE_SDC) flow/parasitics.tcl flow/eco.tcl flow/routed_timing.tcl \
                 flow/extract.tcl flow/handoff_corner.tcl flow/corner_libs.tcl flow/handoff_sdc.tcl
FINAL_IN       = $(FLOW_COMMON) $(LAYOUT_DIR)/eco/eco.odb flow/final.tcl

.PHONY: floorplan scan place cts route eco final layout-image check-floorplan check-floorplan-fails FORCE

floorplan: $(LAYOUT_DIR)/floorplan/floorplan.odb
scan:      $(LAYOUT_DIR)/scan/scan.odb
place:     $(LAYOUT_DIR)/place/placed.odb
cts:       $(LAYOUT_DIR)/cts/cts.odb
route:     $(LAYOUT_DIR)/route/route.odb
eco:       $(LAYOUT_DIR)/eco/eco.odb
final:     $(LAYOUT_DIR)/final/final.gds

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and the words of its run, and
# is rewritten only when one of them changes, so a stage runs again on a change
# of content, never on a date alone. Each stage starts from the saved database
# of the last.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo $(LAYPNR) $(LAYOUT_THREADS) $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
	    $(LAYOUT_CAPTURE_SDC) $(LAYOUT_HOLD_OPTIONS) $(LAYOUT_CTS_OPTIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LAYOUT_DIR)/floorplan/inputs.sha: $(FLOORPLAN_IN) FORCE
	$(call stamp,$(FLOORPLAN_IN))

$(LAYOUT_DIR)/scan/inputs.sha: $(SCAN_IN) FORCE
	$(call stamp,$(SCAN_IN))

$(LAYOUT_DIR)/place/inputs.sha: $(PLACE_IN) FORCE
	$(call stamp,$(PLACE_IN))

$(LAYOUT_DIR)/cts/inputs.sha: $(CTS_IN) FORCE
	$(call stamp,$(CTS_IN))

$(LAYOUT_DIR)/route/inputs.sha: $(ROUTE_IN) FORCE
	$(call stamp,$(ROUTE_IN))

$(LAYOUT_DIR)/eco/inputs.sha: $(ECO_IN) FORCE
	$(call stamp,$(ECO_IN))

$(LAYOUT_DIR)/final/inputs.sha: $(FINAL_IN) FORCE
	$(call stamp,$(FINAL_IN))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(LAYOUT_DIR)/floorplan/floorplan.odb: $(LAYOUT_DIR)/floorplan/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
	    $(LAYPNR_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > $(@D)/floorplan.out 2>&1 \
	    || { tail -30 $(@D)/floorplan.out; exit 1; }
	@grep -E '^(floorplan|macros):|^time:' $(@D)/floorplan.out

$(LAYOUT_DIR)/scan/scan.odb: $(LAYOUT_DIR)/scan/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(LAYPNR_RUN) -log $(@D)/scan.log flow/scan_swap.tcl > $(@D)/scan.out 2>&1 \
	    || { tail -30 $(@D)/scan.out; exit 1; }
	@grep -E '^scan: [0-9]|^time:' $(@D)/scan.out

$(LAYOUT_DIR)/place/placed.odb: $(LAYOUT_DIR)/place/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) PLACE_REPORTS=tools/place_reports.tcl \
	    $(LAYPNR_RUN) -log $(@D)/place.log flow/place.tcl > $(@D)/place.out 2>&1 \
	    || { tail -30 $(@D)/place.out; exit 1; }
	@grep -E '^scan: chain|^Design area|^vt:|^worst slack|^tns|^time:' $(@D)/place.out

$(LAYOUT_DIR)/place/placed.def: $(LAYOUT_DIR)/place/placed.odb

$(LAYOUT_DIR)/cts/cts.odb: $(LAYOUT_DIR)/cts/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) CAPTURE_SDC=$(LAYOUT_CAPTURE_SDC) \
	    HOLD_OPTIONS='$(LAYOUT_HOLD_OPTIONS)' CTS_OPTIONS='$(LAYOUT_CTS_OPTIONS)' \
	    $(LAYPNR_RUN) -log $(@D)/cts.log flow/cts.tcl > $(@D)/cts.out 2>&1 \
	    || { tail -30 $(@D)/cts.out; exit 1; }
	@grep -E '^scan: chain|^cts:|^Design area|^slack:|^time:' $(@D)/cts.out

$(LAYOUT_DIR)/route/route.odb: $(LAYOUT_DIR)/route/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) CAPTURE_SDC=$(LAYOUT_CAPTURE_SDC) \
	    HOLD_OPTIONS='$(LAYOUT_HOLD_OPTIONS)' \
	    $(LAYPNR_RUN) -log $(@D)/route.log flow/route.tcl > $(@D)/route.out 2>&1 \
	    || { tail -30 $(@D)/route.out; exit 1; }
	@grep -E '^Design area|^slack:|violations|^time:' $(@D)/route.out

$(LAYOUT_DIR)/eco/eco.odb: $(LAYOUT_DIR)/eco/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) CAPTURE_SDC=$(LAYOUT_CAPTURE_SDC) \
	    HOLD_OPTIONS='$(LAYOUT_HOLD_OPTIONS)' \
	    $(LAYPNR_RUN) -log $(@D)/eco.log flow/eco.tcl > $(@D)/eco.out 2>&1 \
	    || { tail -30 $(@D)/eco.out; exit 1; }
	@grep -E '^eco:|^Design area|^slack:|violations|^time:' $(@D)/eco.out

$(LAYOUT_DIR)/final/final.odb: $(LAYOUT_DIR)/final/inputs.sha
	LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(LAYPNR_RUN) -log $(@D)/final.log flow/final.tcl > $(@D)/final.out 2>&1 \
	    || { tail -30 $(@D)/final.out; exit 1; }

$(LAYOUT_DIR)/final/final.def: $(LAYOUT_DIR)/final/final.odb

# The GDS is merged by KLayout with the flow's own scripts, which find the
# LEF views relative to the DEF's folder. The macros have no GDS of their own.
FLOW_HOME       ?= /opt/orfs/flow
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS      = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach tag,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x32,$(LAYOUT_PLATFORM)/lef/$(macro).lef)
LAYOUT_GDS       = $(foreach tag,L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The DEF is written with the database, so the GDS follows the database.
# $(call gds_merge,FOLDER) streams FOLDER/final.def into FOLDER/final.gds.
define gds_merge
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LAYOUT_TOP) -rd in_def=$(1)/final.def \
	    -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(1)/final.gds \
	    -rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
	    || { tail -20 $(1)/gds.log; exit 1; }
endef

$(LAYOUT_DIR)/final/final.gds: $(LAYOUT_DIR)/final/final.odb
	$(call gds_merge,$(@D))

# -----------------------------------------------------------------------------
# Picture and floorplan targets
# -----------------------------------------------------------------------------

layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/place/placed.odb scripts/layout_image.tcl scripts/layout_image.py
	@mkdir -p $(@D)
	DEF=$(LAYOUT_DIR)/place/placed.def BOXES=$(LAYOUT_DIR)/place/boxes.txt \
	    $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/place/image.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/place/image.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_image.py $(LAYOUT_DIR)/place/boxes.txt $@ 900

check-floorplan: $(LAYOUT_DIR)/place/placed.odb
	DEF=$(LAYOUT_DIR)/place/placed.def FLOORPLAN=$(LAYOUT_DIR)/floorplan/floorplan.rpt \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The faults of tests/cases/floorplan_faults.tcl go into a copy of the placed
# layout, and the check must reject it.
check-floorplan-fails: $(LAYOUT_DIR)/place/placed.odb
	DEF=$(LAYOUT_DIR)/place/placed.def OUT=$(LAYOUT_DIR)/place/faulty.def \
	    $(OPENROAD) -no_splash -exit tests/cases/floorplan_faults.tcl
	@if DEF=$(LAYOUT_DIR)/place/faulty.def FLOORPLAN=$(LAYOUT_DIR)/floorplan/floorplan.rpt \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/place/faulty.rpt 2>&1; then \
	    cat $(LAYOUT_DIR)/place/faulty.rpt; echo "check passed a faulty layout"; exit 1; \
	else grep -E '^(FAIL|fail)' $(LAYOUT_DIR)/place/faulty.rpt; fi
	@grep -q '^FAIL  scan inputs fed from a flop .* 1 inverted' $(LAYOUT_DIR)/place/faulty.rpt \
	    || { echo "check missed the inverted scan link"; exit 1; }
	@echo "check rejected the faulty layout"
