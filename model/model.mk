# PROTOCOL MODELS

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
MESSAGES_VARIANT ?= 0
PIPELINE_VARIANT ?= 0

RUMUR ?= rumur
MODEL_CC ?= cc

# $(1) model, $(2) run name, $(3) VARIANT, $(4) CONFIG or empty
define model_run
	@mkdir -p $(MODEL_BUILD)
	@grep -q '^  VARIANT: 0;' model/$(1).m
	$(if $(4),@grep -q '^  CONFIG: 0;' model/$(1).m)
	sed -e 's/^  VARIANT: 0;/  VARIANT: $(3);/' $(if $(4),-e 's/^  CONFIG: 0;/  CONFIG: $(4);/') \
	  model/$(1).m > $(MODEL_BUILD)/$(2).m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(MODEL_BUILD)/$(2).summary; \
	grep -E 'states, [0-9]+ rules fired|cover ' $(MODEL_BUILD)/$(2).log | tee -a $(MODEL_BUILD)/$(2).summary; \
	if [ $$status -ne 0 ]; then \
	  sed -n '/error trace for/,/^Startstate/p; /violated/p' $(MODEL_BUILD)/$(2).log; \
	  echo "$(2): failed, trace in $(MODEL_BUILD)/$(2).log"; \
	  exit 1; \
	fi
endef

.PHONY: model model-messages model-placement model-horizon

# each run takes four threads, so the runs go one after another
.NOTPARALLEL: model
model: model-messages model-placement model-horizon

model-messages:
	$(call model_run,sbuf_messages,messages_v$(MESSAGES_VARIANT),$(MESSAGES_VARIANT),)

model-placement:
	$(call model_run,sbuf_pipeline,placement_v$(PIPELINE_VARIANT),$(PIPELINE_VARIANT),0)

model-horizon:
	$(call model_run,sbuf_pipeline,horizon_v$(PIPELINE_VARIANT),$(PIPELINE_VARIANT),1)
