# =============================================================================
# views.mk : hand-off views of the routed block, run in laypnr
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

ifndef LAYOUT_DIR
$(error tools/views.mk takes the layout settings of tools/flow.mk, which must be included first)
endif

VIEWS_DIR     ?= $(LAYOUT_DIR)/views
VIEWS_FINAL   ?= $(LAYOUT_DIR)/final
VIEWS_RUN      = $(VIEWS_DIR)/run
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift capture
VIEWS_THREADS ?= 4
VIEWS_LAYPNR   = /usr/bin/time -f 'time: %e s wall, %M kB peak' \
                 $(LAYPNR) -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_ENV      = LAYOUT_DIR=$(LAYOUT_DIR) FINAL_DB=$(VIEWS_FINAL)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
                 FUNC_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
                 CAPTURE_SDC=$(LAYOUT_CAPTURE_SDC)

VIEWS_IN    = flow/settings.tcl flow/parasitics.tcl flow/abstract.tcl flow/views.tcl \
              flow/corner_libs.tcl flow/routed_timing.tcl flow/extract.tcl flow/handoff_sdc.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_CAPTURE_SDC) \
              $(VIEWS_FINAL)/final.odb $(VIEWS_FINAL)/final.def $(VIEWS_FINAL)/final.gds
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(LAYOUT_TOP),.lef .v .gds \
                $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)) \
              $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(mode)_$(corner).sdc))
VIEWS_CHECK = VIEWS_DIR=$(1) LAYOUT_DEF=$(VIEWS_FINAL)/final.def \
              $(OPENROAD) -no_splash -exit scripts/check_views.tcl

# The model of corner $(2) against the netlist on that corner's SPEF, arc by
# arc, and the hand-off constraints of corners $(2) timed alone beside the
# block's own. laypnr times the flat netlist in seconds where sta takes
# minutes.
VIEWS_ARCS    = CORNER=$(2) VIEWS_DIR=$(1) ARCS_REPORT=$(1)/run/model_arcs_$(2).rpt \
                $(VIEWS_LAYPNR) scripts/check_model_arcs.tcl
VIEWS_HANDOFF = CORNER='$(2)' VIEWS_DIR=$(1) HANDOFF_REPORT=$(1)/run/handoff_timing.rpt \
                $(VIEWS_LAYPNR) scripts/check_handoff_timing.tcl

.PHONY: views

# -----------------------------------------------------------------------------
# Content stamp
# -----------------------------------------------------------------------------

# Every view is written again when the hash of an input or the words of the
# run change, never on a date alone.
$(VIEWS_RUN)/inputs.sha: $(VIEWS_IN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(VIEWS_IN); echo $(LAYPNR) $(VIEWS_THREADS) $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
	    $(LAYOUT_CAPTURE_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/$(LAYOUT_TOP).lef $(VIEWS_DIR)/$(LAYOUT_TOP).v &: $(VIEWS_RUN)/inputs.sha
	$(VIEWS_ENV) $(VIEWS_LAYPNR) -log $(VIEWS_RUN)/abstract.log flow/abstract.tcl \
	    > $(VIEWS_RUN)/abstract.out 2>&1 || { tail -30 $(VIEWS_RUN)/abstract.out; exit 1; }
	@grep -E '^abstract:|^time:' $(VIEWS_RUN)/abstract.out

# The timing models read a copy of the functional constraints without
# set_driving_cell. The model would otherwise count the BUFx2 of the slow
# library into every arc from an input, at every corner.
$(VIEWS_RUN)/model.sdc: $(VIEWS_RUN)/inputs.sha
	sed '/^[[:space:]]*set_driving_cell/d' $(LAYOUT_SDC) > $@.tmp
	@if grep -q '^[^#]*set_driving_cell' $@.tmp; then echo "views: set_driving_cell left in $@"; exit 1; fi
	mv $@.tmp $@

# One session for each corner, with only that corner's libraries loaded. It
# writes the timing model, the SPEF and every mode's hand-off constraints.
$(VIEWS_DIR)/$(LAYOUT_TOP)_%.lib $(VIEWS_DIR)/$(LAYOUT_TOP)_%.spef $(VIEWS_DIR)/func_%.sdc $(VIEWS_DIR)/shift_%.sdc \
    $(VIEWS_DIR)/capture_%.sdc: \
    $(VIEWS_RUN)/inputs.sha $(VIEWS_RUN)/model.sdc
	$(VIEWS_ENV) CORNER=$* SDC=$(VIEWS_RUN)/model.sdc \
	    $(VIEWS_LAYPNR) -log $(VIEWS_RUN)/$*.log flow/views.tcl \
	    > $(VIEWS_RUN)/$*.out 2>&1 || { tail -30 $(VIEWS_RUN)/$*.out; exit 1; }
	@grep -E '^views:|^handoff_sdc:|WARNING|^time:' $(VIEWS_RUN)/$*.out

$(VIEWS_DIR)/$(LAYOUT_TOP).gds: $(VIEWS_RUN)/inputs.sha
	cp $(VIEWS_FINAL)/final.gds $@

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# The layout can be rerun while the views are written, so the inputs are
# hashed again before the views are read back in OpenROAD.
views: $(VIEWS_FILES)
	@sed '$$d' $(VIEWS_RUN)/inputs.sha | sha256sum --quiet -c - \
	    || { echo "views: inputs changed during the run, run make views again"; exit 1; }
	$(call VIEWS_CHECK,$(VIEWS_DIR)) > $(VIEWS_RUN)/check.rpt 2>&1 \
	    || { cat $(VIEWS_RUN)/check.rpt; exit 1; }
	@grep -E '^(pass|FAIL|every)' $(VIEWS_RUN)/check.rpt | tail -3
	@for corner in $(VIEWS_CORNERS); do \
	    $(call VIEWS_ARCS,$(VIEWS_DIR),$$corner) > $(VIEWS_RUN)/model_arcs_$$corner.out 2>&1 \
	        || { grep -E '^FAIL|largest' $(VIEWS_RUN)/model_arcs_$$corner.out; tail -5 $(VIEWS_RUN)/model_arcs_$$corner.out; exit 1; }; \
	    grep -E '^ +largest' $(VIEWS_RUN)/model_arcs_$$corner.out | sed "s/^ */views: $$corner model arcs, /"; \
	done
	@$(call VIEWS_HANDOFF,$(VIEWS_DIR),$(VIEWS_CORNERS)) > $(VIEWS_RUN)/handoff_timing.out 2>&1 \
	    || { grep -E '^FAIL' $(VIEWS_RUN)/handoff_timing.out; tail -5 $(VIEWS_RUN)/handoff_timing.out; exit 1; }
	@cat $(VIEWS_RUN)/handoff_timing.rpt
	@ls -l $(VIEWS_FILES) | awk '{ printf "%12d  %s\n", $$5, $$NF }'
