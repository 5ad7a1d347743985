# Murphi models of the replay checker

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT   ?= 300
RUMUR   := rumur --threads $(THREADS) --deadlock-detection stuck --value-type int32_t
CC_OPTS := -O2 -mcx16

MESSAGES := $(CURDIR)/replay_messages.m
PIPELINE := $(CURDIR)/replay_pipeline.m

# variant name and the constant edits that make it
VARIANTS := messages bug1 bug2 bug3 bug4 progress pipeline
messages_EDIT := -e ''
bug1_EDIT     := -e 's/^  BUG      : 0;/  BUG      : 1;/' -e 's/^  FAULTS   : 1;/  FAULTS   : 0;/'
bug2_EDIT     := -e 's/^  BUG      : 0;/  BUG      : 2;/' -e 's/^  FAULTS   : 1;/  FAULTS   : 0;/'
bug3_EDIT     := -e 's/^  BUG      : 0;/  BUG      : 3;/' -e 's/^  FAULTS   : 1;/  FAULTS   : 0;/'
bug4_EDIT     := -e 's/^  BUG      : 0;/  BUG      : 4;/' -e 's/^  FAULTS   : 1;/  FAULTS   : 0;/'
progress_EDIT := -e 's/^  FAULTS   : 1;/  FAULTS   : 0;/' -e 's/^  PROGRESS : false;/  PROGRESS : true;/'
pipeline_EDIT := -e ''

.PHONY: model clean $(VARIANTS)

model: $(VARIANTS)
	@echo "models: all variants passed, results in $(BUILD)/results.txt"

$(BUILD):
	mkdir -p $@

# generate, compile and run one variant; a time-out, an error or a missed
# bug cover fails the target
define variant
$(1): | $(BUILD)
	@echo "model $(1): generating"
	sed $$($(1)_EDIT) $(2) > $(BUILD)/$(1).m
	$(RUMUR) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	gcc $(CC_OPTS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model $(1): running (limit $(LIMIT) s)"
	@start=$$$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(BUILD)/$(1).log | tail -1 | tr -dc 0-9); \
	echo "$(1): exit $$$$status, $$$$states states, $$$$seconds s" | tee -a $(BUILD)/results.txt; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "model $(1): FAILED, see $(BUILD)/$(1).log"; exit 1; fi; \
	case $(1) in bug*) grep -q 'cover "sender bug flagged" hit [1-9]' $(BUILD)/$(1).log || \
	  { echo "model $(1): FAILED, bug never flagged"; exit 1; } ;; esac; \
	echo "model $(1): passed"
endef

$(foreach v,messages bug1 bug2 bug3 bug4 progress,$(eval $(call variant,$(v),$(MESSAGES))))
$(eval $(call variant,pipeline,$(PIPELINE)))

clean:
	rm -rf $(BUILD)
