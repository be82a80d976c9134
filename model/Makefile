BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT ?= 300
export BUILD THREADS LIMIT

MESSAGES := umq_messages.m
PIPELINE := umq_pipeline.m
THREE_SLOTS := SLOTS=3,SEQS=6,NIL=3
MESSAGE_THREE_SLOTS := SLOTS=3,SEQS=5,NIL=3
PLAN_ARBITER := TOMB_BELOW_HOPS=false,AGE_ONLY_ON_HOP_LOSS=false
NO_SPLICE := SPLICE=false
SPLICE_SOURCES := WALKERS=1,RECENT_CLAIMS=false,CANDIDATES=1,INNER_SPLICE=false
SPLICE_TAGS := WALKERS=1,SOURCES=1,TAGS=2,RECENT_CLAIMS=false,CANDIDATES=1,INNER_SPLICE=false
INNER := WALKERS=1,SOURCES=2,TAGS=2,RECENT_CLAIMS=false,CANDIDATES=1,SLOTS=4,SEQS=6,NIL=4,SEEDED=true,SOURCE_REQUESTS=false,WILDCARDS=false,REQUEST_BUDGET=2
INNER_LINKS := $(INNER),HEADER_BUDGET=1
SPLICE_PIPELINE := PROBES=false,TAG_SEARCHES=true,CANDIDATES=1,RECENT_CLAIMS=false,HEAD_WRITE_IF_NAMED=false
SPLICE_PIPELINE_THREE := $(THREE_SLOTS),WALKERS=1,PROBES=false,TAG_SEARCHES=true,CANDIDATES=1,HEAD_WRITE_IF_NAMED=false
INNER_PIPELINE_BASE := WALKERS=1,TAGS=2,PROBES=false,LOG_REQUESTS=false,TAG_SEARCHES=true,CANDIDATES=1,RECENT_CLAIMS=false,HEAD_WRITE_IF_NAMED=false,SEEDED=true,READ_AHEAD=true,LINKS_EITHER_ORDER=true,CHECK_CHAINS=true,CHOICES=7
INNER_PIPELINE := $(INNER_PIPELINE_BASE),SLOTS=4,SEQS=6,NIL=4,HEADER_BUDGET=1,REQUEST_BUDGET=3
INNER_PIPELINE_LINKS := $(INNER_PIPELINE_BASE),SLOTS=5,SEQS=7,NIL=5,SOURCE_REQUESTS=false,HEADER_BUDGET=2,REQUEST_BUDGET=2
ONE_WALKER := claim lost to an older search|younger search granted ahead of an older one|claim lost with a read ahead
SPLICE_COVERS := log claim reads a head|splice moves a head|splice rereads its head|splice finds another head|splice steps over a recent claim|claim moves no head|claim waits for room in the claim queue|claim passed by the oldest end dropped|job passed by the oldest end dropped|search start takes the head of a pending job|search start takes the head of a queued claim|reclaim writes over a moved head
CLAIM_COVERS := log claim of the oldest entry reads no head|splice moves a head|splice rereads its head|splice finds another head|splice steps over a recent claim|claim moves no head|claim waits for room in the claim queue|claim passed by the oldest end dropped|search start takes the head of a pending job|search start takes the head of a queued claim
TWO_SLOT_SPLICE := splice steps over a recent claim|claim waits for room in the claim queue
INNER_COVERS := search stands on a rewritten predecessor|rewrite restarted by a tombstone or link|link into a predecessor with a rewrite due|reclaim uses a stale read-ahead|rewrite after the read-ahead of its predecessor|rewrite while its predecessor is the oldest entry|rewrite of a claimed predecessor|inner splice rewrites a next pointer|rewrite withdrawn by the oldest end|claim behind a passed predecessor starts no rewrite
INNER_UNREACHED := $(ONE_WALKER)|log claim of the oldest entry reads no head|probe returns an entry|splice steps over a recent claim
PIPELINE_SPLICE_UNREACHED := claim passed by the oldest end dropped|reclaim finds its head spliced
PIPELINE_ONE_WALKER := claim lost with a read ahead
PIPELINE_INNER_COVERS := $(INNER_COVERS)|rewrite takes a recent word|rewrite replaces a waiting one|inner job waits for a rewrite register
PIPELINE_INNER_UNREACHED := $(PIPELINE_ONE_WALKER)|log claim reads a head|$(PIPELINE_SPLICE_UNREACHED)|splice steps over a recent claim|inner job waits for a rewrite register

