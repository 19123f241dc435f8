# protocol models, outside CI: make model, make model-bad

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300
RUMUR ?= rumur
MURPHI_CC ?= cc

# configurations: model file and constant overrides
MURPHI_RUNS := pipeline_fwd2 pipeline_fwd4 pipeline_fwd4_tiles messages messages_deadlock \
  messages_storm messages_rr messages_rr_deadlock messages_padding messages_padding_deadlock \
  pipeline_9600_fwd2 pipeline_9600_fwd4 pipeline_9600_fwd4_liveness pipeline_9600_fwd6

pipeline_fwd2_MODEL := slice_pipeline
pipeline_fwd2_SET :=
pipeline_fwd4_MODEL := slice_pipeline
pipeline_fwd4_SET := FWD_DEPTH=4 TILE_END=false
pipeline_fwd4_tiles_MODEL := slice_pipeline
pipeline_fwd4_tiles_SET := FWD_DEPTH=4 CHECK_LIVENESS=false
messages_MODEL := messages
messages_SET :=
messages_deadlock_MODEL := messages
messages_deadlock_SET := CHECK_LIVENESS=true SPILL_BUFFER=1 STAGING_LINES=7 W_QUEUE=1
messages_storm_MODEL := messages
messages_storm_SET := IN_DEPTH=4 TILE_DONE=false STAGING_LINES=7

# revisions: round-robin (ECO 1), and round-robin with padding keys (ECO 2).
# the padding runs take the sizes of messages_deadlock, and the liveness runs
# one credit per slice, to stay within the time limit
MESSAGES_RR := ROUND_ROBIN=true CHECK_ORDER=true CHECK_WAIT=true
MESSAGES_SMALL := SPILL_BUFFER=1 STAGING_LINES=7 W_QUEUE=1
messages_rr_MODEL := messages
messages_rr_SET := $(MESSAGES_RR)
messages_rr_deadlock_MODEL := messages
messages_rr_deadlock_SET := $(MESSAGES_RR) $(MESSAGES_SMALL) CHECK_LIVENESS=true IN_DEPTH=1
messages_padding_MODEL := messages
messages_padding_SET := $(MESSAGES_RR) $(MESSAGES_SMALL) PADDING=true
messages_padding_deadlock_MODEL := messages
messages_padding_deadlock_SET := $(messages_padding_SET) CHECK_LIVENESS=true IN_DEPTH=1

# speed grade 9600, read data register. the liveness run at depth 4 and the
# depth 6 run take two keys in set 0, so nothing spills, to stay within the
# time limit
PIPELINE_9600_SMALL := NUM_KEYS=3 SET0_KEYS=2
pipeline_9600_fwd2_MODEL := slice_pipeline_9600
pipeline_9600_fwd2_SET :=
pipeline_9600_fwd4_MODEL := slice_pipeline_9600
pipeline_9600_fwd4_SET := FWD_DEPTH=4 CHECK_LIVENESS=false
pipeline_9600_fwd4_liveness_MODEL := slice_pipeline_9600
pipeline_9600_fwd4_liveness_SET := FWD_DEPTH=4 $(PIPELINE_9600_SMALL)
pipeline_9600_fwd6_MODEL := slice_pipeline_9600
pipeline_9600_fwd6_SET := FWD_DEPTH=6 $(PIPELINE_9600_SMALL) CHECK_LIVENESS=false

# known bad variants, each must fail with its own error
MURPHI_BAD := pipeline_bad_window pipeline_bad_window_fwd4 pipeline_bad_add_stall \
  pipeline_bad_tag_bypass pipeline_bad_new_slot messages_bad_barrier \
  messages_bad_drain_order messages_bad_spill_hold messages_bad_fixed_priority \
  messages_bad_turn_stuck messages_bad_tie_without_credit messages_bad_lane_order \
  messages_bad_padding_sent messages_bad_padding_tie messages_bad_padding_credit \
  pipeline_9600_bad_old_value pipeline_9600_bad_old_value_fwd4 pipeline_9600_bad_old_value_fwd6 \
  pipeline_9600_bad_repeat_oldest_fwd4 pipeline_9600_bad_repeat_oldest_fwd6 pipeline_9600_bad_data_stall

