# Protocol models

MODEL_BUILD := build/model
MODEL_SECONDS := 300
RUMUR_OPTIONS := --threads 1 --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11

# The base revision's form of a model: the write upgrade switched off, and the
# upgrade's cover points removed because that form cannot reach them
BASE_FORM := -e 's/^( *UPGRADE: ).*;/\1false;/' -e '/^ *cover "upgrade: /d'

# Generate, compile and run one model: $(1) name, $(2) source, $(3) log.
# The verifier's exit status, its summary line and the time limit all count.
define run_model
mkdir -p $(MODEL_BUILD)
command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
rumur $(RUMUR_OPTIONS) --output $(MODEL_BUILD)/$(1).c $(2)
cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(3) 2>&1 || status=$$?; \
echo "model $(1):"; \
grep -E "states, .* rules fired|cover .* not hit|failed|deadlock|violated|No error found" $(3); \
if [ $$status -eq 124 ]; then echo "model $(1): no result within $(MODEL_SECONDS) s"; fi; test $$status -eq 0
grep -q "No error found" $(3)
endef

# Write the base form of model $(1) and check that the switch took effect
define base_form
mkdir -p $(MODEL_BUILD)
sed -E $(BASE_FORM) model/fbs_$(1).m > $(MODEL_BUILD)/base_$(1).m
grep -Eq "^ *UPGRADE: false;" $(MODEL_BUILD)/base_$(1).m || { echo "model: no UPGRADE switch in $(1)"; exit 1; }
endef

.PHONY: model model-fail

model:
	$(call run_model,messages,model/fbs_messages.m,$(MODEL_BUILD)/messages.log)
	$(call base_form,messages)
	$(call run_model,messages_base,$(MODEL_BUILD)/base_messages.m,$(MODEL_BUILD)/messages_base.log)
	$(call run_model,pipeline,model/fbs_pipeline.m,$(MODEL_BUILD)/pipeline.log)
	$(call base_form,pipeline)
	$(call run_model,pipeline_base,$(MODEL_BUILD)/base_pipeline.m,$(MODEL_BUILD)/pipeline_base.log)

# Each rule switched to a rejected form must give its counterexample. The
# cases run on the revision's form, with the write upgrade.
MODEL_BAD := \
  messages:ENABLE_WHILE_ENABLED:true:older.run.of.that.tag \
  messages:DRAIN_BEFORE_ENABLE:false:older.run.of.that.tag \
  messages:ISSUED_RECORD:false:has.not.issued \
  messages:QUEUE_SLOTS:1:deadlock \
  messages:HELD_KEEPS_TAG:false:table.entry.under.a.free.tag \
  messages:ONE_UPGRADE_AT_A_TIME:false:older.run.of.that.tag \
  messages:FIRST_HELD_ONLY:false:write.fault.replayed.onto.a.read-only.mapping \
  messages:SINGLE_PAGE_UPGRADE:false:not.held.under.its.tag \
  pipeline:PENDING_UPDATES:1:without.a.pending.update \
  pipeline:SEARCH_AFTER_WRITE:false:tag.in.two.runs \
  pipeline:UPGRADE_SLOT:false:descriptor.queue.overflow \
  pipeline:HOLD_ON_WRITE_JOIN:false:write.fault.replayed.onto.a.read-only.mapping \
  pipeline:CLEAR_FREES_JOINS:false:joined.fault.gets.no.replay \
  pipeline:UPGRADE_CLEARED_PER_WALK:false:upgrade.map-done.does.not.replay.its.page \
  pipeline:CLEAR_SKIP_RETURNS:false:replay.place.reserved.without.a.clear \
  pipeline:YOUNGEST_STATE:false:write.fault.replayed.onto.a.read-only.mapping \
  pipeline:HOLD_WRITES_STATE:false:neither.held.nor.released

model-fail:
	mkdir -p $(MODEL_BUILD)
	for case in $(MODEL_BAD); do \
	  model=$${case%%:*}; rest=$${case#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; expected=$${rest#*:}; \
	  sed -E "s/^( *$$name: ).*;/\1$$value;/" model/fbs_$$model.m > $(MODEL_BUILD)/bad_$$name.m; \
	  cmp -s model/fbs_$$model.m $(MODEL_BUILD)/bad_$$name.m && { echo "model-fail: $$name not found"; exit 1; }; \
	  rumur $(RUMUR_OPTIONS) --output $(MODEL_BUILD)/bad_$$name.c $(MODEL_BUILD)/bad_$$name.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/bad_$$name $(MODEL_BUILD)/bad_$$name.c -lpthread || exit 1; \
	  if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/bad_$$name > $(MODEL_BUILD)/bad_$$name.log 2>&1; then \
	    echo "model-fail: $$name=$$value passed"; exit 1; \
	  fi; \
	  grep -Eq "$$expected" $(MODEL_BUILD)/bad_$$name.log || { echo "model-fail: $$name=$$value failed otherwise"; exit 1; }; \
	  echo "model-fail: $$name=$$value gives the expected counterexample"; \
	done
