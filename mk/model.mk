# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Planted bugs, selected by the BUG constant of each model, and the finding
# that each one must give
MODEL_BAD := mfe_pipeline-1 mfe_pipeline-2 mfe_pipeline-3 mfe_pipeline-4 mfe_pipeline-5 mfe_pipeline-6 mfe_pipeline-7 \
             mfe_message-1 mfe_message-2 mfe_message-3 mfe_message-4 mfe_message-5 mfe_message-6
FINDING_mfe_pipeline-1 := bank read and written at one edge
FINDING_mfe_pipeline-2 := beat read before it was written
FINDING_mfe_pipeline-3 := line reused while a copy is owed
FINDING_mfe_pipeline-4 := copy out of order or duplicated
FINDING_mfe_pipeline-5 := push into a full queue
FINDING_mfe_pipeline-6 := every owed copy can be delivered
FINDING_mfe_pipeline-7 := two heads win one bank
FINDING_mfe_message-1 := beat read before it was written
FINDING_mfe_message-2 := limit changed while the core sampled it
FINDING_mfe_message-3 := first beat while the engine expects a second
FINDING_mfe_message-4 := credits in use never exceed the limit
FINDING_mfe_message-5 := credits in use never exceed the limit
FINDING_mfe_message-6 := every owed copy is delivered and every credit comes home

# Generate, compile and run one checker: $(1) model, $(2) source, $(3) label.
define run_checker
	@command -v rumur > /dev/null || { echo "model $(3): installing rumur"; apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	@command -v rumur > /dev/null || { echo "model $(3): FAIL, rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(dir $(MODEL_BUILD)/$(1))
	@echo "model $(3): generating the checker"
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2)
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(3): checking, log in $(MODEL_BUILD)/$(1).log"
endef

# Print the checker's first finding from a log.
model_finding = awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit } /violated|not hit/ { sub(/^[ \t]+/, ""); print; exit }' $(1)

# Run one clean model and fail on any finding: $(1) model, $(2) source.
define check_model
	$(call run_checker,$(1),$(2),$(1))
	@start=$$(date +%s); \
	if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): PASS in $$(( $$(date +%s) - start )) s, $$(grep -A2 '^State Space' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^\s*//')"; \
	else \
	  echo "model $(1): FAIL, $$($(call model_finding,$(MODEL_BUILD)/$(1).log))"; \
	  exit 1; \
	fi
endef

# Plant bug $(2) in model $(1) and require the checker to find it.
define check_bad_model
	@mkdir -p $(MODEL_BUILD)/bad
	sed 's/^  BUG: 0;/  BUG: $(2);/' $(MODEL_SOURCE)/$(1).m > $(MODEL_BUILD)/bad/$(1)_bug$(2).m
	@grep -q '^  BUG: $(2);' $(MODEL_BUILD)/bad/$(1)_bug$(2).m
	$(call run_checker,bad/$(1)_bug$(2),$(MODEL_BUILD)/bad/$(1)_bug$(2).m,$(1) bug $(2))
	@if $(MODEL_BUILD)/bad/$(1)_bug$(2) > $(MODEL_BUILD)/bad/$(1)_bug$(2).log 2>&1; then \
	  echo "model $(1) bug $(2): FAIL, the checker found nothing"; \
	  exit 1; \
	fi; \
	finding="$$($(call model_finding,$(MODEL_BUILD)/bad/$(1)_bug$(2).log))"; \
	case "$$finding" in \
	  *"$(FINDING_$(1)-$(2))"*) echo "model $(1) bug $(2): caught, $$finding" ;; \
	  *) echo "model $(1) bug $(2): FAIL, expected \"$(FINDING_$(1)-$(2))\", got \"$$finding\""; exit 1 ;; \
	esac
endef

.PHONY: model model-message model-pipeline model-free-pick model-bad

model: model-message model-pipeline

model-message:
	$(call check_model,mfe_message,$(MODEL_SOURCE)/mfe_message.m)

model-pipeline:
	$(call check_model,mfe_pipeline,$(MODEL_SOURCE)/mfe_pipeline.m)

# Let each bank pick any waiting line, which covers every pick rule.
model-free-pick:
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FREE_PICK: false;/  FREE_PICK: true;/' $(MODEL_SOURCE)/mfe_pipeline.m > $(MODEL_BUILD)/mfe_pipeline_free_pick.m
	@grep -q '^  FREE_PICK: true;' $(MODEL_BUILD)/mfe_pipeline_free_pick.m
	$(call check_model,mfe_pipeline_free_pick,$(MODEL_BUILD)/mfe_pipeline_free_pick.m)

model-bad: $(MODEL_BAD:%=model-bad-%)

model-bad-mfe_pipeline-%:
	$(call check_bad_model,mfe_pipeline,$*)

model-bad-mfe_message-%:
	$(call check_bad_model,mfe_message,$*)

# Each checker already runs $(MODEL_THREADS) threads.
.NOTPARALLEL: model model-bad
