BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS ?= 4
LIMIT := 300

RUMURFLAGS := --deadlock-detection stuck --colour off
MODELS := lifecycle pipeline

.PHONY: all check broken clean tools
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD)/%.pass)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD) tools
	$(RUMUR) $(RUMURFLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo "$*: FAILED"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@grep "cover" $(BUILD)/$*.log
	@echo "$*: $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tr -s ' \t' ' ')"
	@touch $@

# Each broken target plants one fault by setting a design-rule constant and
# must be refused by the checker with the named error. A single thread keeps
# the breadth-first search, and so the first error found, repeatable. The
# bubble is needed only for streams that write more ID words than there are
# copies, so no-bubble also turns the copies off for reads.

define broken
broken: $(BUILD)/broken-$(1).fail

$(BUILD)/broken-$(1).fail: $(2).m | $(BUILD) tools
	@rm -f $$@
	sed -e 's/^  $(3): [0-9]*;/  $(3): $(4);/' $(if $(6),-e 's/^  $(firstword $(6)): [0-9]*;/  $(firstword $(6)): $(lastword $(6));/') $$< > $(BUILD)/broken-$(1).m
	@! cmp -s $$< $(BUILD)/broken-$(1).m || { echo "broken-$(1): $(3) was not changed"; exit 1; }
	$(RUMUR) $(RUMURFLAGS) --threads 1 --output $(BUILD)/broken-$(1).c $(BUILD)/broken-$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/broken-$(1).bin $(BUILD)/broken-$(1).c -lpthread
	@! timeout $(LIMIT) $(BUILD)/broken-$(1).bin > $(BUILD)/broken-$(1).log 2>&1 \
	  || { echo "broken-$(1): checker found no error"; exit 1; }
	@grep -qF '$(5)' $(BUILD)/broken-$(1).log \
	  || { grep -A2 "error trace for" $(BUILD)/broken-$(1).log; echo "broken-$(1): wrong error"; exit 1; }
	@echo "broken-$(1): refused with \"$(5)\""
	@touch $$@
endef

$(eval $(call broken,late-record,lifecycle,LATE_DROP,0,bound path message for an inactive slot))
$(eval $(call broken,copy-gate,lifecycle,COPY_GATE,0,completion before every shard of the query reported))
$(eval $(call broken,idle-clear,lifecycle,IDLE_WAITS_CLEAR,0,bound path message of an earlier query))
$(eval $(call broken,copy-loader,lifecycle,COPY_WAITS_LOADER,0,deadlock))
$(eval $(call broken,no-forward,pipeline,FORWARD,0,row taken in cycle 1 differs from the reference))
$(eval $(call broken,wrong-forward,pipeline,FORWARD,2,row taken in cycle 1 differs from the reference))
$(eval $(call broken,no-bubble,pipeline,BUBBLE,0,re-rank ID read starved,COPY_READ 0))
$(eval $(call broken,copy-write,pipeline,COPY_WRITE,0,ID word differs from the reference))
$(eval $(call broken,copy-match,pipeline,COPY_MATCH,0,ID word differs from the reference))
$(eval $(call broken,copy-evict,pipeline,COPY_EVICT,0,ID word differs from the reference))

clean:
	rm -rf $(BUILD)
