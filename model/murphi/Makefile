# Protocol models, checked with Rumur. Each check must pass, and each kept
# counterexample must fail with its own message.

BUILD ?= $(abspath ../../build/protocol_models)
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# name, model, substitutions
CHECKS := node_read step_pipeline step_pipeline_one_buffer
COUNTEREXAMPLES := node_read_short_drain step_pipeline_queue_only_ready

# read time-out (release 1.2)
CHECKS += node_read_timeout node_read_timeout_zero node_read_timeout_late \
  step_pipeline_timeout step_pipeline_timeout_zero step_pipeline_timeout_tokens \
  step_pipeline_timeout_full_load step_pipeline_timeout_zero_stays \
  step_pipeline_timeout_zero_stays_two
COUNTEREXAMPLES += node_read_timeout_zero_stops node_read_timeout_zero_ages \
  node_read_timeout_late_step \
  step_pipeline_timeout_no_port_term step_pipeline_timeout_no_buffer_term \
  step_pipeline_timeout_any_beat step_pipeline_timeout_visit_first \
  step_pipeline_timeout_clear_keeps_phase step_pipeline_timeout_offer_keeps_timed_out \
  step_pipeline_timeout_straight_pending step_pipeline_timeout_no_pair_age \
  step_pipeline_timeout_sweep_stops step_pipeline_timeout_no_urgent \
  step_pipeline_timeout_hold_ready step_pipeline_timeout_wait_compare \
  step_pipeline_timeout_zero_straight

node_read.src := node_read.m
node_read.sed :=

node_read_short_drain.src := node_read.m
node_read_short_drain.sed := -e 's/^  SHORT_DRAIN: false;/  SHORT_DRAIN: true;/'
node_read_short_drain.expect := stale response applied

step_pipeline.src := step_pipeline.m
step_pipeline.sed :=

step_pipeline_one_buffer.src := step_pipeline.m
step_pipeline_one_buffer.sed := -e 's/^  BUFFERS: 2; /  BUFFERS: 1; /' -e 's/^  NUM_CONTEXTS: 6;/  NUM_CONTEXTS: 5;/'

step_pipeline_queue_only_ready.src := step_pipeline.m
step_pipeline_queue_only_ready.sed := -e 's/^  COUNT_INTAKE: true;/  COUNT_INTAKE: false;/'
step_pipeline_queue_only_ready.expect := staging overflow

step_pipeline_no_start_rule.src := step_pipeline.m
step_pipeline_no_start_rule.sed := -e 's/^  START_RULE: true;/  START_RULE: false;/'

node_read_timeout.src := node_read_timeout.m
node_read_timeout.sed :=

zero_sizes := -e 's/^  WRITES: 0; /  WRITES: 2; /' -e 's/^  CHECK_FAILS: 1; /  CHECK_FAILS: 0; /'

node_read_timeout_zero.src := node_read_timeout.m
node_read_timeout_zero.sed := $(zero_sizes)

node_read_timeout_zero_stops.src := node_read_timeout.m
node_read_timeout_zero_stops.sed := $(zero_sizes) -e 's/^  ZERO_STOPS: false;/  ZERO_STOPS: true;/'
node_read_timeout_zero_stops.expect := every time-out ends

node_read_timeout_zero_ages.src := node_read_timeout.m
node_read_timeout_zero_ages.sed := $(zero_sizes) -e 's/^  ZERO_AGES: false;/  ZERO_AGES: true;/'
node_read_timeout_zero_ages.expect := pair closed by its age with its beat 1 due

late_sizes := -e 's/^  LATE: 0; /  LATE: 1; /' -e 's/^  LOSSES: 2; /  LOSSES: 1; /' \
  -e 's/^  CHECK_FAILS: 1; /  CHECK_FAILS: 0; /' -e 's/^  LOW_KEY: 2; /  LOW_KEY: 3; /'

node_read_timeout_late.src := node_read_timeout.m
node_read_timeout_late.sed := $(late_sizes)

