# Murphi models of the response protocol and the bank pipeline (outside CI)

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_BUILD := build/model

.PHONY: model model-findings

# Copy a model into the build folder with some constants set, then generate
# and compile its verifier.
# $(1) run name, $(2) model file, $(3) NAME=VALUE settings
define model_build
	@command -v $(RUMUR) > /dev/null || \
	  { echo "$(RUMUR) not found: install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp model/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name:\) .*;/\1 $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$(1).m || \
	    { echo "$(1): model/$(2).m has no constant $$name" >&2; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run a verifier that must find no error.
define model_check
	$(call model_build,$(1),$(2),$(3))
	@$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	size=$$(grep -A2 '^State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	verdict=$$(grep -A2 '^Status' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	printf '%-18s %s %s\n' $(1) "$$size" "$$verdict"; \
	if [ $$status -ne 0 ] || [ "$$verdict" != "No error found." ]; then \
	  echo "$(1): see $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	fi
endef

# Run a verifier on the specification as written, which must find the given
# error. The rules of its trace go to NAME.trace.
define model_finding
	$(call model_build,$(1),$(2),$(3))
	@$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	grep '^Rule ' $(MODEL_BUILD)/$(1).log > $(MODEL_BUILD)/$(1).trace; \
	if grep -q '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  printf '%-26s found "%s" in %s steps\n' $(1) '$(4)' $$(wc -l < $(MODEL_BUILD)/$(1).trace); \
	else \
	  echo "$(1): expected error not found, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	fi
endef

model:
	$(call model_check,rru_messages,rru_messages,)
	$(call model_check,rru_pipeline,rru_pipeline,)
	$(call model_check,rru_pipeline_2tags,rru_pipeline,TAG_COUNT=2 EVERY_RESPONSE=false)

model-findings:
	$(call model_finding,rru_messages_reuse,rru_messages,REUSE_RULE=false,response of an earlier request placed in the new one)
	$(call model_finding,rru_pipeline_error,rru_pipeline,ERROR_IN_ROW=false,error status differs from the reference)
