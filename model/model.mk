# =============================================================================
# model.mk : Murphi model checks of the reorder protocol
# =============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := build/model
MODEL_THREADS := 4
# The two pipeline runs take about 300 s, of which most is the liveness check on
# one thread, and vary by a tenth from run to run; 600 s leaves them room.
MODEL_LIMIT   := 600

# -----------------------------------------------------------------------------
# Check recipes
# -----------------------------------------------------------------------------

# $(1) run name, $(2) model file, $(3) deadlock mode, $(4) sed edits of constants,
# $(5) threads
define model_build
	@command -v rumur > /dev/null || { echo "MODEL FAIL $(1): rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(4) $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	test "$$(diff $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m | grep -c '^>')" -eq $(words $(filter -e,$(4)))
	rumur --threads $(5) --deadlock-detection $(3) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# A run passes only when the verifier exits 0 within the limit and reports no error.
define model_pass
	$(call model_build,$(1),$(2),$(3),$(4),$(MODEL_THREADS))
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v "^	 thread" $(MODEL_BUILD)/$(1).log | tail -40; echo "MODEL FAIL $(1)"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	@echo "MODEL PASS $(1): $$(grep -E '^	[0-9]+ states' $(MODEL_BUILD)/$(1).log)"
endef

# A broken variant passes only when the verifier reports the expected error
# $(5). It runs on one thread, so that the first error found is always the same,
# unless $(6) gives more threads for a search that one thread cannot finish.
define model_fail
	$(call model_build,$(1),$(2),$(3),$(4),$(if $(6),$(6),1))
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; test $$? -eq 1
	grep -q "error(s) found" $(MODEL_BUILD)/$(1).log
	grep -q "$(5)" $(MODEL_BUILD)/$(1).log
	@echo "MODEL CAUGHT $(1): $(5)"
endef

# -----------------------------------------------------------------------------
# Models and their broken variants
# -----------------------------------------------------------------------------

# Flush runs at three handles, since a fourth takes the run past the limit.
MODEL_FLUSH_EDITS      := -e 's/^  NUM_HANDLES    : 4;/  NUM_HANDLES    : 3;/' \
                          -e 's/^  NUM_FLUSHES    : 0;/  NUM_FLUSHES    : 1;/'
MODEL_NO_S4_EDITS      := -e 's/^  FORWARD_S4         : true;/  FORWARD_S4         : false;/'
MODEL_NO_PARK_EDITS    := -e 's/^  PARK_BEHIND_OLDER  : true;/  PARK_BEHIND_OLDER  : false;/'
MODEL_PIPE_CLEAR_EDITS := -e 's/^  EXPIRY_MATCH_CLEAR : true;/  EXPIRY_MATCH_CLEAR : false;/'
MODEL_NO_REPLAY_EDITS  := -e 's/^  PARK_BEHIND_REPLAY : true;/  PARK_BEHIND_REPLAY : false;/'
MODEL_MSG_CLEAR_EDITS  := -e 's/^  EXPIRY_MATCH_CLEAR : true;/  EXPIRY_MATCH_CLEAR : false;/'
MODEL_ANY_ENTRY_EDITS  := -e 's/^  EXPIRY_RUN_FLOOR   : true;/  EXPIRY_RUN_FLOOR   : false;/'
MODEL_PASSES_EDITS     := -e 's/^  EXPIRY_WAITS_FOR_PDUS : true;/  EXPIRY_WAITS_FOR_PDUS : false;/'
MODEL_HELD_EDITS       := -e 's/^  EXPIRY_WAITS_FOR_EARLY : true;/  EXPIRY_WAITS_FOR_EARLY : false;/'
MODEL_LOSS_EDITS       := -e 's/^  EXPIRY_LOSS_CHECK  : false;/  EXPIRY_LOSS_CHECK  : true;/'
MODEL_FOUR_EDITS       := -e 's/^  NUM_HANDLES    : 3;/  NUM_HANDLES    : 4;/'
MODEL_FLOOR_EDITS      := $(MODEL_FOUR_EDITS) $(MODEL_LOSS_EDITS) \
                          -e 's/^  EXPIRY_RUN_TURN    : true;/  EXPIRY_RUN_TURN    : false;/'
MODEL_LOSS_FOUR_EDITS  := $(MODEL_FOUR_EDITS) $(MODEL_LOSS_EDITS)
MODEL_WAIT_ONE_EDITS   := $(MODEL_FOUR_EDITS) \
                          -e 's/^  PDU_WAIT_BOUND     : 2;/  PDU_WAIT_BOUND     : 1;/'

.PHONY: model model-protocol model-protocol-flush model-pipe model-pipe-expiry-loss model-variants

model: model-protocol model-protocol-flush model-pipe model-pipe-expiry-loss

model-protocol:
	$(call model_pass,pdcp_protocol,pdcp_protocol,off,)

model-protocol-flush:
	$(call model_pass,pdcp_protocol_flush,pdcp_protocol,off,$(MODEL_FLUSH_EDITS))

model-pipe:
	$(call model_pass,state_pipe,state_pipe,stuttering,)

# Three handles only, because four take the search past the limit.
model-pipe-expiry-loss:
	$(call model_pass,state_pipe_expiry_loss,state_pipe,stuttering,$(MODEL_LOSS_EDITS))

# The floor, expiry and wait variants run at four handles and stop at their
# first error. The release 1.2 rule itself exceeds an expiry wait of one, and
# a new PDU waits for two runs, which one thread does not reach in the limit.
model-variants:
	$(call model_fail,state_pipe_no_s4,state_pipe,stuttering,$(MODEL_NO_S4_EDITS),handle delivered that the reference does not deliver)
	$(call model_fail,state_pipe_no_park,state_pipe,stuttering,$(MODEL_NO_PARK_EDITS),committed out of arrival order)
	$(call model_fail,state_pipe_any_clear,state_pipe,stuttering,$(MODEL_PIPE_CLEAR_EDITS),idle bearer matches the reference)
	$(call model_fail,state_pipe_any_entry,state_pipe,stuttering,$(MODEL_ANY_ENTRY_EDITS),expiry took the last run entry from a ready PDU)
	$(call model_fail,state_pipe_expiry_passes,state_pipe,stuttering,$(MODEL_PASSES_EDITS),expiry passed a PDU of its bearer accepted before its deadline)
	$(call model_fail,state_pipe_expiry_held,state_pipe,stuttering,$(MODEL_HELD_EDITS),expiry left for a PDU of its bearer accepted from its deadline's tick)
	$(call model_fail,state_pipe_floor_only,state_pipe,stuttering,$(MODEL_FLOOR_EDITS),due expiry wait within its bound)
	$(call model_fail,state_pipe_expiry_two,state_pipe,stuttering,$(MODEL_LOSS_FOUR_EDITS),due expiry wait within its bound)
	$(call model_fail,state_pipe_wait_two,state_pipe,stuttering,$(MODEL_WAIT_ONE_EDITS),new PDU wait within its bound,$(MODEL_THREADS))
	$(call model_fail,pdcp_protocol_no_park,pdcp_protocol,off,$(MODEL_NO_REPLAY_EDITS),committed out of arrival order)
	$(call model_fail,pdcp_protocol_any_clear,pdcp_protocol,off,$(MODEL_MSG_CLEAR_EDITS),idle bearer matches the reference)