node_read_timeout_late_step.src := node_read_timeout.m
node_read_timeout_late_step.sed := $(late_sizes) -e 's/^  CHECK_LATE_STEP: false;/  CHECK_LATE_STEP: true;/'
node_read_timeout_late_step.expect := kept node is not the one its read asked for

# Only the step pipeline's main run corrupts a transfer
no_corruption := -e 's/^  CORRUPTIONS: 1; /  CORRUPTIONS: 0; /'
full_load_sizes := $(no_corruption) -e 's/^  FULL_LOAD: false;/  FULL_LOAD: true;/' \
  -e 's/^  TOKENS: 2; /  TOKENS: 3; /' -e 's/^  FABRIC_READS: 2; /  FABRIC_READS: 3; /' \
  -e 's/^  LOSSES: 2; /  LOSSES: 1; /' -e 's/^  PROVE_LIVENESS: true;/  PROVE_LIVENESS: false;/'

step_pipeline_timeout.src := step_pipeline_timeout.m
step_pipeline_timeout.sed :=

step_pipeline_timeout_zero.src := step_pipeline_timeout.m
step_pipeline_timeout_zero.sed := $(no_corruption) -e 's/^  ZERO_WRITES: false;/  ZERO_WRITES: true;/'

zero_stays_sizes := $(no_corruption) -e 's/^  ZERO_WRITES: false;/  ZERO_WRITES: true;/' \
  -e 's/^  ZERO_STAYS: false;/  ZERO_STAYS: true;/'

step_pipeline_timeout_zero_stays.src := step_pipeline_timeout.m
step_pipeline_timeout_zero_stays.sed := $(zero_stays_sizes)

# Two lookups, so that no third one can close a straight pair whose beat 1
# is lost
two_lookups := -e 's/^  ACTIVE_CONTEXTS: NUM_CONTEXTS;/  ACTIVE_CONTEXTS: 2;/'

step_pipeline_timeout_zero_stays_two.src := step_pipeline_timeout.m
step_pipeline_timeout_zero_stays_two.sed := $(zero_stays_sizes) $(two_lookups)

step_pipeline_timeout_zero_straight.src := step_pipeline_timeout.m
step_pipeline_timeout_zero_straight.sed := $(zero_stays_sizes) $(two_lookups) \
  -e 's/^  WAIT_STRAIGHT: false;/  WAIT_STRAIGHT: true;/'
step_pipeline_timeout_zero_straight.expect := every time-out is handed over

step_pipeline_timeout_tokens.src := step_pipeline_timeout.m
step_pipeline_timeout_tokens.sed := $(no_corruption) -e 's/^  NUM_CONTEXTS: 3;/  NUM_CONTEXTS: 4;/' \
  -e 's/^  TOKENS: 2; /  TOKENS: 3; /' -e 's/^  PROVE_LIVENESS: true;/  PROVE_LIVENESS: false;/'

step_pipeline_timeout_full_load.src := step_pipeline_timeout.m
step_pipeline_timeout_full_load.sed := $(full_load_sizes)

step_pipeline_timeout_no_port_term.src := step_pipeline_timeout.m
step_pipeline_timeout_no_port_term.sed := $(no_corruption) -e 's/^  ANSWER_AT_PORT: true;/  ANSWER_AT_PORT: false;/'
step_pipeline_timeout_no_port_term.expect := response taken in time was dropped

step_pipeline_timeout_no_buffer_term.src := step_pipeline_timeout.m
step_pipeline_timeout_no_buffer_term.sed := $(no_corruption) -e 's/^  ANSWER_IN_BUFFER: true;/  ANSWER_IN_BUFFER: false;/'
step_pipeline_timeout_no_buffer_term.expect := response taken in time was dropped

step_pipeline_timeout_any_beat.src := step_pipeline_timeout.m
step_pipeline_timeout_any_beat.sed := -e 's/^  BEAT0_ONLY: true;/  BEAT0_ONLY: false;/'
step_pipeline_timeout_any_beat.expect := read kept by a transfer that does not answer it

