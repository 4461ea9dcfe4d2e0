# MODEL CHECKING
# Included from the top Makefile and run outside CI. The pipeline model runs twice: as built
# (macro output used in the cycle it arrives) and with the output registered first. The second
# run has a 1-bit HEAD and SIZE, which keeps it under five minutes.

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

MODEL_RUNS := command_lifecycle qp_state_pipeline qp_state_pipeline_registered

MUTANTS_command_lifecycle            := 1 2 3 4 5 6 7
MUTANTS_qp_state_pipeline            := 2 4 5 6 7
MUTANTS_qp_state_pipeline_registered := 1 2 3 4 5 6 7

.PHONY: model model-mutants

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.bin)
	@for run in $(MODEL_RUNS); do \
	  echo "== $$run"; \
	  ./$(MODEL_BUILD)/$$run.bin > $(MODEL_BUILD)/$$run.log 2>&1 \
	    || { tail -60 $(MODEL_BUILD)/$$run.log; exit 1; }; \
	  sed -n '/^State Space Explored/,$$p' $(MODEL_BUILD)/$$run.log | grep -v '^$$'; \
	done

# Each mutant must end in a counterexample.
model-mutants: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)
	@for run in $(MODEL_RUNS); do \
	  case $$run in \
	    command_lifecycle) mutants="$(MUTANTS_command_lifecycle)";; \
	    qp_state_pipeline) mutants="$(MUTANTS_qp_state_pipeline)";; \
	    *) mutants="$(MUTANTS_qp_state_pipeline_registered)";; \
	  esac; \
	  for mutant in $$mutants; do \
	    base=$(MODEL_BUILD)/$$run.mutant$$mutant; \
	    sed "s/^  MUTANT : 0;/  MUTANT : $$mutant;/" $(MODEL_BUILD)/$$run.m > $$base.m; \
	    rumur --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	    if ./$$base.bin > $$base.log 2>&1; then \
	      echo "$$run mutant $$mutant: no counterexample"; exit 1; \
	    fi; \
	    echo "$$run mutant $$mutant: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  done; \
	done

$(MODEL_BUILD)/command_lifecycle.m: $(MODEL_DIR)/command_lifecycle.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/qp_state_pipeline.m: $(MODEL_DIR)/qp_state_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/qp_state_pipeline_registered.m: $(MODEL_DIR)/qp_state_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  READ_LATENCY : 1;/  READ_LATENCY : 2;/' -e 's/^  HEAD_LAST : 2;/  HEAD_LAST : 1;/' $< > $@
	grep -q '^  READ_LATENCY : 2;' $@
	grep -q '^  HEAD_LAST : 1;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
