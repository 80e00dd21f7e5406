# TOOLS
export FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE := gatesyn
SIM_EXE := poppy
EQUIV_EXE := eqcheck
PNR_EXE := laypnr
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))

SYNTH_THREADS := 8
EQUIV_THREADS := 8
# Threads of one run of the simulator, for its simulation and its build
# alike, in make sim and make seeds. Unpinned, a run starts a thread for each
# core of the machine. A run keeps one thread busy beside those that
# --threads allows, so at 1 it holds about two cores, which is what the seed
# regression has counted on. The bench's runs take 1 to 3 s each, so more
# threads would save little.
SIM_THREADS := 1
EQUIV_BUDGET_S := 1800
EQUIV_TEMPLATE := tools/eqcheck.yaml.in
EQUIV_SUMMARY := $(abspath tools/equiv_summary.py)

# LIBRARIES
# The slow corner in every threshold flavour, then the SRAM views, whose
# units differ from the cells' and so must not come first.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
EQUIV_LIBS := $(ASAP7_SLOW_LIBS) $(SRAM_LIBS)
comma := ,
EQUIV_LIB_LIST := $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

# SYNTHESIS
# A constraint that fails or matches nothing is only a warning (SDC-002) in
# synthesis, so the log is searched for it and the step fails on it. The
# specification allows SLVT on a quarter of the cells at most.
define run_synthesis
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) tools/synth.tcl top=$(TOP) cols=$(COLS) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) \
	  sdc=$(FUNC_SDC) $(addprefix sram=,$(SRAM_MACROS)) $(addprefix rtl=,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -E 'SDC-00[2-7]|\[ERROR|Error:' $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt
	awk '$$1 == "slvt_percent" && $$2 > 25 { print "SLVT cells over 25%"; bad = 1 } END { exit bad }' $(SYNTH_DIR)/summary.txt
endef

# SIMULATION
# One run of the bench for each plusargs entry of the design's description,
# or one plain run where it lists none, passing only where the last line is
# BENCH PASS and the simulator exits 0. A run that stops on an error counts
# as failed, and the other runs still start. The bench reads its seed from
# +seed= alone. An entry that gives one keeps it, and an entry without one
# takes its position in the list. The simulator's own seed is always the
# bench's, and its threads are SIM_THREADS. Each line gives the run's time
# with its compilation, and only the runs whose positions SIM_RUNS lists are
# started where it is set. A failing run's first lines that contain FAIL
# follow its own line, indented, so that a failure of the memory-activity
# package, which stops the run before the bench's verdict, shows there.
SIM_FAIL_LINES := 3

define run_simulation
	rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); b = d["bench"]; \
	  print("\n".join(b["plusargs"] or [""]))' > $(SIM_DIR)/runs.txt
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  print("\n".join($(SIM_MODELS_PY) + d["files"] + d["bench"]["files"]))' > $(SIM_DIR)/files.f
	for run in $(SIM_RUNS); do \
	  [[ "$$run" =~ ^[0-9]+$$ ]] && [ $$run -ge 1 ] && [ $$run -le $$(wc -l < $(SIM_DIR)/runs.txt) ] \
	    || { echo "FAIL: SIM_RUNS names run $$run, and the list has $$(wc -l < $(SIM_DIR)/runs.txt)"; exit 1; }; \
	done
	failed=0; started=0; index=0; while read -r plusargs; do \
	  index=$$((index + 1)); \
	  if [ -n "$(SIM_RUNS)" ] && ! grep -qxF $$index <<< "$$(printf '%s\n' $(SIM_RUNS))"; then continue; fi; \
	  started=$$((started + 1)); \
	  seeds=$$(grep -oE '(^| )\+seed=[^ ]*' <<< "$$plusargs" | sed 's/.*=//' || true); \
	  if [ -z "$$seeds" ]; then seed=$$index; plusargs="$$plusargs +seed=$$seed"; \
	  elif [[ "$$seeds" =~ ^[0-9]+$$ ]]; then seed=$$seeds; \
	  else echo "FAIL: $$plusargs gives no single numeric seed"; failed=$$((failed + 1)); continue; fi; \
	  start=$$(date +%s%N); status=0; \
	  $(SIM_EXE) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $$seed \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$plusargs +period_ns=$(CLK_PERIOD_NS) \
	    > $(SIM_DIR)/run$$index.log 2>&1 || status=$$?; \
	  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.2f", ns / 1e9 }'); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_DIR)/run$$index.log)" = "BENCH PASS" ]; then echo "pass: run $$index, $$plusargs ($$seconds s)"; \
	  else echo "FAIL: run $$index, $$plusargs ($$seconds s, exit $$status, $(SIM_DIR)/run$$index.log)"; failed=$$((failed + 1)); \
	    grep -m $(SIM_FAIL_LINES) -F FAIL $(SIM_DIR)/run$$index.log | sed 's/^/  /' || true; fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$((started - failed)) passed, $$failed failed"; test $$failed -eq 0 && test $$started -gt 0
endef
SIM_MODELS_PY := [$(foreach model,$(SIM_MODELS) sim/ICGx1_ASAP7_75t_R.v,"$(model)",)]

# EQUIVALENCE
# $(1) folder, $(2) netlist, $(3) synthesis stages, $(4) 1 where the netlist
# has its scan chains stitched. The checker refuses links and inputs in its
# own folder, so it runs in the real folder with its inputs in in/. With scan,
# the enable is held low and the scan outputs leave both sides. Only exit 0
# passes, and the FAIL line names the outcome of any other.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	if [ "$(4)" = 1 ]; then removed="--remove-port scan_out"; else removed=""; fi; \
	$(SYNTH_EXE) ref --top $(TOP) -G COLS=$(COLS) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) $$removed \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { cat $(1)/ref.log; exit 1; }
	if [ "$(4)" = 1 ]; then \
	  perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/s or s/(module\s+$(TOP)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; \
	    s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(2) > $(1)/in/net.v; \
	  ! grep -qE '^\s*output\b[^;]*\bscan_out\b' $(1)/in/net.v; \
	else \
	  cp $(2) $(1)/in/net.v; \
	fi
	cp -r $(3) $(1)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	if [ "$(4)" = 1 ]; then constants="constants: {scan_en: 0}"; else constants=""; fi; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@CONSTANTS@|$$constants|" $(EQUIV_TEMPLATE) > $(1)/job.yaml
	cd $$(realpath $(1)) && status=0 && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	  grep -E 'Verdict' run.log || true; \
	  case $$status in \
	    0) python3 $(EQUIV_SUMMARY) report.json && touch PASS; exit;; \
	    1) outcome="not equivalent";; \
	    2) outcome="no answer";; \
	    3) outcome="netlist refused";; \
	    4) outcome="job, library or reference refused";; \
	    *) outcome="no run";; \
	  esac; \
	  echo "EQUIVALENCE FAIL: $$outcome (exit $$status), see $(1)/run.log"; exit 1
endef