model: | $(BUILD)
	status=0; \
	UNREACHED='$(CLAIM_COVERS)|$(INNER_COVERS)' sh check.sh messages_sources $(MESSAGES) $(NO_SPLICE) || status=1; \
	UNREACHED='$(CLAIM_COVERS)|$(INNER_COVERS)' sh check.sh messages_tags $(MESSAGES) SOURCES=1,TAGS=2,$(NO_SPLICE) || status=1; \
	UNREACHED='$(ONE_WALKER)|$(TWO_SLOT_SPLICE)|$(INNER_COVERS)' sh check.sh messages_splice_sources $(MESSAGES) $(SPLICE_SOURCES) || status=1; \
	UNREACHED='$(ONE_WALKER)|$(TWO_SLOT_SPLICE)|$(INNER_COVERS)' sh check.sh messages_splice_tags $(MESSAGES) $(SPLICE_TAGS) || status=1; \
	UNREACHED='$(INNER_UNREACHED)|header waits behind a full log' sh check.sh messages_inner_links $(MESSAGES) $(INNER_LINKS) || status=1; \
	UNREACHED='$(SPLICE_COVERS)|$(PIPELINE_INNER_COVERS)' sh check.sh pipeline_two_slots $(PIPELINE) $(NO_SPLICE) || status=1; \
	UNREACHED='$(SPLICE_COVERS)|$(PIPELINE_INNER_COVERS)' sh check.sh pipeline_three_slots $(PIPELINE) $(THREE_SLOTS),PROBES=false,$(NO_SPLICE) || status=1; \
	UNREACHED='$(SPLICE_COVERS)|$(PIPELINE_INNER_COVERS)' sh check.sh pipeline_settling $(PIPELINE) PROBES=false,CHECK_SETTLING=true,$(NO_SPLICE) || status=1; \
	UNREACHED='$(PIPELINE_SPLICE_UNREACHED)|log claim reads a head|splice steps over a recent claim|$(PIPELINE_INNER_COVERS)' sh check.sh pipeline_splice $(PIPELINE) $(SPLICE_PIPELINE) || status=1; \
	UNREACHED='$(PIPELINE_ONE_WALKER)|$(PIPELINE_SPLICE_UNREACHED)|splice steps over a recent claim|$(PIPELINE_INNER_COVERS)' sh check.sh pipeline_splice_three_slots $(PIPELINE) $(SPLICE_PIPELINE_THREE) || status=1; \
	UNREACHED='$(PIPELINE_INNER_UNREACHED)|link into a predecessor with a rewrite due|rewrite replaces a waiting one' sh check.sh pipeline_inner $(PIPELINE) $(INNER_PIPELINE) || status=1; \
	UNREACHED='$(PIPELINE_INNER_UNREACHED)|claim waits for room in the claim queue|rewrite of a claimed predecessor|reclaim uses a stale read-ahead|search stands on a rewritten predecessor' sh check.sh pipeline_inner_links $(PIPELINE) $(INNER_PIPELINE_LINKS) || status=1; \
	UNREACHED='$(PIPELINE_ONE_WALKER)|$(PIPELINE_SPLICE_UNREACHED)|splice steps over a recent claim|$(PIPELINE_INNER_COVERS)' sh check.sh pipeline_splice_three_slots_no_latency $(PIPELINE) $(SPLICE_PIPELINE_THREE),CHECK_LATENCY=false || status=1; \
	UNREACHED='$(PIPELINE_INNER_UNREACHED)|link into a predecessor with a rewrite due|rewrite replaces a waiting one' sh check.sh pipeline_inner_no_latency $(PIPELINE) $(INNER_PIPELINE),CHECK_LATENCY=false || status=1; \
	sh check.sh messages_read_ahead_outside_snapshot $(MESSAGES) READ_AHEAD_IN_SNAPSHOT=false,$(NO_SPLICE) 'oldest live match' || status=1; \
	sh check.sh messages_queue_no_hold $(MESSAGES) $(INNER_LINKS),HOLD_CLAIMS_AT_FULL_QUEUE=false 'claim dropped by a full queue' || status=1; \
	sh check.sh messages_splice_head_past_oldest_pred $(MESSAGES) $(SPLICE_TAGS),$(MESSAGE_THREE_SLOTS),NO_PRED_ONLY_WHEN_UNSET=false 'head write passes a live entry' || status=1; \
	sh check.sh pipeline_splice_no_hold $(PIPELINE) $(SPLICE_PIPELINE_THREE),HOLD_CLAIMS_AT_FULL_QUEUE=false 'claim dropped by a full queue' || status=1; \
	sh check.sh pipeline_inner_head_past_oldest_pred $(PIPELINE) $(INNER_PIPELINE),CHECK_LATENCY=false,NO_PRED_ONLY_WHEN_UNSET=false 'head write passes a live entry' || status=1; \
	exit $$status

