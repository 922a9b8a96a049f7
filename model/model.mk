# Protocol models

MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE := $(patsubst %/,%,$(dir $(MODEL_MAKEFILE)))
MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 600
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads 2 --value-type int32_t --pack-state off --deadlock-detection stuck

# Each mutant breaks one rule and names, as an extended regular expression, the errors that the model
# may then report. The search runs in two threads, so which violation is met first can vary.
define MODEL_MUTANTS
messages;FILTER_OLD_ACKS=false;base never passes an unreceived packet|acknowledged packets were received
messages;DISCARD_STALE=false;retransmission rewrites the tag of another PSN
messages;MARK_RETRANSMISSIONS=false;packet declared lost (while a copy is in flight|after it was received)
messages;TIMER=false;deadlock
pipeline;SNOOP_WRITES=false FIRST_SCENARIO=4 LAST_SCENARIO=4;unknown [a-z ]+ (used|written)|differs from the sequential rules
pipeline;FORWARD_RETRANSMISSION_TAGS=true FIRST_SCENARIO=2 LAST_SCENARIO=2;differs from the sequential rules
endef
export MODEL_MUTANTS

# Generate, compile and run the verifier of $(1), which must report the error $(2) when one is given
define model_check
	@command -v rumur > /dev/null || { echo "model: installing rumur"; apt-get install -y -qq rumur > /dev/null; }
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@echo "model: generating and compiling $(1)"
	@rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m \
	  > $(MODEL_BUILD)/$(1).build.log 2>&1 || { cat $(MODEL_BUILD)/$(1).build.log; exit 1; }
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread \
	  >> $(MODEL_BUILD)/$(1).build.log 2>&1 || { cat $(MODEL_BUILD)/$(1).build.log; exit 1; }
	@echo "model: checking $(1), at most $(MODEL_TIMEOUT) s"
	@rm -f $(MODEL_BUILD)/$(1).status
	@( timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1); echo $$? > $(MODEL_BUILD)/$(1).status ) \
	  | tee $(MODEL_BUILD)/$(1).log \
	  | awk '/states explored/ { if (++count % 50 == 0) { sub(",", "", $$7); print "  " $$3 " states after " $$7; fflush() } } \
	         /trying to prove/ { print "  proving the liveness property"; fflush() } \
	         /further liveness/ { if (++proved % 20 == 0) { print "  " $$(NF - 1) " states left to prove"; fflush() } }'
	@status=$$(cat $(MODEL_BUILD)/$(1).status 2>/dev/null || echo missing); \
	summary=$$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ -z "$(2)" ]; then \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1) passed: $$summary"; \
	  else \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$(1).log | head -n 4; \
	    echo "model: $(1) FAILED with status $$status, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ "$$status" != 0 ] && [ "$$status" != 124 ] \
	  && grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -qE '$(2)'; then \
	  echo "model: $(1) reported an expected error: $$(grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -oE '$(2)' | head -n 1)"; \
	else \
	  echo "model: $(1) FAILED: status $$status without the error \"$(2)\", see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: model model-messages model-pipeline model-mutants

model: model-messages model-pipeline model-mutants

model-messages model-pipeline: model-%:
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$*.m $(MODEL_BUILD)/$*.m
	$(call model_check,$*,)

model-mutants:
	@mkdir -p $(MODEL_BUILD)
	@index=0; printf '%s\n' "$$MODEL_MUTANTS" | while IFS=';' read -r source settings expected; do \
	  index=$$((index + 1)); name=$$source-mutant-$$index; \
	  cp $(MODEL_SOURCE)/$$source.m $(MODEL_BUILD)/$$name.m; \
	  for setting in $$settings; do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    grep -q "^  $$constant: " $(MODEL_BUILD)/$$name.m \
	      || { echo "model: $$source has no constant $$constant"; exit 1; }; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_BUILD)/$$name.m; \
	  done; \
	  echo "model: mutant $$index of $$source sets $$settings"; \
	  $(MAKE) --no-print-directory -f $(MODEL_MAKEFILE) model-run MODEL_RUN="$$name" MODEL_EXPECT="$$expected" \
	    MODEL_BUILD=$(MODEL_BUILD) MODEL_TIMEOUT=$(MODEL_TIMEOUT) MODEL_CC=$(MODEL_CC) \
	    || exit 1; \
	done

.PHONY: model-run
model-run:
	$(call model_check,$(MODEL_RUN),$(MODEL_EXPECT))
