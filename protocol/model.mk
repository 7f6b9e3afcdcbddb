# Murphi models of the bank protocol, checked with rumur

PROTOCOL_BUILD := build/protocol
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

messages_DEADLOCK := stuck
pipeline_DEADLOCK := off

# Constants that turn off one fix each; every such run must find an error
messages_VARIANTS := PER_LEVEL_HOLD GRANT_ON_LIVE RESERVE_RESPONSE TOP_LEAVES_RESET_LAST
pipeline_VARIANTS := CLAIM_BYPASS VALID_BYPASS TAG_WRITE_BESIDE_FILL WAKE_ON_RELEASE FILL_WAKE_ON_ENTRY

.PHONY: model model-variants

$(PROTOCOL_BUILD)/%: protocol/%.m
	mkdir -p $(PROTOCOL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) $< --output $@.c
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

model: $(PROTOCOL_BUILD)/messages $(PROTOCOL_BUILD)/pipeline
	for name in messages pipeline; do \
	  timeout $(MODEL_TIME_LIMIT) $(PROTOCOL_BUILD)/$$name > $(PROTOCOL_BUILD)/$$name.log 2>&1; \
	  grep -A2 'State Space Explored' $(PROTOCOL_BUILD)/$$name.log | tail -1 | sed "s/^[[:space:]]*/$$name: /"; \
	  grep -q 'No error found' $(PROTOCOL_BUILD)/$$name.log || { echo "$$name: FAIL"; exit 1; }; \
	  echo "$$name: PASS"; \
	done

# The variant runs must each report an error, to show that the checks can fail
model-variants:
	mkdir -p $(PROTOCOL_BUILD)/variants
	for name in messages pipeline; do \
	  case $$name in messages) list="$(messages_VARIANTS)"; deadlock=$(messages_DEADLOCK);; \
	                 pipeline) list="$(pipeline_VARIANTS)"; deadlock=$(pipeline_DEADLOCK);; esac; \
	  for constant in $$list; do \
	    base=$(PROTOCOL_BUILD)/variants/$${name}_$$constant; \
	    sed "s/^  $$constant: true;/  $$constant: false;/" protocol/$$name.m > $$base.m; \
	    rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock $$base.m --output $$base.c || exit 1; \
	    cc -std=c11 -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	    timeout $(MODEL_TIME_LIMIT) $$base > $$base.log 2>&1; \
	    if grep -q 'error(s) found' $$base.log; then \
	      echo "$$name $$constant off: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    else \
	      echo "$$name $$constant off: no error, FAIL"; exit 1; \
	    fi; \
	  done; \
	done
