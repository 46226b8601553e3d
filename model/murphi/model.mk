# MURPHI MODELS
# Run outside CI. Each verifier exits non-zero when it finds an error.

SHELL := /usr/bin/env bash
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_NAMES := messages pipeline
RUMUR_FLAGS := --deadlock-detection off --threads $(MODEL_THREADS)

.PHONY: model model-variants

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	for name in $(MODEL_NAMES); do \
	  echo "$$name"; \
	  if ! $(MODEL_BUILD)/$$name.bin >$(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -A 3 'error trace for' $(MODEL_BUILD)/$$name.log || tail -n 20 $(MODEL_BUILD)/$$name.log; \
	    exit 1; \
	  fi; \
	  grep -E 'No error found|states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each switch (or pair joined by +) set to false must give the error named beside it (commas
# separate alternatives, because the threads can reach either trace first).
MODEL_VARIANTS := \
  messages:COUNT_AT_STEERING:return.of.another.page \
  messages:WAIT_HELD_BEAT:write.of.a.page.after.its.completion \
  messages:TOP_MASKS_TAKEN:second.CAS.of.one.page \
  messages:DISCARD_AT_ABORT:entry.released.while.its.CAS \
  messages:GRANT_PIN_TIMING:grant.taken.for.another.entry \
  messages:WAIT_ANSWER_AND_ACK:abort.unanswered,never.requested.its.CAS \
  pipeline:GRANT_PIN_TIMING:grant.taken.for.another.entry \
  pipeline:CPL_MASKS_TAKEN:completion.record.queued.twice \
  pipeline:ANSWERS_SERIALIZED:two.hits.in.one.abort.mask \
  pipeline:ISSUED_AT_LOAD+ANSWER_CHECKS_PORT:reported.dropped.while.its.CAS.went.out,acknowledge.for.an.entry.that.has.decided \
  pipeline:DECIDED_STOPS_COMPARE:released.with.an.abort.unanswered \
  pipeline:VALID_RUNS_FREE:stale.snoop

model-variants:
	mkdir -p $(MODEL_BUILD)/variants
	for variant in $(MODEL_VARIANTS); do \
	  IFS=: read -r name switches expect <<<"$$variant"; \
	  base=$(MODEL_BUILD)/variants/$$name.$$switches; \
	  cp model/murphi/$$name.m $$base.m; \
	  for switch in $${switches//+/ }; do \
	    sed -i -E "s/^(  $$switch: )true;/\1false;/" $$base.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base.bin $$base.c -lpthread; \
	  if $$base.bin >$$base.log 2>&1; then \
	    echo "$$name $$switches: no counterexample"; \
	    exit 1; \
	  fi; \
	  found=$$(grep -A 2 'error trace for' $$base.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  echo "$$name $$switches: $$found"; \
	  grep -qE "$${expect//,/|}" <<<"$$found" || exit 1; \
	done
