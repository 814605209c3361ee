# Protocol models

MODEL_THREADS ?= 4
MODEL_CHECK := MODEL_BUILD=$(BUILD)/model MODEL_THREADS=$(MODEL_THREADS) murphi/check.sh

# Message model sizes
MSG_ONE := PER_HOST=1 ENTRIES=2 PQ_SIZE=1 FIFO_DEPTH=2 CORE_RESETS=1 MEM_RESETS=2
MSG_TWO := PER_HOST=2 ENTRIES=4 PQ_SIZE=2 FIFO_DEPTH=1 CORE_RESETS=0 MEM_RESETS=0

# Pipeline model size
PIPE := BANKS=2 ENTRIES=4 PQ_SIZE=2

MSG_RULES := SQUASH_IN_C2 WALK_NEEDS_EMPTY_PQ BLOCK_ALLOC_IN_RECOVERY POISON_FROM_CPL_ERROR \
             KEEP_CPL_THROUGH_MEM_RESET RELEASE_WAITS_FOR_PQ
PIPE_RULES := HOLD_FIFO_FOR_WALK WALK_NEEDS_EMPTY_PQ FLUSH_COUNTS_ROWS_IN_FLIGHT MATCH_SAMPLES_STATE

.PHONY: model model-rules
model:
	$(MODEL_CHECK) murphi/tag_lifecycle.m msg_one $(MSG_ONE)
	$(MODEL_CHECK) murphi/tag_lifecycle.m msg_two $(MSG_TWO)
	$(MODEL_CHECK) murphi/walk_pipeline.m pipe $(PIPE)

# Remove each rule in turn and expect a counterexample
model-rules:
	@set -e; for rule in $(MSG_RULES); do \
	  $(MODEL_CHECK) murphi/tag_lifecycle.m msg_without_$$rule expect-error $(MSG_ONE) $$rule=false; \
	done; \
	for rule in $(PIPE_RULES); do \
	  $(MODEL_CHECK) murphi/walk_pipeline.m pipe_without_$$rule expect-error $(PIPE) $$rule=false; \
	done