pipeline_bad_window_MODEL := slice_pipeline
pipeline_bad_window_SET := BAD_WINDOW_OFF_BY_ONE=true
pipeline_bad_window_EXPECT := add starts from zero although its key already has a sum
pipeline_bad_window_fwd4_MODEL := slice_pipeline
pipeline_bad_window_fwd4_SET := FWD_DEPTH=4 TILE_END=false BAD_WINDOW_OFF_BY_ONE=true
pipeline_bad_window_fwd4_EXPECT := add starts from zero although its key already has a sum
pipeline_bad_add_stall_MODEL := slice_pipeline
pipeline_bad_add_stall_SET := BAD_ADD_STALL=true
pipeline_bad_add_stall_EXPECT := add uses an SRAM output that is no longer valid
pipeline_bad_tag_bypass_MODEL := slice_pipeline
pipeline_bad_tag_bypass_SET := BAD_NO_TAG_BYPASS=true
pipeline_bad_tag_bypass_EXPECT := allocation for a key that already owns a slot
pipeline_bad_new_slot_MODEL := slice_pipeline
pipeline_bad_new_slot_SET := BAD_NEW_SLOT_FORWARDS=true
pipeline_bad_new_slot_EXPECT := add forwards a stale sum
messages_bad_barrier_MODEL := messages
messages_bad_barrier_SET := BAD_QUIET_IGNORES_SKID=true BAD_QUIET_ONE_CYCLE=true
messages_bad_barrier_EXPECT := contribution reaches a slice during the drain
messages_bad_drain_order_MODEL := messages
messages_bad_drain_order_SET := BAD_DRAIN_FAR_FIRST=true
messages_bad_drain_order_EXPECT := drain response collides on the chain
messages_bad_spill_hold_MODEL := messages
messages_bad_spill_hold_SET := IN_DEPTH=4 TILE_DONE=false STAGING_LINES=7 BAD_SPILL_HOLD_LOW=true
messages_bad_spill_hold_EXPECT := staging overflow
messages_bad_fixed_priority_MODEL := messages
messages_bad_fixed_priority_SET := CHECK_ORDER=true CHECK_WAIT=true
messages_bad_fixed_priority_EXPECT := head waits at more ties than the bound
messages_bad_turn_stuck_MODEL := messages
messages_bad_turn_stuck_SET := $(MESSAGES_RR) BAD_TURN_NO_TOGGLE=true
messages_bad_turn_stuck_EXPECT := head waits at more ties than the bound
messages_bad_tie_without_credit_MODEL := messages
messages_bad_tie_without_credit_SET := $(MESSAGES_RR) BAD_TIE_IGNORES_CREDIT=true
messages_bad_tie_without_credit_EXPECT := head waits at more ties than the bound
messages_bad_lane_order_MODEL := messages
messages_bad_lane_order_SET := $(MESSAGES_RR) BAD_LANE_BEFORE_QUEUE=true
messages_bad_lane_order_EXPECT := voxel accumulates out of send order
messages_bad_padding_sent_MODEL := messages
messages_bad_padding_sent_SET := $(messages_padding_SET) BAD_PADDING_SENT=true
messages_bad_padding_sent_EXPECT := padding key sent to a slice
messages_bad_padding_tie_MODEL := messages
messages_bad_padding_tie_SET := $(messages_padding_SET) BAD_PADDING_IN_TIE=true
messages_bad_padding_tie_EXPECT := contribution waits behind a padding key
messages_bad_padding_credit_MODEL := messages
messages_bad_padding_credit_SET := $(messages_padding_SET) BAD_PADDING_NEEDS_CREDIT=true
messages_bad_padding_credit_EXPECT := padding key waits at the router
pipeline_9600_bad_old_value_MODEL := slice_pipeline_9600
pipeline_9600_bad_old_value_SET := BAD_BASE_OLD_VALUE=true
pipeline_9600_bad_old_value_EXPECT := add from the read data register misses a younger update
pipeline_9600_bad_old_value_fwd4_MODEL := slice_pipeline_9600
pipeline_9600_bad_old_value_fwd4_SET := $(pipeline_9600_fwd4_SET) BAD_BASE_OLD_VALUE=true
pipeline_9600_bad_old_value_fwd4_EXPECT := add from the read data register misses a younger update
pipeline_9600_bad_old_value_fwd6_MODEL := slice_pipeline_9600
pipeline_9600_bad_old_value_fwd6_SET := $(pipeline_9600_fwd6_SET) BAD_BASE_OLD_VALUE=true
pipeline_9600_bad_old_value_fwd6_EXPECT := add from the read data register misses a younger update
pipeline_9600_bad_repeat_oldest_fwd4_MODEL := slice_pipeline_9600
pipeline_9600_bad_repeat_oldest_fwd4_SET := $(pipeline_9600_fwd4_SET) BAD_REPEAT_STALL_OLDEST_ONLY=true
pipeline_9600_bad_repeat_oldest_fwd4_EXPECT := add from the read data register misses a younger update
pipeline_9600_bad_repeat_oldest_fwd6_MODEL := slice_pipeline_9600
pipeline_9600_bad_repeat_oldest_fwd6_SET := $(pipeline_9600_fwd6_SET) BAD_REPEAT_STALL_OLDEST_ONLY=true
pipeline_9600_bad_repeat_oldest_fwd6_EXPECT := add from the read data register misses a younger update
pipeline_9600_bad_data_stall_MODEL := slice_pipeline_9600
pipeline_9600_bad_data_stall_SET := BAD_DATA_STALL=true
pipeline_9600_bad_data_stall_EXPECT := read data register loads an SRAM output that is not valid

