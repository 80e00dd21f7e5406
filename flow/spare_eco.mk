# FUNCTIONAL ECO ON SPARE CELLS
# The change of eco/relu is made on a copy of the frozen sources, which is
# synthesized with the base's script and settings. The planner finds the
# nets of the change in the signed-off base by simulation and proof, and
# the ECO script moves pin connections of spare cells onto them and routes
# the changed nets again. Its result is a layout variant of its own.
RELU_DIR       := build/relu
RELU_SOURCE    := $(RELU_DIR)/src
RELU_SYNTH_DIR := $(RELU_DIR)/synth
RELU_NETLIST   := $(RELU_SYNTH_DIR)/scu.v
RELU_PATCHES    = $(sort $(wildcard eco/relu/*.patch))
RELU_RECIPE    := eco/relu/changes.json
RELU_VARIANT   := relu
RELU_START      = $(ECO_RESULTS)
RELU_RESULTS    = $(LAYOUT_WORK)/results/asap7/scu/$(RELU_VARIANT)
RELU_REPORTS    = $(LAYOUT_WORK)/reports/asap7/scu/$(RELU_VARIANT)
RELU_LOGS       = $(LAYOUT_WORK)/logs/asap7/scu/$(RELU_VARIANT)
RELU_SOLVER    ?= z3

.PHONY: relu-copy relu-synth relu-plan relu-eco relu-finish

# The copy holds what the patches change, and its design description names
# its own files, which sign-off reads from the project's root.
relu-copy:
	rm -rf $(RELU_SOURCE) && mkdir -p $(RELU_SOURCE)
	cp -r design.json rtl tb model tests sim doc $(RELU_SOURCE)/
	for patch in $(RELU_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(RELU_SOURCE) < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/copy_design.py --design $(RELU_SOURCE)/design.json --prefix $(RELU_SOURCE)

relu-synth: relu-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RELU_SYNTH_DIR) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(RELU_SOURCE)/design.json"))["files"]))')"

relu-plan:
	for file in $(RELU_START)/6_final.v $(RELU_START)/6_final.def $(RELU_NETLIST) $(RELU_RECIPE); do \
	  test -f $$file || { echo "ECO FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(RELU_REPORTS) && mkdir -p $(RELU_REPORTS)/solver
	python3 flow/eco_patch.py --base $(RELU_START)/6_final.v --base-def $(RELU_START)/6_final.def \
	  --patched $(RELU_NETLIST) --recipe $(RELU_RECIPE) --liberty $(LAYOUT_SLOW_LIBS) --solver $(RELU_SOLVER) \
	  --work $(RELU_REPORTS)/solver --plan $(RELU_REPORTS)/eco_plan.tcl --report $(RELU_REPORTS)/eco_plan.rpt \
	  > $(RELU_REPORTS)/eco_plan.log 2>&1 || { tail -n 20 $(RELU_REPORTS)/eco_plan.log; exit 1; }
	grep -E '^(proof|simulation|ECO PLAN)' $(RELU_REPORTS)/eco_plan.log

relu-eco: relu-plan
	rm -rf $(RELU_RESULTS) $(RELU_LOGS) && mkdir -p $(RELU_RESULTS) $(RELU_LOGS)
	cp $(RELU_START)/1_2_yosys.v $(RELU_START)/1_2_yosys.sdc $(RELU_RESULTS)/
	ECO_PLAN=$(RELU_REPORTS)/eco_plan.tcl ECO_START_DB=$(RELU_START)/6_final.odb ECO_SDC=$(ECO_SDC) \
	ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" \
	ECO_RC=$(LAYOUT_PLATFORM)/setRC.tcl ECO_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	ECO_RESULTS=$(RELU_RESULTS) ECO_REPORTS=$(RELU_REPORTS) \
	$(OPENROAD_EXE) -threads 8 -exit $(LAYOUT_ROOT)/flow/eco_spares.tcl > $(RELU_LOGS)/eco.log 2>&1 \
	  || { tail -n 30 $(RELU_LOGS)/eco.log; echo "ECO FAIL: see $(RELU_LOGS)/eco.log"; exit 1; }
	grep -E 'FLW-09(66|70|71|74)' $(RELU_LOGS)/eco.log
	cp $(RELU_RESULTS)/6_1_fill.sdc $(RELU_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory relu-finish LAYOUT_VARIANT=$(RELU_VARIANT)
	python3 $(LAYOUT_ROOT)/flow/spare_changes.py --start $(RELU_START)/6_final.def --final $(RELU_RESULTS)/6_final.def \
	  --destroyed $(RELU_REPORTS)/eco_nets.txt --spares $(RELU_REPORTS)/eco_spares.txt \
	  --endpoints $(RELU_REPORTS)/eco_slack.tsv $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --out $(RELU_REPORTS)/eco_changes.rpt
	sed -n '1,/^$$/p' $(RELU_REPORTS)/eco_changes.rpt

relu-finish:
	test "$(LAYOUT_VARIANT)" = "$(RELU_VARIANT)" || { echo "ECO FAIL: relu-finish runs on LAYOUT_VARIANT=$(RELU_VARIANT) only"; exit 1; }
	$(LAYOUT_FLOW) do-6_report do-gds
	test -f $(LAYOUT_RESULTS)/6_final.gds
