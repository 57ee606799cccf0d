MODEL_DIR := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300

# a nonzero value switches on one deliberately wrong rule, listed at the BUG constant of each model
MESSAGES_BUG ?= 0
PIPELINE_BUG ?= 0
MESSAGES_ALL ?= 0

PIPELINE_ALL := rpq_pipeline_queue rpq_pipeline_misses rpq_pipeline_announce \
  rpq_pipeline_rtl_queue rpq_pipeline_rtl_misses rpq_pipeline_rtl_announce rpq_pipeline_rtl_requeue \
  rpq_pipeline_rtl_chain

# a subset of the pipeline runs, for example one run with a deliberate fault
PIPELINE_RUNS ?= $(PIPELINE_ALL)

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# model_source: name, source, constant settings as NAME=VALUE
# Every setting must match one constant line of the source, so a renamed constant fails instead of being ignored.
define model_source
	@command -v $(RUMUR) > /dev/null || { echo "$(1): $(RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@cp $(2) $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: [0-9]*;$$" $(MODEL_DIR)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;$$/  $$name: $$value;/" $(MODEL_DIR)/$(1).m; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
endef

# model_compile: names; the verifiers compile side by side, and any failure stops the target
define model_compile
	@pids=""; for name in $(1); do \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

# model_check: name; a time-out, an error or a missing summary fails
define model_check
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	  summary=$$(grep -h "states, " $(MODEL_DIR)/$(1).log | tr -s ' \t' ' '); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): pass,$$summary"; \
	  else \
	    echo "$(1): FAIL (exit $$status),$$summary"; \
	    grep -h -A2 "error trace for" $(MODEL_DIR)/$(1).log | tail -n 1; \
	    echo "$(1): trace in $(MODEL_DIR)/$(1).log"; \
	    exit 1; \
	  fi
endef

model-messages:
	$(call model_source,rpq_messages,model/rpq_messages.m,BUG=$(MESSAGES_BUG) ALL_PROGRAMS=$(MESSAGES_ALL))
	$(call model_compile,rpq_messages)
	$(call model_check,rpq_messages)

# pipeline_source and pipeline_check: name and constant settings, with the run made only when PIPELINE_RUNS names it
pipeline_source = $(if $(filter $(1),$(PIPELINE_RUNS)),$(call model_source,$(1),model/rpq_pipeline.m,BUG=$(PIPELINE_BUG) $(2)))
pipeline_check = $(if $(filter $(1),$(PIPELINE_RUNS)),$(call model_check,$(1)))

# Each pipeline configuration runs under the model's own requeue rule and under the RTL's: five new rows with no
# second miss, four new rows with one, and three new rows issued at any time without the space stall, so that new
# issue meets replays in a queue of three rows. The requeue run takes the RTL's rule only, with three new rows
# from row 1, one row marked again, no space stall and a starvation limit of 1. The chain run takes the RTL's rule
# with four rows, one miss slot and one issue slot, so that four rows fit in five minutes, and a scheduler that idles
# at most five cycles.
model-pipeline:
	@[ -n "$(strip $(PIPELINE_RUNS))" ] || { echo "model-pipeline: PIPELINE_RUNS names no run"; exit 1; }
	@for run in $(PIPELINE_RUNS); do \
	  case " $(PIPELINE_ALL) " in *" $$run "*) ;; *) echo "model-pipeline: no run $$run"; exit 1;; esac; \
	done
	$(call pipeline_source,rpq_pipeline_queue,ISSUES=5 MISSES=0)
	$(call pipeline_source,rpq_pipeline_misses,)
	$(call pipeline_source,rpq_pipeline_announce,ISSUES=3 REMARKS=0 MISSES=0 SPACE=0 FREE_ISSUE=1)
	$(call pipeline_source,rpq_pipeline_rtl_queue,RTL_RULES=1 ISSUES=5 MISSES=0)
	$(call pipeline_source,rpq_pipeline_rtl_misses,RTL_RULES=1)
	$(call pipeline_source,rpq_pipeline_rtl_announce,RTL_RULES=1 ISSUES=3 REMARKS=0 MISSES=0 SPACE=0 FREE_ISSUE=1)
	$(call pipeline_source,rpq_pipeline_rtl_requeue,RTL_RULES=1 FIRST_ROW=1 LIMIT=1 ISSUES=3 MISSES=0 SPACE=0 FREE_ISSUE=1)
	$(call pipeline_source,rpq_pipeline_rtl_chain,RTL_RULES=1 ROWS=4 SLOTS=1 ISSUE=1 LIMIT=1 ISSUES=4 MISSES=0 SPACE=0 GAP=5)
	$(call model_compile,$(PIPELINE_RUNS))
	$(call pipeline_check,rpq_pipeline_queue)
	$(call pipeline_check,rpq_pipeline_misses)
	$(call pipeline_check,rpq_pipeline_announce)
	$(call pipeline_check,rpq_pipeline_rtl_queue)
	$(call pipeline_check,rpq_pipeline_rtl_misses)
	$(call pipeline_check,rpq_pipeline_rtl_announce)
	$(call pipeline_check,rpq_pipeline_rtl_requeue)
	$(call pipeline_check,rpq_pipeline_rtl_chain)
