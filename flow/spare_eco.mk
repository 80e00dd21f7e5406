# FUNCTIONAL ECO ON SPARE CELLS
# A change of metal alone lives in eco/CHANGE: patches to the frozen sources
# (RTL, model, bench, cases) and the planner's description, changes.json.
# The change is made on a copy of the sources, which is synthesized with the
# base's script and settings. The planner finds the nets of the change in
# the signed-off base by simulation and proof, and the ECO script moves pin
# connections of spare cells onto them and routes the changed nets again.
# Its result is a layout variant named after the change.
CHANGE         ?=
CHANGE_DIR      = $(BUILD)/change/$(CHANGE)
CHANGE_SOURCE   = $(CHANGE_DIR)/src
CHANGE_SYNTH    = $(CHANGE_DIR)/synth
CHANGE_NETLIST  = $(CHANGE_SYNTH)/scu.v
CHANGE_PATCHES  = $(sort $(wildcard eco/$(CHANGE)/*.patch))
CHANGE_RECIPE   = eco/$(CHANGE)/changes.json
CHANGE_VARIANT  = $(CHANGE)
CHANGE_START    = $(ECO_RESULTS)
CHANGE_RESULTS  = $(LAYOUT_WORK)/results/asap7/scu/$(CHANGE_VARIANT)
CHANGE_REPORTS  = $(LAYOUT_WORK)/reports/asap7/scu/$(CHANGE_VARIANT)
CHANGE_LOGS     = $(LAYOUT_WORK)/logs/asap7/scu/$(CHANGE_VARIANT)
CHANGE_SOLVER  ?= z3

.PHONY: change-check change-copy change-synth change-plan change-eco change-finish

change-check:
	test -n "$(CHANGE)" || { echo "ECO FAIL: give the change as CHANGE=name, for eco/name"; exit 1; }
	case "$(CHANGE)" in base|eco) echo "ECO FAIL: $(CHANGE) names a layout variant of the base"; exit 1;; esac
	test -f $(CHANGE_RECIPE) || { echo "ECO FAIL: $(CHANGE_RECIPE) is missing"; exit 1; }
	test -n "$(CHANGE_PATCHES)" || { echo "ECO FAIL: eco/$(CHANGE) holds no patch"; exit 1; }

# The copy holds what the patches change, and its design description names
# its own files, which sign-off reads from the project's root.
change-copy: change-check
	rm -rf $(CHANGE_SOURCE) && mkdir -p $(CHANGE_SOURCE)
	cp -r design.json rtl tb model tests sim doc $(CHANGE_SOURCE)/
	for patch in $(CHANGE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(CHANGE_SOURCE) < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/copy_design.py --design $(CHANGE_SOURCE)/design.json --prefix $(CHANGE_SOURCE)

change-synth: change-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(CHANGE_SYNTH) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(CHANGE_SOURCE)/design.json"))["files"]))')"

change-plan: change-check
	for file in $(CHANGE_START)/6_final.v $(CHANGE_START)/6_final.def $(CHANGE_NETLIST) $(CHANGE_RECIPE); do \
	  test -f $$file || { echo "ECO FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(CHANGE_REPORTS) && mkdir -p $(CHANGE_REPORTS)/solver
	python3 flow/eco_patch.py --base $(CHANGE_START)/6_final.v --base-def $(CHANGE_START)/6_final.def \
	  --patched $(CHANGE_NETLIST) --recipe $(CHANGE_RECIPE) --liberty $(LAYOUT_SLOW_LIBS) --solver $(CHANGE_SOLVER) \
	  --work $(CHANGE_REPORTS)/solver --plan $(CHANGE_REPORTS)/eco_plan.tcl --report $(CHANGE_REPORTS)/eco_plan.rpt \
	  > $(CHANGE_REPORTS)/eco_plan.log 2>&1 || { tail -n 20 $(CHANGE_REPORTS)/eco_plan.log; exit 1; }
	grep -E '^(proof|simulation|ECO PLAN)' $(CHANGE_REPORTS)/eco_plan.log

change-eco: change-plan
	rm -rf $(CHANGE_RESULTS) $(CHANGE_LOGS) && mkdir -p $(CHANGE_RESULTS) $(CHANGE_LOGS)
	cp $(CHANGE_START)/1_2_yosys.v $(CHANGE_START)/1_2_yosys.sdc $(CHANGE_RESULTS)/
	ECO_PLAN=$(CHANGE_REPORTS)/eco_plan.tcl ECO_START_DB=$(CHANGE_START)/6_final.odb ECO_SDC=$(ECO_SDC) \
	ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" \
	ECO_RC=$(LAYOUT_PLATFORM)/setRC.tcl ECO_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	ECO_RESULTS=$(CHANGE_RESULTS) ECO_REPORTS=$(CHANGE_REPORTS) \
	$(OPENROAD_EXE) -threads 8 -exit $(LAYOUT_ROOT)/flow/eco_spares.tcl > $(CHANGE_LOGS)/eco.log 2>&1 \
	  || { tail -n 30 $(CHANGE_LOGS)/eco.log; echo "ECO FAIL: see $(CHANGE_LOGS)/eco.log"; exit 1; }
	grep -E 'FLW-09(66|70|71|74)' $(CHANGE_LOGS)/eco.log
	cp $(CHANGE_RESULTS)/6_1_fill.sdc $(CHANGE_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory change-finish LAYOUT_VARIANT=$(CHANGE_VARIANT)
	python3 $(LAYOUT_ROOT)/flow/spare_changes.py --start $(CHANGE_START)/6_final.def --final $(CHANGE_RESULTS)/6_final.def \
	  --destroyed $(CHANGE_REPORTS)/eco_nets.txt --spares $(CHANGE_REPORTS)/eco_spares.txt \
	  --endpoints $(CHANGE_REPORTS)/eco_slack.tsv $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --out $(CHANGE_REPORTS)/eco_changes.rpt
	sed -n '1,/^$$/p' $(CHANGE_REPORTS)/eco_changes.rpt

change-finish:
	test "$(LAYOUT_VARIANT)" = "$(CHANGE_VARIANT)" || { echo "ECO FAIL: change-finish runs on LAYOUT_VARIANT=$(CHANGE_VARIANT) only"; exit 1; }
	$(LAYOUT_FLOW) do-6_report do-gds
	test -f $(LAYOUT_RESULTS)/6_final.gds