# each rule relaxed alone must give its counterexample again
counterexamples: | $(BUILD)
	sh check.sh messages_lock_after_read $(MESSAGES) LOCK_BEFORE_POINTER_READ=false,$(NO_SPLICE) 'link written to a freed slot'
	sh check.sh messages_links_first $(MESSAGES) SLOT_WORDS_BEFORE_LINKS=false,$(NO_SPLICE) 'search read a freed slot'
	sh check.sh messages_no_hold $(MESSAGES) HOLD_GRANTED_SLOT=false,$(NO_SPLICE) 'entry claimed twice'
	sh check.sh messages_hold_reclaimable $(MESSAGES) HOLD_BLOCKS_RECLAIM=false,$(NO_SPLICE) 'slot reclaimed before its tombstone'
	sh check.sh messages_guard_no_heads $(MESSAGES) GUARD_DISPATCH_HEADS=false,$(NO_SPLICE) 'search read a freed slot'
	sh check.sh messages_guard_before_heads $(MESSAGES) GUARD_AFTER_HEAD_WRITES=false,$(NO_SPLICE) 'search read a freed slot'
	sh check.sh messages_ages_wrap $(MESSAGES) CLAMP_AGES=false,$(NO_SPLICE) 'oldest live match'
	sh check.sh messages_wait_for_link $(MESSAGES) PENDING_MATCH_AT_END=false,$(NO_SPLICE) 'deadlock'
	sh check.sh messages_ingress_claims $(MESSAGES) PENDING_CLAIM_RULE=0,$(NO_SPLICE) 'oldest live match'
	sh check.sh messages_hold_by_slot $(MESSAGES) PENDING_CLAIM_RULE=1,$(NO_SPLICE) 'tombstone written to a freed or reused slot'
	sh check.sh pipeline_plan_arbiter $(PIPELINE) $(PLAN_ARBITER),$(NO_SPLICE) 'lone search lost a cycle'
	sh check.sh pipeline_plan_arbiter_slack $(PIPELINE) $(PLAN_ARBITER),FIRST_HIT_SLACK=1,$(NO_SPLICE) 'lone search lost a cycle'
	sh check.sh pipeline_tomb_above_hops $(PIPELINE) TOMB_BELOW_HOPS=false,$(NO_SPLICE) 'lone search lost a cycle'
	sh check.sh pipeline_age_on_any_loss $(PIPELINE) AGE_ONLY_ON_HOP_LOSS=false,$(NO_SPLICE) 'lone search lost a cycle'
	sh check.sh pipeline_no_hold $(PIPELINE) HOLD_GRANTED_SLOT=false,$(NO_SPLICE) 'entry claimed twice'
	sh check.sh pipeline_hold_released_early $(PIPELINE) HOLD_UNTIL_WRITE_EDGE=false,$(NO_SPLICE) 'claimed twice|claimed a reclaimed entry'
	sh check.sh pipeline_no_kill $(PIPELINE) KILL_ON_BROADCAST=false,$(NO_SPLICE) 'entry claimed twice'
	sh check.sh pipeline_links_first $(PIPELINE) SLOT_WORDS_BEFORE_LINKS=false,$(NO_SPLICE) 'search read a freed slot'
	sh check.sh pipeline_lock_after_read $(PIPELINE) LOCK_BEFORE_POINTER_READ=false,$(NO_SPLICE) 'link read from a freed slot'
	sh check.sh pipeline_guard_no_heads $(PIPELINE) GUARD_HEAD_READS=false,$(NO_SPLICE) 'search read a freed slot'
	sh check.sh pipeline_retry_without_reread $(PIPELINE) REREAD_AFTER_RETRY=false,$(NO_SPLICE) 'oldest live match'
	sh check.sh pipeline_query_without_reread $(PIPELINE) REREAD_BEFORE_QUERY=false,$(NO_SPLICE) 'oldest live match'
	sh check.sh pipeline_query_misses_broadcast $(PIPELINE) QUERY_SEES_BROADCAST=false,$(NO_SPLICE) 'entry claimed twice'
	sh check.sh pipeline_query_only_when_full $(PIPELINE) QUERY_WHEN_FROZEN=false,PROBES=false,CHECK_SETTLING=true,$(NO_SPLICE) 'block settles|compactor waited without bound'
	sh check.sh pipeline_empty_wait_unwatched $(PIPELINE) WATCH_FROM_HEAD_LOAD=false,$(NO_SPLICE) 'oldest live match'
	sh check.sh pipeline_requests_not_held $(PIPELINE) STARVE_HOLDS_REQUESTS=false,$(NO_SPLICE) 'compactor waited without bound'
	sh check.sh messages_splice_passed $(MESSAGES) $(SPLICE_SOURCES),SPLICE_DROP_PASSED=false 'oldest live match|freed slot|head write passes a live entry'
	sh check.sh messages_splice_forward_passed $(MESSAGES) $(SPLICE_SOURCES),SPLICE_FORWARD_KEPT=false 'oldest live match|freed slot'
	sh check.sh messages_splice_walked_no_flag $(MESSAGES) $(SPLICE_TAGS),$(MESSAGE_THREE_SLOTS),SPLICE_WALKED_NEEDS_FLAG=false 'oldest live match|freed slot|head write passes a live entry'
	sh check.sh messages_splice_other_no_compare $(MESSAGES) $(SPLICE_SOURCES),$(MESSAGE_THREE_SLOTS),SPLICE_COMPARE_OTHER=false 'oldest live match|freed slot|head write passes a live entry'
	sh check.sh pipeline_splice_other_no_compare $(PIPELINE) $(SPLICE_PIPELINE_THREE),SPLICE_COMPARE_OTHER=false 'oldest live match|head write passes a live entry'
	sh check.sh pipeline_splice_forward_no_compare $(PIPELINE) $(SPLICE_PIPELINE_THREE),SPLICE_FORWARD_NEEDS_MATCH=false 'oldest live match'
	sh check.sh messages_inner_no_check $(MESSAGES) $(INNER_LINKS),PRED_IN_LOG_CHECK=false 'freed or reused slot'
	sh check.sh messages_inner_zero_margin $(MESSAGES) $(INNER_LINKS),PRED_MARGIN=0 'freed or reused slot'
	sh check.sh messages_inner_blind $(MESSAGES) $(INNER_LINKS),REWRITE_READS_WORD=false 'lost from a chain|lost its tombstone'
	sh check.sh messages_inner_no_restart $(MESSAGES) $(INNER_LINKS),REWRITE_RESTARTS=false 'lost from a chain|lost its tombstone'
	sh check.sh pipeline_inner_no_check $(PIPELINE) $(INNER_PIPELINE),PRED_IN_LOG_CHECK=false 'freed or reused slot'
	sh check.sh pipeline_inner_zero_margin $(PIPELINE) $(INNER_PIPELINE),PRED_MARGIN=0 'freed or reused slot'
	sh check.sh pipeline_inner_blind $(PIPELINE) $(INNER_PIPELINE),REWRITE_READS_WORD=false 'lost from a chain|lost its tombstone'
	sh check.sh pipeline_inner_no_restart $(PIPELINE) $(INNER_PIPELINE),REWRITE_RESTARTS=false 'lost from a chain|lost its tombstone'
	sh check.sh pipeline_inner_above_hops $(PIPELINE) $(INNER_PIPELINE),REWRITE_IDLE_CYCLES=false 'lone search lost a cycle'

$(BUILD):
	mkdir -p $@

.PHONY: model counterexamples