step_pipeline_timeout_visit_first.src := step_pipeline_timeout.m
step_pipeline_timeout_visit_first.sed := $(no_corruption) -e 's/^  CLEAR_FIRST: true;/  CLEAR_FIRST: false;/'
step_pipeline_timeout_visit_first.expect := response taken in time was dropped

step_pipeline_timeout_clear_keeps_phase.src := step_pipeline_timeout.m
step_pipeline_timeout_clear_keeps_phase.sed := $(no_corruption) -e 's/^  CLEAR_PHASE: true;/  CLEAR_PHASE: false;/'
step_pipeline_timeout_clear_keeps_phase.expect := response taken in time was dropped

step_pipeline_timeout_offer_keeps_timed_out.src := step_pipeline_timeout.m
step_pipeline_timeout_offer_keeps_timed_out.sed := $(no_corruption) -e 's/^  OFFER_CLEARS: true;/  OFFER_CLEARS: false;/'
step_pipeline_timeout_offer_keeps_timed_out.expect := second result for one lookup

step_pipeline_timeout_straight_pending.src := step_pipeline_timeout.m
step_pipeline_timeout_straight_pending.sed := $(no_corruption) -e 's/^  DIVERT_STRAIGHT: true;/  DIVERT_STRAIGHT: false;/'
step_pipeline_timeout_straight_pending.expect := two nodes at the compare

step_pipeline_timeout_no_pair_age.src := step_pipeline_timeout.m
step_pipeline_timeout_no_pair_age.sed := $(no_corruption) -e 's/^  PAIR_AGE: true;/  PAIR_AGE: false;/'
step_pipeline_timeout_no_pair_age.expect := every lookup can end

# A stopped sweep deadlocks only while the offer waits for the open straight
# pair, so this run holds the offer back
step_pipeline_timeout_sweep_stops.src := step_pipeline_timeout.m
step_pipeline_timeout_sweep_stops.sed := $(no_corruption) $(two_lookups) \
  -e 's/^  WAIT_STRAIGHT: false;/  WAIT_STRAIGHT: true;/' -e 's/^  SWEEP_STOPS: false;/  SWEEP_STOPS: true;/'
step_pipeline_timeout_sweep_stops.expect := deadlock

step_pipeline_timeout_no_urgent.src := step_pipeline_timeout.m
step_pipeline_timeout_no_urgent.sed := $(full_load_sizes) -e 's/^  URGENT_FIRST: true;/  URGENT_FIRST: false;/'
step_pipeline_timeout_no_urgent.expect := offer not handed over within its bound

step_pipeline_timeout_hold_ready.src := step_pipeline_timeout.m
step_pipeline_timeout_hold_ready.sed := $(full_load_sizes) -e 's/^  URGENT_FIRST: true;/  URGENT_FIRST: false;/' \
  -e 's/^  HOLD_READY: false;/  HOLD_READY: true;/'
step_pipeline_timeout_hold_ready.expect := offer not handed over within its bound

step_pipeline_timeout_wait_compare.src := step_pipeline_timeout.m
step_pipeline_timeout_wait_compare.sed := $(full_load_sizes) -e 's/^  WAIT_COMPARE: false;/  WAIT_COMPARE: true;/'
step_pipeline_timeout_wait_compare.expect := offer not handed over within its bound

.PHONY: all check counterexamples no-start-rule clean
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%
.DELETE_ON_ERROR:
all: check counterexamples

check: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(COUNTEREXAMPLES)))

no-start-rule: $(BUILD)/step_pipeline_no_start_rule.pass

$(BUILD)/%.m: $$($$*.src) | $(BUILD)
	sed -e '' $($*.sed) $< > $@
	$(if $($*.sed),! cmp -s $< $@)

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread


$(BUILD)/%.pass: $(BUILD)/$$*
	timeout $(TIME_LIMIT) /usr/bin/time -f 'run time %e s' $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$*.log; echo "$*: FAILED"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@grep -h 'states, .* rules fired\|run time' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	touch $@

$(BUILD)/%.fail: $(BUILD)/$$*
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q '$($*.expect)' $(BUILD)/$*.log
	@echo "$*: fails as kept: $($*.expect)"
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
