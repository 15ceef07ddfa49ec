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