.PHONY: model model-bad

model:
	@status=0; \
	for run in $(MURPHI_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-run-$$run || status=1; \
	done; \
	exit $$status

model-bad:
	@status=0; \
	for run in $(MURPHI_BAD); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-bad-$$run || status=1; \
	done; \
	exit $$status

# copy the model, set its constants, generate and compile the checker
define murphi_build
	@command -v $(RUMUR) > /dev/null || { echo "model $(1): FAIL, $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@cp $(MURPHI_DIR)/$($(1)_MODEL).m $(MURPHI_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(MURPHI_BUILD)/$(1).m; \
	  grep -q "^  $$name : $$value;" $(MURPHI_BUILD)/$(1).m || \
	    { echo "model $(1): no constant $$name in $($(1)_MODEL).m"; exit 1; }; \
	done
	@$(RUMUR) --threads $(MURPHI_THREADS) --quiet --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	@$(MURPHI_CC) -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

model-run-%:
	$(call murphi_build,$*)
	@start=$$(date +%s); \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MURPHI_BUILD)/$*.log | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, timed out after $(MURPHI_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	  grep -A2 'error trace for the error' $(MURPHI_BUILD)/$*.log | tail -n 1; \
	  grep 'not hit' $(MURPHI_BUILD)/$*.log; \
	  echo "model $*: FAIL, exit $$status, see $(MURPHI_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS,$$states ($$seconds s wall)"

model-bad-%:
	$(call murphi_build,$*)
	@timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, timed out after $(MURPHI_TIMEOUT) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "model $*: FAIL, the bad variant passed"; exit 1; \
	elif ! grep -A2 'error trace for the error' $(MURPHI_BUILD)/$*.log | grep -qF '$($*_EXPECT)'; then \
	  grep -A2 'error trace for the error' $(MURPHI_BUILD)/$*.log | tail -n 1; \
	  echo "model $*: FAIL, not the expected error"; exit 1; \
	fi; \
	echo "model $*: fails as expected ($($*_EXPECT))"
