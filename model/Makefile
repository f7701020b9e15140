SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

MODELS := tag_protocol pyramid_publish

# broken variants: model, constant set to false, expected error
ungated_request.model := tag_protocol
ungated_request.constant := GATE_QUALIFIES_VALID
ungated_request.expect := tag outstanding twice

hub_kept_over_reset.model := tag_protocol
hub_kept_over_reset.constant := HUB_RESET_WITH_CORE
hub_kept_over_reset.expect := response only during a readout

early_publish.model := pyramid_publish
early_publish.constant := PUBLISH_AFTER_WRITE
early_publish.expect := snapshot claims only written blocks

no_reserved_slot.model := pyramid_publish
no_reserved_slot.constant := RESERVE_SLOT
no_reserved_slot.expect := pyramid read data lost

early_end.model := pyramid_publish
early_end.constant := END_WAITS_FOR_READS
early_end.expect := pyramid data with no readout

VARIANTS := ungated_request hub_kept_over_reset early_publish \
            no_reserved_slot early_end

.PHONY: all broken clean $(MODELS:%=check-%) $(VARIANTS:%=broken-%)
.SECONDARY:

all: $(MODELS:%=check-%)

broken: $(VARIANTS:%=broken-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or a missing summary fails like a counterexample
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@start=$$(date +%s.%N); \
	status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  sed -n '/error trace/,/End of the error trace/p;/violated/p' $(BUILD)/$*.log | head -40; \
	  echo "$*: FAIL (exit $$status), log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	states=$$(sed -n 's/^\s*\([0-9]*\) states, .* rules fired.*/\1/p' $(BUILD)/$*.log); \
	printf '%s: pass, %s states, %.1f s\n' $* $$states $$seconds

# each variant must stop on its own expected error, not on another one
$(VARIANTS:%=broken-%): broken-%: | $(BUILD)
	sed 's/$($*.constant): true;/$($*.constant): false;/' $($*.model).m \
	  > $(BUILD)/broken_$*.m
	grep -q '$($*.constant): false;' $(BUILD)/broken_$*.m
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $(BUILD)/broken_$*.c \
	  $(BUILD)/broken_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/broken_$* $(BUILD)/broken_$*.c -lpthread
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/broken_$* \
	  > $(BUILD)/broken_$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*.expect)' $(BUILD)/broken_$*.log; then \
	  echo "$*: expected counterexample '$($*.expect)' not found (exit $$status)"; \
	  exit 1; \
	fi; \
	steps=$$(grep -c '^Rule .* fired\.$$' $(BUILD)/broken_$*.log); \
	echo "$*: counterexample '$($*.expect)' after $$steps steps"

clean:
	rm -rf $(BUILD)
