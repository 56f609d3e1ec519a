# Murphi models of the context update slot and the egress ordering

BUILD ?= ../build/formal
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS ?= --deadlock-detection off

MODELS := ctx_slot egress_order

# model:CONSTANT=VALUE, each expected to give a counterexample
FAULTS := \
  ctx_slot:FAULT_USE_LOOKUP_HIT=true \
  ctx_slot:FAULT_SCAN_IGNORES_BUSY=true \
  ctx_slot:FAULT_BUSY_FROM_TAKE=true \
  ctx_slot:FAULT_MERGE_BEFORE_VERDICT=true \
  ctx_slot:FAULT_SCAN_MISSES_LATE_LOOKUP=true \
  ctx_slot:TABLE=1 \
  egress_order:FAULT_EARLY_RELEASE=true \
  egress_order:FAULT_COUNT_AT_HANDSHAKE=true \
  egress_order:FAULT_B_REGISTER_KEPT=true \
  egress_order:FAULT_W_ANY_ORDER=true \
  egress_order:FAULT_RELEASE_UNHELD=true \
  egress_order:PARTNER_RESET=false

.PHONY: all faults clean

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.log: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	$(BUILD)/$* > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'states,|error' $@

# The constant is set by rewriting its line in a copy of the model.
faults: | $(BUILD)
	@for fault in $(FAULTS); do \
	  model=$${fault%%:*}; setting=$${fault#*:}; \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  variant=$(BUILD)/$$model-$$name; \
	  sed "s/^\(  $$name:\) [^;]*;/\1 $$value;/" $$model.m > $$variant.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  if $$variant > $$variant.log 2>&1; then \
	    echo "$$model $$setting: no counterexample"; exit 1; \
	  fi; \
	  echo "$$model $$setting: $$(grep -m1 -E 'failed|read of undefined' $$variant.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
