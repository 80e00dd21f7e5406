ifndef RTL_FILES
$(error checks/seeds.mk needs the design's variables: include it from the Makefile)
endif
include tools/seeds.mk

# SEED REGRESSION
# Every run of the design's description at every seed of SEEDS, in both
# simulators, with each entry's own seed replaced. It stays out of CI.
# SEED_JOBS bounds the cores in use, and a simulator whose run holds two
# threads gets half as many runs at once.
SEEDS ?= $(shell seq 1 20)
SEED_JOBS ?= 4
SEED_LIMIT_S ?= 60
SEED_DESIGN ?= $(DESIGN_JSON)
SEEDS_DIR := $(BUILD)/seeds

.PHONY: seeds seed-build seed-runs seed-table

seeds:
	rm -rf $(SEEDS_DIR) && mkdir -p $(SEEDS_DIR)
	python3 checks/seed_table.py plan --design $(SEED_DESIGN) --seeds "$(SEEDS)" --period-ns $(CLK_PERIOD_NS) \
	  --simulators "$(SEED_SIMULATORS)" --out $(SEEDS_DIR)
	python3 -c 'import json; d = json.load(open("$(SEED_DESIGN)")); \
	  print("\n".join($(SIM_MODELS_PY) + d["files"] + d["bench"]["files"]))' > $(SEEDS_DIR)/files.f
	start=$$(date +%s); \
	for simulator in $(SEED_SIMULATORS); do \
	  $(MAKE) --no-print-directory -s seed-build SEED_SIMULATOR=$$simulator \
	    || echo "build failed for $$simulator, see $(SEEDS_DIR)/$$simulator/build.log"; \
	  $(MAKE) --no-print-directory -s seed-runs SEED_SIMULATOR=$$simulator; \
	  echo "$$simulator done after $$(( $$(date +%s) - start )) s"; \
	done
	$(MAKE) --no-print-directory seed-table

seed-build:
	$(call seed_build.$(SEED_SIMULATOR),$(SEEDS_DIR)/$(SEED_SIMULATOR),$(SEEDS_DIR)/files.f,$(SEED_JOBS))

# The plan lists each simulator's logs, with the seed and plusargs of each.
ifneq ($(SEED_SIMULATOR),)
-include $(SEEDS_DIR)/$(SEED_SIMULATOR)/runs.mk
endif

seed-runs:
	jobs=$$(( $(SEED_JOBS) / $(SEED_RUN_THREADS.$(SEED_SIMULATOR)) )); \
	$(MAKE) --no-print-directory -s -j $$(( jobs > 0 ? jobs : 1 )) seed-logs SEED_SIMULATOR=$(SEED_SIMULATOR)

.PHONY: seed-logs
seed-logs: $(SEED_LOGS)

# A run that fails, hangs or crashes leaves its exit status beside its log
# and never stops the others. timeout exits 124 at the limit.
$(SEED_LOGS):
	status=0; \
	timeout -k 10 $(SEED_LIMIT_S) $(call seed_run.$(SEED_SIMULATOR),$(SEEDS_DIR)/$(SEED_SIMULATOR),$(SEEDS_DIR)/files.f,$(SEED),$(SEED_PLUSARGS)) \
	  > $@ 2>&1 || status=$$?; \
	echo $$status > $@.status

seed-table:
	python3 checks/seed_table.py table --out $(SEEDS_DIR) --limit-s $(SEED_LIMIT_S) \
	  $(foreach simulator,$(SEED_SIMULATORS),--own-lines '$(simulator)=$(SEED_OWN_LINES.$(simulator))')
