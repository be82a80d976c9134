BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT ?= 300
export BUILD THREADS LIMIT

MESSAGES := umq_messages.m
PIPELINE := umq_pipeline.m
THREE_SLOTS := SLOTS=3,SEQS=6,NIL=3
PLAN_ARBITER := TOMB_BELOW_HOPS=false,AGE_ONLY_ON_HOP_LOSS=false

model: | $(BUILD)
	sh check.sh messages_sources $(MESSAGES) ''
	sh check.sh messages_tags $(MESSAGES) SOURCES=1,TAGS=2
	sh check.sh pipeline_two_slots $(PIPELINE) ''
	sh check.sh pipeline_three_slots $(PIPELINE) $(THREE_SLOTS),PROBES=false
	sh check.sh pipeline_settling $(PIPELINE) PROBES=false,CHECK_SETTLING=true

# each rule relaxed alone must give its counterexample again
counterexamples: | $(BUILD)
	sh check.sh messages_lock_after_read $(MESSAGES) LOCK_BEFORE_POINTER_READ=false 'link written to a freed slot'
	sh check.sh messages_links_first $(MESSAGES) SLOT_WORDS_BEFORE_LINKS=false 'search read a freed slot'
	sh check.sh messages_no_hold $(MESSAGES) HOLD_GRANTED_SLOT=false 'entry claimed twice'
	sh check.sh messages_hold_reclaimable $(MESSAGES) HOLD_BLOCKS_RECLAIM=false 'slot reclaimed before its tombstone'
	sh check.sh messages_guard_no_heads $(MESSAGES) GUARD_DISPATCH_HEADS=false 'search read a freed slot'
	sh check.sh messages_guard_before_heads $(MESSAGES) GUARD_AFTER_HEAD_WRITES=false 'search read a freed slot'
	sh check.sh messages_ages_wrap $(MESSAGES) CLAMP_AGES=false 'oldest live match'
	sh check.sh messages_wait_for_link $(MESSAGES) PENDING_MATCH_AT_END=false 'deadlock'
	sh check.sh messages_ingress_claims $(MESSAGES) PENDING_CLAIM_RULE=0 'oldest live match'
	sh check.sh messages_hold_by_slot $(MESSAGES) PENDING_CLAIM_RULE=1 'tombstone written to a freed or reused slot'
	sh check.sh pipeline_plan_arbiter $(PIPELINE) $(PLAN_ARBITER) 'lone search lost a cycle'
	sh check.sh pipeline_plan_arbiter_slack $(PIPELINE) $(PLAN_ARBITER),FIRST_HIT_SLACK=1 'lone search lost a cycle'
	sh check.sh pipeline_tomb_above_hops $(PIPELINE) TOMB_BELOW_HOPS=false 'lone search lost a cycle'
	sh check.sh pipeline_age_on_any_loss $(PIPELINE) AGE_ONLY_ON_HOP_LOSS=false 'lone search lost a cycle'
	sh check.sh pipeline_no_hold $(PIPELINE) HOLD_GRANTED_SLOT=false 'entry claimed twice'
	sh check.sh pipeline_hold_released_early $(PIPELINE) HOLD_UNTIL_WRITE_EDGE=false 'claimed twice|claimed a reclaimed entry'
	sh check.sh pipeline_no_kill $(PIPELINE) KILL_ON_BROADCAST=false 'entry claimed twice'
	sh check.sh pipeline_links_first $(PIPELINE) SLOT_WORDS_BEFORE_LINKS=false 'search read a freed slot'
	sh check.sh pipeline_lock_after_read $(PIPELINE) LOCK_BEFORE_POINTER_READ=false 'link read from a freed slot'
	sh check.sh pipeline_guard_no_heads $(PIPELINE) GUARD_HEAD_READS=false 'search read a freed slot'
	sh check.sh pipeline_retry_without_reread $(PIPELINE) REREAD_AFTER_RETRY=false 'oldest live match'
	sh check.sh pipeline_query_without_reread $(PIPELINE) REREAD_BEFORE_QUERY=false 'oldest live match'
	sh check.sh pipeline_query_misses_broadcast $(PIPELINE) QUERY_SEES_BROADCAST=false 'entry claimed twice'
	sh check.sh pipeline_query_only_when_full $(PIPELINE) QUERY_WHEN_FROZEN=false,PROBES=false,CHECK_SETTLING=true 'block settles'
	sh check.sh pipeline_empty_wait_unwatched $(PIPELINE) WATCH_FROM_HEAD_LOAD=false 'oldest live match'
	sh check.sh pipeline_requests_not_held $(PIPELINE) STARVE_HOLDS_REQUESTS=false 'compactor waited without bound'

$(BUILD):
	mkdir -p $@

.PHONY: model counterexamples
