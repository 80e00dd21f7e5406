ifndef RTL_FILES
$(error checks/checks.mk needs the design's variables: include it from the Makefile)
endif
include tools/checks.mk

# INPUTS
# The netlist and chain order default to the placed views of the layout
# include. Give the routed netlist and its SPEF on the command line once
# they exist.
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_NETLIST)
CHECK_CHAINS  ?= $(LAYOUT_RESULTS)/scan_chains.tsv
CHECK_SPEF    ?=
CHECK_SDC     ?= $(FUNC_SDC)
CHECK_MODELS  := $(SIM_MODELS)
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: sim-checks scan-shift reset-x reset-x-rtl reset-x-netlist idle-power sim-checks-fail

sim-checks: scan-shift reset-x idle-power

# CELL MODELS
# The netlist's cells, with the other threshold flavours made from the RVT
# models, for every netlist run below.
define netlist_files
	test -n "$(CHECK_NETLIST)" || { echo "$(1) FAIL: no netlist given"; exit 1; }
	test -f "$(CHECK_NETLIST)" || { echo "$(1) FAIL: $(CHECK_NETLIST) is missing"; exit 1; }
	mkdir -p $(2)
	python3 checks/cell_models.py --kit $(CELL_MODEL_DIR) --netlist $(CHECK_NETLIST) \
	  --out $(2)/cell_flavours.v --list $(2)/cells.f
	printf '%s\n' $(SIM_NETLIST_OPTIONS) > $(2)/netlist.f
	cat $(2)/cells.f >> $(2)/netlist.f
	printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) >> $(2)/netlist.f
endef

# SCAN SHIFT
# Both clocks at the 10 ns of the shift mode, with scan_en high. Chain
# lengths come from the order written at stitching, which must list every
# scan flop of the netlist exactly once.
SCAN_DIR := $(CHECKS_DIR)/scan_shift

scan-shift:
	rm -rf $(SCAN_DIR)
	$(call netlist_files,SCAN SHIFT,$(SCAN_DIR))
	python3 checks/scan_chains.py --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --out $(SCAN_DIR)/chains.args
	cat $(SCAN_DIR)/chains.args >> $(SCAN_DIR)/netlist.f
	echo checks/scan_shift_tb.sv >> $(SCAN_DIR)/netlist.f
	$(call check_simulation,$(SCAN_DIR)/netlist.f,scan_shift_tb,$(SCAN_DIR)/sim.log,1,+seed=1) \
	  || { grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log; tail -n 5 $(SCAN_DIR)/sim.log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log
	test "$$(grep '^SCAN SHIFT' $(SCAN_DIR)/sim.log)" = "SCAN SHIFT PASS: 9 chains"

# UNKNOWN OUTPUTS AFTER RESET
# Four states from an all-X start, on the RTL and on the netlist.
RESET_DIR       := $(CHECKS_DIR)/reset_x
RESET_X_RTL     ?= $(RTL_FILES)
RESET_X_PASS     = test "$$(grep '^RESET X' $(1))" = "RESET X PASS"

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	rm -rf $(RESET_DIR)/rtl && mkdir -p $(RESET_DIR)/rtl
	printf '%s\n' $(RESET_X_RTL) $(CHECK_MODELS) sim/ICGx1_ASAP7_75t_R.v checks/reset_x_tb.sv > $(RESET_DIR)/rtl/files.f
	$(call check_simulation,$(RESET_DIR)/rtl/files.f,reset_x_tb,$(RESET_DIR)/rtl/sim.log,1,+period_ns=$(CLK_PERIOD_NS)) \
	  || { tail -n 15 $(RESET_DIR)/rtl/sim.log; exit 1; }
	tail -n 4 $(RESET_DIR)/rtl/sim.log
	$(call RESET_X_PASS,$(RESET_DIR)/rtl/sim.log)

reset-x-netlist:
	rm -rf $(RESET_DIR)/netlist
	$(call netlist_files,RESET X,$(RESET_DIR)/netlist)
	echo checks/reset_x_tb.sv >> $(RESET_DIR)/netlist/netlist.f
	$(call check_simulation,$(RESET_DIR)/netlist/netlist.f,reset_x_tb,$(RESET_DIR)/netlist/sim.log,1,+period_ns=$(CLK_PERIOD_NS)) \
	  || { tail -n 15 $(RESET_DIR)/netlist/sim.log; exit 1; }
	tail -n 4 $(RESET_DIR)/netlist/sim.log
	$(call RESET_X_PASS,$(RESET_DIR)/netlist/sim.log)

# POWER WINDOWS
# The bench's workload run on the netlist gives the idle and full-load
# windows, and two more runs of it write the activity of each window. The
# idle check and the power report share them. run.tsv names the netlist and
# the run, and is rewritten only when they change, so that the windows of
# another netlist or run are never taken.
POWER_DIR     := $(CHECKS_DIR)/idle_power
POWER_SCOPE   := scu_tb/dut
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
WORKLOAD_INDEX = $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
  print(next((str(i + 1) for i, r in enumerate(runs) if "test=workload" in r), ""))')
WORKLOAD_ARGS  = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"][$(WORKLOAD_INDEX) - 1])') \
  +period_ns=$(CLK_PERIOD_NS)
figure_ps = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_DIR)/workload.log)

.PHONY: power-windows power-run

power-windows: $(POWER_DIR)/load.saif

power-run:

$(POWER_DIR)/run.tsv: power-run
	mkdir -p $(POWER_DIR)
	printf 'netlist\t%s\nrun\t%s\nplusargs\t%s\n' "$(CHECK_NETLIST)" "$(WORKLOAD_INDEX)" "$(WORKLOAD_ARGS)" > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(POWER_DIR)/load.saif: $(POWER_DIR)/run.tsv $(wildcard $(CHECK_NETLIST)) $(BENCH_FILES) $(CHECK_MODELS) \
  $(DESIGN_JSON) tools/checks.mk checks/cell_models.py checks/pin_activity.py
	test -n "$(WORKLOAD_INDEX)" || { echo "IDLE POWER FAIL: design.json has no workload run"; exit 1; }
	rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/*.log $(POWER_DIR)/*.status
	$(call netlist_files,IDLE POWER,$(POWER_DIR))
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' >> $(POWER_DIR)/netlist.f
	$(call check_simulation,$(POWER_DIR)/netlist.f,$(BENCH_TOP),$(POWER_DIR)/workload.log,$(WORKLOAD_INDEX),$(WORKLOAD_ARGS)) \
	  || { echo "IDLE POWER FAIL: the workload run failed on the netlist"; tail -n 5 $(POWER_DIR)/workload.log; exit 1; }
	test "$$(grep -v '$(SIM_OWN_LINES)' $(POWER_DIR)/workload.log | tail -n 1)" = "BENCH PASS" \
	  || { echo "IDLE POWER FAIL: the workload run did not pass on the netlist"; exit 1; }
	grep -E '^FIGURE (idle|load)_' $(POWER_DIR)/workload.log
	idle_start=$(call figure_ps,idle_start_ns); idle_end=$(call figure_ps,idle_end_ns); \
	load_start=$(call figure_ps,load_start_ns); load_end=$(call figure_ps,load_end_ns); \
	test -n "$$idle_start" -a -n "$$idle_end" -a -n "$$load_start" -a -n "$$load_end" \
	  || { echo "IDLE POWER FAIL: a window figure is missing"; exit 1; }; \
	test $$idle_end -gt $$idle_start -a $$load_end -gt $$load_start \
	  || { echo "IDLE POWER FAIL: an empty window"; exit 1; }; \
	$(call activity_window,$(POWER_DIR)/netlist.f,$(BENCH_TOP),$(POWER_DIR)/idle.log,$(WORKLOAD_INDEX),$(WORKLOAD_ARGS),$(POWER_DIR)/idle_nets.saif,$(subst /,.,$(POWER_SCOPE)),$$idle_start,$$idle_end); \
	$(call activity_window,$(POWER_DIR)/netlist.f,$(BENCH_TOP),$(POWER_DIR)/load.log,$(WORKLOAD_INDEX),$(WORKLOAD_ARGS),$(POWER_DIR)/load_nets.saif,$(subst /,.,$(POWER_SCOPE)),$$load_start,$$load_end); \
	python3 checks/pin_activity.py --saif $(POWER_DIR)/idle_nets.saif --netlist $(CHECK_NETLIST) --scope $(POWER_SCOPE) \
	  --duration-ps $$((idle_end - idle_start)) --out $(POWER_DIR)/idle.saif; \
	python3 checks/pin_activity.py --saif $(POWER_DIR)/load_nets.saif --netlist $(CHECK_NETLIST) --scope $(POWER_SCOPE) \
	  --duration-ps $$((load_end - load_start)) --out $(POWER_DIR)/load.saif

# IDLE POWER
# Standard-cell power of both windows at the typical corner.
POWER_LIMIT   ?= 0.15
POWER_TT_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(SRAM_LIBS)

idle-power:
	for file in $(POWER_TT_LIBS) $(CHECK_SDC) $(CHECK_SPEF); do \
	  test -f $$file || { echo "IDLE POWER FAIL: $$file is missing"; exit 1; }; done
	$(MAKE) --no-print-directory power-windows
	rm -f $(POWER_DIR)/power.log
	POWER_LIBS="$(POWER_TT_LIBS)" POWER_NETLIST=$(CHECK_NETLIST) POWER_TOP=$(TOP) POWER_SDC=$(CHECK_SDC) \
	POWER_SPEF="$(CHECK_SPEF)" POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT=$(POWER_LIMIT) \
	POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif POWER_LOAD_SAIF=$(POWER_DIR)/load.saif \
	  $(OPENROAD_EXE) -no_init -threads $(CHECK_THREADS) -exit checks/idle_power.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { grep -E '^(netlist|clocks|standard-cell|IDLE POWER)' $(POWER_DIR)/power.log || tail -n 5 $(POWER_DIR)/power.log; exit 1; }
	grep -E '^(netlist|clocks|standard-cell|IDLE POWER)' $(POWER_DIR)/power.log
	grep -q '^IDLE POWER PASS' $(POWER_DIR)/power.log

# CLOCK GATE RATES
# The share of core clock edges on which each clock gate is open in the
# power report's workload window, from the workload run on the RTL with a
# counter bound into every gate. The first run finds the window, the second
# counts in it.
RATE_DIR := $(CHECKS_DIR)/gate_rates

.PHONY: gate-rates

gate-rates:
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	test -n "$(WORKLOAD_INDEX)" || { echo "GATE RATES FAIL: design.json has no workload run"; exit 1; }
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  print("\n".join($(SIM_MODELS_PY) + d["files"] + d["bench"]["files"] + ["checks/gate_rate.sv"]))' > $(RATE_DIR)/files.f
	$(call check_simulation,$(RATE_DIR)/files.f,$(BENCH_TOP),$(RATE_DIR)/window.log,$(WORKLOAD_INDEX),$(WORKLOAD_ARGS)) \
	  || { echo "GATE RATES FAIL: the workload run failed, see $(RATE_DIR)/window.log"; exit 1; }
	from=$$(awk '$$1 == "FIGURE" && $$2 == "load_start_ns" { print $$3 }' $(RATE_DIR)/window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "load_end_ns" { print $$3 }' $(RATE_DIR)/window.log); \
	test -n "$$from" -a -n "$$to" || { echo "GATE RATES FAIL: the workload run gave no window"; exit 1; }; \
	$(call check_simulation,$(RATE_DIR)/files.f,$(BENCH_TOP),$(RATE_DIR)/rates.log,$(WORKLOAD_INDEX),$(WORKLOAD_ARGS) +gate_rate_from_ns=$$from +gate_rate_to_ns=$$to) \
	  || { echo "GATE RATES FAIL: the counting run failed, see $(RATE_DIR)/rates.log"; exit 1; }
	test "$$(grep -v '$(SIM_OWN_LINES)' $(RATE_DIR)/rates.log | grep -v '^GATE RATE ' | tail -n 1)" = "BENCH PASS" \
	  || { echo "GATE RATES FAIL: the counting run did not pass"; exit 1; }
	awk '$$1 == "GATE" && $$2 == "RATE" { name = $$3; sub(/^.*dut\./, "", name); sub(/\.u_gate_rate$$/, "", name); \
	  if ($$5 == 0) { print "GATE RATES FAIL: " name " saw no edge"; bad = 1 } \
	  else if (!(name in seen)) { seen[name] = 1; count++; printf "%-60s %6d of %6d edges  %6.2f%%\n", name, $$4, $$5, 100 * $$4 / $$5 } } \
	  END { if (count == 0) { print "GATE RATES FAIL: no gate reported"; bad = 1 } \
	  else if (!bad) print "GATE RATES PASS: " count " clock gates"; exit bad }' $(RATE_DIR)/rates.log | tee $(RATE_DIR)/rates.txt

# QUEUE ENTRY 1
# Release 2.2 keeps one entry of each result queue. The registers, gates and
# cells of release 2.1's second entry are counted on a synthesis of the
# release 2.1 RTL, taken from its freeze commit, and the cells that the new
# synthesis saves must come within 10% of that count. The new netlists must
# hold no second entry.
ENTRY_REFERENCE_COMMIT ?= 75fbc8c
ENTRY_DIR      := $(BUILD)/queue_entry
ENTRY_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_RESULTS)/6_final.v

.PHONY: queue-entry-cells

queue-entry-cells: $(SYNTH_NETLIST)
	rm -rf $(ENTRY_DIR) && mkdir -p $(ENTRY_DIR)
	git archive $(ENTRY_REFERENCE_COMMIT) rtl | tar -x -C $(ENTRY_DIR)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ENTRY_DIR)/synth \
	  RTL_FILES="$(addprefix $(ENTRY_DIR)/,$(RTL_FILES))" > $(ENTRY_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ENTRY_DIR)/synth.log; echo "QUEUE ENTRY CELLS FAIL: the release 2.1 RTL did not synthesize"; exit 1; }
	python3 checks/queue_entry_cells.py --netlist $(ENTRY_DIR)/synth/$(TOP).v --compare $(SYNTH_NETLIST)
	for netlist in $(wordlist 2,9,$(ENTRY_NETLISTS)); do \
	  python3 checks/queue_entry_cells.py --absent --netlist $$netlist || exit 1; done

# CLOCK GATE CHECK
# Every run of the bench with a monitor in each clock gate cell, which lists
# the edges the cell passes and those on which its clock rises, numbered on
# clk also where the cell's clock comes from another gate. They are judged
# against the gate tables of the interface specification (Memory and clock
# activity), written out in checks/gate_table.tsv with each gate's clock. A netlist has no engine events of its own, so they
# come from the RTL run of the same test and seed, whose port trace the
# netlist run must repeat. The runs go four side by side. GATE_RUN_LIST may
# pick some of them by their place in the list, and the check then fails on
# the runs left out.
GATE_DIR       = $(CHECKS_DIR)/gate_check
GATE_TABLE    ?= checks/gate_table.tsv
GATE_JOBS     := 4
GATE_RUN_LIST ?=
GATE_BENCH_RUNS = $(shell python3 -c 'import json; print(len(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]) or 1)')
GATE_NETLIST_DIR = $(GATE_DIR)/$(basename $(notdir $(CHECK_NETLIST)))

# The runs of make sim, each with the seed that make sim gives it
define gate_run_list
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] or [""]))' \
	  > $(1)/plusargs.txt
	index=0; while read -r plusargs; do \
	  index=$$((index + 1)); \
	  if [ -n "$(GATE_RUN_LIST)" ] && [[ " $(GATE_RUN_LIST) " != *" $$index "* ]]; then continue; fi; \
	  seeds=$$(grep -oE '(^| )\+seed=[^ ]*' <<< "$$plusargs" | sed 's/.*=//' || true); \
	  if [ -z "$$seeds" ]; then seed=$$index; plusargs="$$plusargs +seed=$$seed"; \
	  elif [[ "$$seeds" =~ ^[0-9]+$$ ]]; then seed=$$seeds; \
	  else echo "GATE CHECK FAIL: $$plusargs gives no single numeric seed"; exit 1; fi; \
	  printf '%s\t%s\t%s\n' "$$index" "$$seed" "$$plusargs"; \
	done < $(1)/plusargs.txt > $(1)/runs.tsv
endef

# $(1) folder of the runs, $(2) its file list
define gate_runs
	$(call gate_run_list,$(1))
	while IFS=$$'\t' read -r index seed plusargs; do \
	  $(call parallel_simulation,$(2),$(BENCH_TOP),$(1)/run$$index.log,$$seed,$$plusargs +period_ns=$(CLK_PERIOD_NS) \
	    +gate_trace=$(1)/run$$index.trace) & \
	  while [ $$(jobs -rp | wc -l) -ge $(GATE_JOBS) ]; do wait -n || true; done; \
	done < $(1)/runs.tsv; \
	wait
endef

# $(1) folder of the runs, $(2) more options
define gate_judge
	python3 checks/gate_check.py --table $(GATE_TABLE) --runs $(1)/runs.tsv --expected-runs $(GATE_BENCH_RUNS) \
	  --dir $(1) --own-lines '$(SIM_OWN_LINES)' --jobs $(GATE_JOBS) $(2) | tee $(1)/report.txt
endef

define gate_rtl_files
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  print("\n".join($(SIM_MODELS_PY) + d["files"] + d["bench"]["files"] + ["checks/gate_trace.sv", "checks/gate_events.sv"]))' \
	  > $(1)/files.f
endef

.PHONY: gate-check gate-check-netlist gate-check-synth gate-check-report gate-check-fail

gate-check:
	rm -rf $(GATE_DIR)/rtl && mkdir -p $(GATE_DIR)/rtl
	$(call gate_rtl_files,$(GATE_DIR)/rtl)
	$(call gate_runs,$(GATE_DIR)/rtl,$(GATE_DIR)/rtl/files.f)
	$(call gate_judge,$(GATE_DIR)/rtl)

gate-check-netlist:
	rm -rf $(GATE_NETLIST_DIR)
	$(call netlist_files,GATE CHECK,$(GATE_NETLIST_DIR)/netlist)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"] + ["checks/gate_trace.sv"]))' \
	  >> $(GATE_NETLIST_DIR)/netlist/netlist.f
	mkdir -p $(GATE_NETLIST_DIR)/rtl
	$(call gate_rtl_files,$(GATE_NETLIST_DIR)/rtl)
	$(call gate_runs,$(GATE_NETLIST_DIR)/rtl,$(GATE_NETLIST_DIR)/rtl/files.f)
	$(call gate_runs,$(GATE_NETLIST_DIR)/netlist,$(GATE_NETLIST_DIR)/netlist/netlist.f)
	$(call gate_judge,$(GATE_NETLIST_DIR)/netlist,--netlist $(CHECK_NETLIST) --reference $(GATE_NETLIST_DIR)/rtl)

gate-check-synth:
	$(MAKE) --no-print-directory gate-check-netlist CHECK_NETLIST=$(SYNTH_NETLIST)

# The judgement alone, on runs already made
GATE_REPORT_DIR  ?= $(GATE_DIR)/rtl
GATE_REFERENCE   ?=

gate-check-report:
	$(call gate_judge,$(GATE_REPORT_DIR),$(if $(GATE_REFERENCE),--netlist $(GATE_REPORT_DIR) --reference $(GATE_REFERENCE)))

# Runs of the RTL check with a log missing, a trace cut short and a line
# garbled, the gates' table with a row changed four ways, one run of the
# synthesized netlist with a gate held open and with one renamed, the
# latter's trace with a beat moved by an edge, and one run each with a bank
# gate clocked from its unit gate's output, held open, through an inverter
# or with its own enable. The last passes every edge that the table gives,
# so only the clock rule catches it.
GATE_FAIL_DIR      = $(FAIL_DIR)/gate
GATE_FAIL_RUNS     = $(GATE_FAIL_DIR)/base/gate_check/rtl
GATE_FAIL_NETLIST ?= $(SYNTH_NETLIST)
GATE_FAIL_GATE     = u_engine.g_slice[0].u_slice.u_result_gate
GATE_FAIL_BANK     = u_engine.u_scatter.g_queue[1].u_entry_gate
GATE_FAIL_UNIT     = u_engine.u_gate_scatter

gate-check-fail:
	rm -rf $(GATE_FAIL_DIR) && mkdir -p $(GATE_FAIL_DIR)
	$(MAKE) --no-print-directory gate-check CHECKS_DIR=$(GATE_FAIL_DIR)/base > $(GATE_FAIL_DIR)/base.log 2>&1 \
	  || { tail -n 3 $(GATE_FAIL_DIR)/base.log; echo "GATE CHECK FAIL: the check fails on the design itself"; exit 1; }
	for fault in missing cut garbled; do cp -r $(GATE_FAIL_RUNS) $(GATE_FAIL_DIR)/$$fault; done
	rm $(GATE_FAIL_DIR)/missing/run7.log
	head -n 20000 $(GATE_FAIL_RUNS)/run3.trace > $(GATE_FAIL_DIR)/cut/run3.trace
	awk '$$1 == "ACCESS" && !done { $$2 = "x" $$2; done = 1 } 1' $(GATE_FAIL_RUNS)/run5.trace > $(GATE_FAIL_DIR)/garbled/run5.trace
	sed 's/^\(u_loader_gate\tclk\topen\t\)beat:+1:+3$$/\1beat:+1:+4/' $(GATE_TABLE) > $(GATE_FAIL_DIR)/loader_longer.tsv
	sed 's/^\(u_memory_gate\tclk\topen\t\)beat:+2 compute:0:0$$/\1beat:+2/' $(GATE_TABLE) > $(GATE_FAIL_DIR)/memory_short.tsv
	sed 's/^\(u_chain.u_west_gate\tclk\t\)kept/\1open/' $(GATE_TABLE) > $(GATE_FAIL_DIR)/west_opens.tsv
	sed 's/^\(u_engine.g_slice\[s\].u_slice.u_result_gate\t\)clk\t/\1u_engine.u_gate_slice\t/' $(GATE_TABLE) \
	  > $(GATE_FAIL_DIR)/result_nested.tsv
	for table in loader_longer memory_short west_opens result_nested; do \
	  ! cmp -s $(GATE_TABLE) $(GATE_FAIL_DIR)/$$table.tsv || { echo "GATE CHECK FAIL: $$table.tsv was not changed"; exit 1; }; done
	python3 checks/bad_inputs.py open-gate --netlist $(GATE_FAIL_NETLIST) --gate '$(GATE_FAIL_GATE)' \
	  --out $(GATE_FAIL_DIR)/open_gate.v
	python3 checks/bad_inputs.py rename-gate --netlist $(GATE_FAIL_NETLIST) --gate '$(GATE_FAIL_GATE)' \
	  --out $(GATE_FAIL_DIR)/renamed_gate.v
	python3 checks/bad_inputs.py nest-gate --netlist $(GATE_FAIL_NETLIST) --gate '$(GATE_FAIL_BANK)' \
	  --below $(GATE_FAIL_UNIT) --out $(GATE_FAIL_DIR)/nested_open.v
	python3 checks/bad_inputs.py nest-inverted --netlist $(GATE_FAIL_NETLIST) --gate '$(GATE_FAIL_BANK)' \
	  --below $(GATE_FAIL_UNIT) --out $(GATE_FAIL_DIR)/nested_inverted.v
	python3 checks/bad_inputs.py move-clock --netlist $(GATE_FAIL_NETLIST) --gate '$(GATE_FAIL_BANK).u_icg' \
	  --under '$(GATE_FAIL_UNIT).u_icg' --out $(GATE_FAIL_DIR)/nested_enabled.v
	$(call expect_failure,gate-check-report,gate/log_missing,GATE_REPORT_DIR=$(GATE_FAIL_DIR)/missing,^GATE CHECK FAIL: run 7 .*run7.log is missing)
	$(call expect_failure,gate-check-report,gate/trace_cut,GATE_REPORT_DIR=$(GATE_FAIL_DIR)/cut,^GATE CHECK FAIL: run 3 .*run3.trace is cut short)
	$(call expect_failure,gate-check-report,gate/trace_garbled,GATE_REPORT_DIR=$(GATE_FAIL_DIR)/garbled,^GATE CHECK FAIL: run 5 .*run5.trace$(comma) line [0-9]+: cannot be parsed)
	$(call expect_failure,gate-check-report,gate/loader_longer,GATE_REPORT_DIR=$(GATE_FAIL_RUNS) \
	  GATE_TABLE=$(GATE_FAIL_DIR)/loader_longer.tsv,^GATE CHECK FAIL: u_loader_gate misses required edges)
	$(call expect_failure,gate-check-report,gate/memory_short,GATE_REPORT_DIR=$(GATE_FAIL_RUNS) \
	  GATE_TABLE=$(GATE_FAIL_DIR)/memory_short.tsv,^GATE CHECK FAIL: u_memory_gate passes edges outside the table)
	$(call expect_failure,gate-check-report,gate/west_opens,GATE_REPORT_DIR=$(GATE_FAIL_RUNS) \
	  GATE_TABLE=$(GATE_FAIL_DIR)/west_opens.tsv,^GATE CHECK FAIL: u_chain.u_west_gate misses edges of a core reset)
	$(call expect_failure,gate-check-report,gate/result_nested,GATE_REPORT_DIR=$(GATE_FAIL_RUNS) \
	  GATE_TABLE=$(GATE_FAIL_DIR)/result_nested.tsv,^GATE CHECK FAIL: u_engine.g_slice.0..u_slice.u_result_gate takes its clock from clk$(comma) the specification names u_engine.u_gate_slice)
	$(call expect_failure,gate-check-netlist,gate/netlist_open,GATE_RUN_LIST=6 \
	  CHECK_NETLIST=$(GATE_FAIL_DIR)/open_gate.v,^GATE CHECK FAIL: u_engine.g_slice.0..u_slice.u_result_gate passes edges outside)
	$(call expect_failure,gate-check-netlist,gate/netlist_renamed,GATE_RUN_LIST=6 \
	  CHECK_NETLIST=$(GATE_FAIL_DIR)/renamed_gate.v,^GATE CHECK: u_engine.g_slice.0..u_slice.u_result_gate not found in .*renamed_gate.v)
	cp -r $(GATE_FAIL_DIR)/netlist_renamed/gate_check/renamed_gate $(GATE_FAIL_DIR)/moved
	awk '$$1 == "BEAT" && $$2 > 1000 && !done { $$2 = $$2 + 1; done = 1 } 1' \
	  $(GATE_FAIL_DIR)/netlist_renamed/gate_check/renamed_gate/netlist/run6.trace > $(GATE_FAIL_DIR)/moved/netlist/run6.trace
	$(call expect_failure,gate-check-report,gate/beat_moved,GATE_REPORT_DIR=$(GATE_FAIL_DIR)/moved/netlist \
	  GATE_REFERENCE=$(GATE_FAIL_DIR)/moved/rtl,^GATE CHECK FAIL: run 6 .*the netlist.s ports differ from the RTL run.s: BEAT)
	$(call expect_failure,gate-check-netlist,gate/nested_open,GATE_RUN_LIST=6 \
	  CHECK_NETLIST=$(GATE_FAIL_DIR)/nested_open.v,^GATE CHECK FAIL: u_engine.u_scatter.g_queue.1..u_entry_gate passes edges outside)
	$(call expect_failure,gate-check-netlist,gate/nested_inverted,GATE_RUN_LIST=6 \
	  CHECK_NETLIST=$(GATE_FAIL_DIR)/nested_inverted.v,^GATE CHECK FAIL: the clock of u_engine.u_scatter.g_queue.1..u_entry_gate rises [0-9]+ times away from a clk edge)
	$(call expect_failure,gate-check-netlist,gate/nested_enabled,GATE_RUN_LIST=6 \
	  CHECK_NETLIST=$(GATE_FAIL_DIR)/nested_enabled.v,^GATE CHECK FAIL: u_engine.u_scatter.g_queue.1..u_entry_gate takes its clock from u_engine.u_gate_scatter$(comma) the specification names clk)
	! grep -E '^GATE CHECK FAIL: u_engine.u_scatter.g_queue.1..u_entry_gate (passes|misses)' $(GATE_FAIL_DIR)/nested_enabled.log \
	  || { echo "gate/nested_enabled was caught by its edges, not by its clock"; exit 1; }
	echo "GATE CHECK FAIL ON BAD INPUTS: 13 of 13 caught"

# POWER REPORT
# Both windows at TT and SS on the routed netlist, with the parasitics of
# the hand-off views. An old report is removed once the inputs are found,
# so that a failed run leaves none behind. power-report-write writes the
# report again from the corners' tables and cell lists in REPORT_DIR.
REPORT_DIR     ?= $(CHECKS_DIR)/power_report
REPORT_NETLIST ?= $(FINAL_RESULTS)/6_final.v
REPORT_SPEF_TT ?= $(VIEWS_DIR)/scu_tt.spef
REPORT_SPEF_SS ?= $(VIEWS_DIR)/scu_ss.spef
REPORT_FILE    ?= $(VIEWS_DIR)/scu_power.rpt
REPORT_LIMITS  := signoff/$(LEVEL).limits.toml
REPORT_RULES   ?= checks/power_units.tsv
REPORT_MACROS  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# $(1) corner, $(2) libraries, $(3) SPEF
define corner_power
	POWER_CORNER=$(1) POWER_LIBS="$(2)" POWER_NETLIST=$(REPORT_NETLIST) POWER_TOP=$(TOP) POWER_SDC=$(CHECK_SDC) \
	POWER_SPEF=$(3) POWER_SCOPE=$(POWER_SCOPE) POWER_MACROS="$(REPORT_MACROS)" \
	POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif POWER_LOAD_SAIF=$(POWER_DIR)/load.saif POWER_TABLE=$(REPORT_DIR)/$(1).tsv \
	  $(OPENROAD_EXE) -no_init -threads $(CHECK_THREADS) -exit checks/power_report.tcl > $(REPORT_DIR)/$(1).log 2>&1 \
	  || { grep '^POWER REPORT' $(REPORT_DIR)/$(1).log || tail -n 5 $(REPORT_DIR)/$(1).log; \
	       echo "POWER REPORT FAIL: the $(1) analysis failed, see $(REPORT_DIR)/$(1).log"; exit 1; }
	grep -q '^POWER REPORT $(1) done' $(REPORT_DIR)/$(1).log \
	  || { echo "POWER REPORT FAIL: the $(1) analysis did not finish, see $(REPORT_DIR)/$(1).log"; exit 1; }
endef

.PHONY: power-report power-report-write

power-report:
	for file in $(REPORT_NETLIST) $(VIEWS_DIR)/scu.v $(REPORT_SPEF_TT) $(REPORT_SPEF_SS) $(CHECK_SDC) $(REPORT_LIMITS) \
	  $(REPORT_RULES) $(call corner_libs,TT) $(call corner_libs,SS); do \
	  test -f $$file || { echo "POWER REPORT FAIL: $$file is missing"; exit 1; }; done
	test -n "$(REPORT_MACROS)" || { echo "POWER REPORT FAIL: design.json names no macros"; exit 1; }
	rm -rf $(REPORT_DIR) $(REPORT_FILE) && mkdir -p $(REPORT_DIR)
	$(MAKE) --no-print-directory power-windows CHECK_NETLIST=$(REPORT_NETLIST) \
	  || { echo "POWER REPORT FAIL: no activity windows"; exit 1; }
	$(call corner_power,tt,$(call corner_libs,TT),$(REPORT_SPEF_TT))
	$(call corner_power,ss,$(call corner_libs,SS),$(REPORT_SPEF_SS))
	$(MAKE) --no-print-directory power-report-write

power-report-write:
	python3 checks/power_report.py --corner tt $(REPORT_DIR)/tt.tsv $(REPORT_SPEF_TT) $(firstword $(call corner_libs,TT)) \
	  --corner ss $(REPORT_DIR)/ss.tsv $(REPORT_SPEF_SS) $(firstword $(call corner_libs,SS)) \
	  --workload-log $(POWER_DIR)/workload.log --idle-nets $(POWER_DIR)/idle_nets.saif --load-nets $(POWER_DIR)/load_nets.saif \
	  --scope $(POWER_SCOPE) --limits $(REPORT_LIMITS) --top $(TOP) --netlist $(REPORT_NETLIST) \
	  --handoff-netlist $(VIEWS_DIR)/scu.v --sdc $(CHECK_SDC) --bench $(BENCH_TOP) --run $(POWER_DIR)/run.tsv \
	  --unit-rules $(REPORT_RULES) --out $(REPORT_FILE)

# CELLS BY UNIT
# The rows of the report's split by unit and their cells, for a netlist
# alone.
UNITS_NETLIST ?= $(REPORT_NETLIST)

.PHONY: power-units

power-units:
	python3 checks/power_units.py --netlist $(UNITS_NETLIST) --rules $(REPORT_RULES)

# IDLE SOURCES
# Every net that toggles in the idle window of the last power report, outside
# the clock network, traced back through the layout's buffers to the port or
# cell that drives it, with its rates in both windows, the buffers and cells
# it reaches and their power from the report's lists by cell.
IDLE_SOURCES_OUT ?= $(REPORT_DIR)/idle_sources.txt
CLOCK_PORTS    := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

.PHONY: idle-sources

idle-sources:
	python3 checks/idle_sources.py --netlist $(REPORT_NETLIST) --run $(POWER_DIR)/run.tsv \
	  --idle-nets $(POWER_DIR)/idle_nets.saif --load-nets $(POWER_DIR)/load_nets.saif --scope $(POWER_SCOPE) \
	  $(addprefix --clock ,$(CLOCK_PORTS)) --rules $(REPORT_RULES) \
	  $(foreach corner,tt ss,--cells $(corner) $(REPORT_DIR)/$(corner)_idle_cells.txt $(REPORT_DIR)/$(corner)_workload_cells.txt) \
	  --out $(IDLE_SOURCES_OUT)

# CLOCK TREE POWER
# Every buffer of each clock tree by its place against the clock gates, and
# the gates themselves by kind and level, with their power in both windows
# and corners from the lists by cell of the last power report. The buffers
# must add up to the report's clock tree row. The bank gates are the
# register banks' own gates. They hang either on the root clock beside the
# unit gates or below their unit gate, and in the second case the buffers
# between the two levels, those below the bank gates and those that feed
# only the unit gate's own registers are classes of their own. A buffer
# that drives nothing, or a gate at a third level, fails the run.
CLOCK_POWER_NETLIST ?= $(REPORT_NETLIST)
CLOCK_POWER_LISTS   ?= $(REPORT_DIR)
CLOCK_POWER_REPORT  ?= $(REPORT_FILE)
CLOCK_BANK_GATES    := \.u_(result|entry|issue|add|sum)_gate\.u_icg$$
CLOCK_POWER_ARGS     = --rules $(REPORT_RULES) $(addprefix --clock ,$(CLOCK_PORTS)) --bank-gates '$(CLOCK_BANK_GATES)'

.PHONY: clock-power clock-classes

clock-power:
	python3 checks/clock_power.py --netlist $(CLOCK_POWER_NETLIST) --report $(CLOCK_POWER_REPORT) \
	  --lists $(CLOCK_POWER_LISTS) $(CLOCK_POWER_ARGS)

# The classes alone, for a netlist without a power report, such as the
# tree stage written by make tree-netlist.
CLOCK_CLASSES_NETLIST ?= $(CLOCK_POWER_NETLIST)

clock-classes:
	python3 checks/clock_power.py --classes-only --netlist $(CLOCK_CLASSES_NETLIST) $(CLOCK_POWER_ARGS)

# DROP ESTIMATE
# The static drop of a whole sign-off run, scaled for the SRAM power at the
# core clock. Sign-off draws the SRAMs at the limits' figures, which hold at
# a slower clock, so its drop is taken as a bound scaled by the clock ratio.
# The macro keeps 2.5% of the 3% limit from release 1.1 on, which leaves
# 0.5% to the accelerator's grid and bumps (integration notes, Power feed).
DROP_SIGNOFF_DIR ?= $(BUILD)/signoff/$(LEVEL)
DROP_SHARE_PCT   ?= 2.5

.PHONY: drop-estimate

drop-estimate:
	python3 checks/drop_estimate.py --signoff $(DROP_SIGNOFF_DIR) --limits $(REPORT_LIMITS) \
	  --period-ns $(CLK_PERIOD_NS) --share-pct $(DROP_SHARE_PCT)

# FAILURE ON BAD INPUTS
# Each check runs again on an input with a known fault, and must stop with
# its own FAIL line. The faults are made from the current inputs.
FAIL_DIR    := $(CHECKS_DIR)/fail
CHECKS_MAKE ?= $(MAKE)

define expect_failure
	if $(CHECKS_MAKE) -s --no-print-directory $(1) CHECKS_DIR=$(FAIL_DIR)/$(2) $(3) > $(FAIL_DIR)/$(2).log 2>&1; then \
	  echo "not caught: $(2)"; exit 1; fi
	grep -qE '$(4)' $(FAIL_DIR)/$(2).log || { echo "$(2) failed for another reason, see $(FAIL_DIR)/$(2).log"; exit 1; }
	echo "caught: $(2): $$(grep -m 1 -E '$(4)' $(FAIL_DIR)/$(2).log)"
endef

sim-checks-fail:
	rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)
	python3 checks/bad_inputs.py drop-flop --chains $(CHECK_CHAINS) --out $(FAIL_DIR)/dropped.tsv
	python3 checks/bad_inputs.py move-flop --chains $(CHECK_CHAINS) --out $(FAIL_DIR)/moved.tsv
	python3 checks/bad_inputs.py cut-chain --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --out $(FAIL_DIR)/cut.v
	python3 checks/bad_inputs.py hold-flop --netlist $(CHECK_NETLIST) --flop 'u_engine.u_requant.res_valid$$' \
	  --out $(FAIL_DIR)/held.v
	python3 checks/bad_inputs.py open-gates --netlist $(CHECK_NETLIST) --out $(FAIL_DIR)/open_gates.v
	python3 checks/bad_inputs.py rtl-reset --rtl rtl --out $(FAIL_DIR)/rtl
	mkdir -p $(FAIL_DIR)/drop_raised/ir $(FAIL_DIR)/drop_garbled/ir
	cp $(DROP_SIGNOFF_DIR)/report.json $(FAIL_DIR)/drop_raised/
	cp $(DROP_SIGNOFF_DIR)/report.json $(FAIL_DIR)/drop_garbled/
	cp $(DROP_SIGNOFF_DIR)/ir/VDD.voltage.csv $(FAIL_DIR)/drop_raised/ir/
	cp $(DROP_SIGNOFF_DIR)/ir/VSS.voltage.csv $(FAIL_DIR)/drop_garbled/ir/
	awk -F, -v OFS=, 'NR == 2 { $$6 = "0.030000" } 1' $(DROP_SIGNOFF_DIR)/ir/VSS.voltage.csv > $(FAIL_DIR)/drop_raised/ir/VSS.voltage.csv
	awk -F, -v OFS=, 'NR == 3 { $$6 = "0.69x" } 1' $(DROP_SIGNOFF_DIR)/ir/VDD.voltage.csv > $(FAIL_DIR)/drop_garbled/ir/VDD.voltage.csv
	$(call expect_failure,scan-shift,scan_dropped,CHECK_CHAINS=$(FAIL_DIR)/dropped.tsv,^SCAN SHIFT FAIL: the chain order)
	$(call expect_failure,scan-shift,scan_moved,CHECK_CHAINS=$(FAIL_DIR)/moved.tsv,^SCAN SHIFT FAIL: 2 of 9)
	$(call expect_failure,scan-shift,scan_cut,CHECK_NETLIST=$(FAIL_DIR)/cut.v,^SCAN SHIFT FAIL: 1 of 9)
	$(call expect_failure,scan-shift,scan_missing,CHECK_CHAINS=$(FAIL_DIR)/none.tsv,^SCAN SHIFT FAIL: .* is missing)
	$(call expect_failure,reset-x-rtl,reset_rtl,RESET_X_RTL="$(patsubst rtl/%,$(FAIL_DIR)/rtl/%,$(RTL_FILES))",^RESET X FAIL)
	$(call expect_failure,reset-x-netlist,reset_netlist,CHECK_NETLIST=$(FAIL_DIR)/held.v,^RESET X FAIL)
	$(call expect_failure,idle-power,power_open_gates,CHECK_NETLIST=$(FAIL_DIR)/open_gates.v,^IDLE POWER FAIL: the workload run did not pass)
	$(call expect_failure,idle-power,power_tight_limit,POWER_LIMIT=0.01,^IDLE POWER FAIL: idle is)
	$(call expect_failure,idle-power,power_missing,CHECK_SPEF=$(FAIL_DIR)/none.spef,^IDLE POWER FAIL: .* is missing)
	$(call expect_failure,power-report,report_missing,REPORT_SPEF_SS=$(FAIL_DIR)/none.spef REPORT_FILE=$(FAIL_DIR)/none.rpt,^POWER REPORT FAIL: .* is missing)
	$(call expect_failure,drop-estimate,drop_raised,DROP_SIGNOFF_DIR=$(FAIL_DIR)/drop_raised,^DROP ESTIMATE FAIL: .*VSS at [0-9.]+%)
	$(call expect_failure,drop-estimate,drop_garbled,DROP_SIGNOFF_DIR=$(FAIL_DIR)/drop_garbled,^DROP ESTIMATE FAIL: .*line 3: voltage)
	$(call expect_failure,drop-estimate,drop_missing,DROP_SIGNOFF_DIR=$(FAIL_DIR)/none,^DROP ESTIMATE FAIL: .* is missing)
	$(MAKE) --no-print-directory power-report-fail
	$(MAKE) --no-print-directory hold-report-fail
	$(MAKE) --no-print-directory clock-power-fail
	$(MAKE) --no-print-directory gate-check-fail
	echo "CHECKS FAIL ON BAD INPUTS: 38 of 38 caught"

# The split by unit, written again from the tables and cell lists of the
# last power report, each time with one fault. The netlist of the windows
# cannot change without a new simulation, so the netlist with a loose cell
# goes to the split alone.
UNITS_FAIL_DIR := $(FAIL_DIR)/units
UNITS_FAIL_ARGS = POWER_DIR=$(POWER_DIR) REPORT_FILE=$(UNITS_FAIL_DIR)/none.rpt

.PHONY: power-report-fail

power-report-fail:
	for file in $(REPORT_DIR)/tt.tsv $(REPORT_DIR)/tt_workload_cells.txt $(REPORT_DIR)/ss_idle_cells.txt; do \
	  test -f $$file || { echo "POWER REPORT FAIL: $$file is missing, run make power-report first"; exit 1; }; done
	rm -rf $(UNITS_FAIL_DIR) && mkdir -p $(UNITS_FAIL_DIR)
	grep -v '^u_engine\.u_wbuf' $(REPORT_RULES) > $(UNITS_FAIL_DIR)/no_wbuf.tsv
	awk -F '\t' '$$2 != "sram"' $(REPORT_RULES) > $(UNITS_FAIL_DIR)/no_srams.tsv
	python3 checks/bad_inputs.py loose-cell --netlist $(REPORT_NETLIST) --out $(UNITS_FAIL_DIR)/loose.v
	for fault in raised total cut dropped; do cp -r $(REPORT_DIR) $(UNITS_FAIL_DIR)/$$fault; done
	python3 checks/bad_inputs.py raise-cell --cells $(REPORT_DIR)/tt_workload_cells.txt \
	  --out $(UNITS_FAIL_DIR)/raised/tt_workload_cells.txt
	python3 checks/bad_inputs.py raise-total --cells $(REPORT_DIR)/ss_idle_cells.txt --out $(UNITS_FAIL_DIR)/total/ss_idle_cells.txt
	python3 checks/bad_inputs.py cut-line --cells $(REPORT_DIR)/ss_idle_cells.txt --out $(UNITS_FAIL_DIR)/cut/ss_idle_cells.txt
	python3 checks/bad_inputs.py drop-cell --cells $(REPORT_DIR)/tt_workload_cells.txt \
	  --out $(UNITS_FAIL_DIR)/dropped/tt_workload_cells.txt
	$(call expect_failure,power-report-write,units_unmatched,$(UNITS_FAIL_ARGS) REPORT_DIR=$(REPORT_DIR) \
	  REPORT_RULES=$(UNITS_FAIL_DIR)/no_wbuf.tsv,^POWER REPORT FAIL: [0-9]+ cells match no rule$(comma) e.g. u_engine.u_wbuf)
	$(call expect_failure,power-report-write,units_no_srams,$(UNITS_FAIL_ARGS) REPORT_DIR=$(REPORT_DIR) \
	  REPORT_RULES=$(UNITS_FAIL_DIR)/no_srams.tsv,^POWER REPORT FAIL: the SRAM .* falls in no SRAM row)
	$(call expect_failure,power-units,units_unreached,\
	  UNITS_NETLIST=$(UNITS_FAIL_DIR)/loose.v,^POWER REPORT FAIL: logic named by number: 1 cell has no path)
	$(call expect_failure,power-report-write,units_raised,$(UNITS_FAIL_ARGS) \
	  REPORT_DIR=$(UNITS_FAIL_DIR)/raised,^POWER REPORT FAIL: .*tt_workload_cells.txt: the standard-cell rows. internal power adds up)
	$(call expect_failure,power-report-write,units_total,$(UNITS_FAIL_ARGS) \
	  REPORT_DIR=$(UNITS_FAIL_DIR)/total,^POWER REPORT FAIL: .*ss_idle_cells.txt$(comma) line [0-9]+: .* do not add up to its total)
	$(call expect_failure,power-report-write,units_cut,$(UNITS_FAIL_ARGS) \
	  REPORT_DIR=$(UNITS_FAIL_DIR)/cut,^POWER REPORT FAIL: .*ss_idle_cells.txt$(comma) line [0-9]+: unread line)
	$(call expect_failure,power-report-write,units_dropped,$(UNITS_FAIL_ARGS) \
	  REPORT_DIR=$(UNITS_FAIL_DIR)/dropped,^POWER REPORT FAIL: .*tt_workload_cells.txt lacks 1 cell of the netlist)
	echo "POWER REPORT FAIL ON BAD INPUTS: 7 of 7 caught"

# The hold-buffer report on the final database with the power report's
# lists by cell, one of them with a line cut short.
HOLD_FAIL_DIR := $(FAIL_DIR)/hold

.PHONY: hold-report-fail

hold-report-fail:
	for file in $(REPORT_DIR)/tt_workload_cells.txt $(REPORT_DIR)/tt_idle_cells.txt \
	  $(REPORT_DIR)/ss_workload_cells.txt $(REPORT_DIR)/ss_idle_cells.txt; do \
	  test -f $$file || { echo "HOLD REPORT FAIL: $$file is missing, run make power-report first"; exit 1; }; done
	rm -rf $(HOLD_FAIL_DIR) && mkdir -p $(HOLD_FAIL_DIR)/cut
	cp $(REPORT_DIR)/tt_workload_cells.txt $(REPORT_DIR)/tt_idle_cells.txt $(REPORT_DIR)/ss_workload_cells.txt \
	  $(HOLD_FAIL_DIR)/cut/
	python3 checks/bad_inputs.py cut-line --cells $(REPORT_DIR)/ss_idle_cells.txt --out $(HOLD_FAIL_DIR)/cut/ss_idle_cells.txt
	$(call expect_failure,hold-report,hold/power_cut,HOLD_POWER_DIR=$(HOLD_FAIL_DIR)/cut \
	  HOLD_REPORT=$(HOLD_FAIL_DIR)/power_cut.rpt,^HOLD REPORT FAIL: .*ss_idle_cells.txt$(comma) line [0-9]+: unread line)

# The clock tree split with the last power report's lists, once with the
# TT idle list cut short, once with the report's clock tree row raised, and
# once on the netlist with bank-0's add gate clocked from its issue gate.
# That puts buffers below a bank gate that has a gate below it, or below a
# gate at a third level where the bank gates already hang below their unit
# gate, so some fit no class. The classes alone must fail on it as well.
CLOCK_FAIL_DIR := $(FAIL_DIR)/clock_power
CLOCK_FAIL_GATE  := u_engine.u_scatter.g_bank[0].u_add_gate.u_icg
CLOCK_FAIL_UNDER := u_engine.u_scatter.g_bank[0].u_issue_gate.u_icg

.PHONY: clock-power-fail

clock-power-fail:
	for file in $(CLOCK_POWER_REPORT) $(addprefix $(CLOCK_POWER_LISTS)/,tt_idle_cells.txt tt_workload_cells.txt \
	  ss_idle_cells.txt ss_workload_cells.txt); do \
	  test -f $$file || { echo "CLOCK POWER FAIL: $$file is missing, run make power-report first"; exit 1; }; done
	rm -rf $(CLOCK_FAIL_DIR) && mkdir -p $(CLOCK_FAIL_DIR)/short
	cp $(addprefix $(CLOCK_POWER_LISTS)/,tt_workload_cells.txt ss_idle_cells.txt ss_workload_cells.txt) \
	  $(CLOCK_FAIL_DIR)/short/
	head -n 20000 $(CLOCK_POWER_LISTS)/tt_idle_cells.txt > $(CLOCK_FAIL_DIR)/short/tt_idle_cells.txt
	awk '/^TT, idle window$$/ { section = 1 } section && $$1 == "clock" && $$2 == "tree" { $$8 = sprintf("%.4f", $$8 + 0.01); section = 0 } 1' \
	  $(CLOCK_POWER_REPORT) > $(CLOCK_FAIL_DIR)/raised.rpt
	$(call expect_failure,clock-power,clock_power_short,CLOCK_POWER_LISTS=$(CLOCK_FAIL_DIR)/short \
	  CLOCK_POWER_REPORT=$(CLOCK_POWER_REPORT),^CLOCK POWER FAIL: .*tt_idle_cells.txt lacks [0-9]+ cells of the netlist)
	$(call expect_failure,clock-power,clock_power_raised,CLOCK_POWER_LISTS=$(CLOCK_POWER_LISTS) \
	  CLOCK_POWER_REPORT=$(CLOCK_FAIL_DIR)/raised.rpt,^CLOCK POWER FAIL: TT idle: the clock tree buffers add up to)
	python3 checks/bad_inputs.py move-clock --netlist $(CLOCK_POWER_NETLIST) --gate '$(CLOCK_FAIL_GATE)' \
	  --under '$(CLOCK_FAIL_UNDER)' --out $(CLOCK_FAIL_DIR)/nested.v
	$(call expect_failure,clock-power,clock_power_nested,CLOCK_POWER_NETLIST=$(CLOCK_FAIL_DIR)/nested.v \
	  CLOCK_POWER_LISTS=$(CLOCK_POWER_LISTS) CLOCK_POWER_REPORT=$(CLOCK_POWER_REPORT),^CLOCK POWER FAIL: [0-9]+ clock cells fit no class)
	$(call expect_failure,clock-classes,clock_classes_nested,\
	  CLOCK_CLASSES_NETLIST=$(CLOCK_FAIL_DIR)/nested.v,^CLOCK CLASSES FAIL: [0-9]+ clock cells fit no class)
	echo "CLOCK POWER FAIL ON BAD INPUTS: 4 of 4 caught"

# RENAMED HAND-OFF VIEWS
# The derivative is built under the RTL top's name and handed off under its
# own cell name. Each renamed view must equal the built one but for that
# name, and the level scu, which keeps its name, fails here.
RENAME_BUILT ?= $(VIEWS_DIR)
RENAME_DIR   ?= $(HANDOFF_DIR)

.PHONY: rename-check rename-check-fail

rename-check:
	python3 checks/rename_check.py --old $(TOP) --new $(CELL) --built $(RENAME_BUILT) --renamed $(RENAME_DIR)

# Each fault folder links the good renamed views and replaces one of them.
RENAME_FAIL_DIR    := $(FAIL_DIR)/rename
RENAME_FAULT_VIEWS := $(FAIL_DIR)/rename_views

define rename_fault
	mkdir -p $(RENAME_FAULT_VIEWS)/$(1)
	for view in $(RENAME_DIR)/$(CELL).* $(RENAME_DIR)/$(CELL)_*; do ln -s $$(realpath $$view) $(RENAME_FAULT_VIEWS)/$(1)/; done
	rm $(RENAME_FAULT_VIEWS)/$(1)/$(2)
endef

rename-check-fail:
	$(MAKE) --no-print-directory rename-check
	rm -rf $(RENAME_FAIL_DIR) $(RENAME_FAULT_VIEWS) && mkdir -p $(RENAME_FAIL_DIR)
	$(call rename_fault,lef_pin,$(CELL).lef)
	python3 checks/bad_inputs.py rename-pin --view $(RENAME_DIR)/$(CELL).lef --cell $(CELL) \
	  --out $(RENAME_FAULT_VIEWS)/lef_pin/$(CELL).lef
	$(call rename_fault,lef_obstruction,$(CELL).lef)
	python3 checks/bad_inputs.py rename-obstruction --view $(RENAME_DIR)/$(CELL).lef --cell $(CELL) \
	  --out $(RENAME_FAULT_VIEWS)/lef_obstruction/$(CELL).lef
	$(call rename_fault,netlist_submodule,$(CELL).v)
	python3 checks/bad_inputs.py rename-submodule --view $(RENAME_DIR)/$(CELL).v --cell $(CELL) \
	  --out $(RENAME_FAULT_VIEWS)/netlist_submodule/$(CELL).v
	$(call rename_fault,netlist_kept,$(CELL).v)
	cp $(RENAME_BUILT)/$(TOP).v $(RENAME_FAULT_VIEWS)/netlist_kept/$(CELL).v
	$(call rename_fault,library_corner,$(CELL)_ss.lib)
	python3 checks/bad_inputs.py library-without-corner --view $(RENAME_DIR)/$(CELL)_ss.lib --cell $(CELL) \
	  --out $(RENAME_FAULT_VIEWS)/library_corner/$(CELL)_ss.lib
	$(call rename_fault,gds_structure,$(CELL).gds)
	python3 checks/bad_inputs.py gds-rename-structure --view $(RENAME_DIR)/$(CELL).gds --cell $(CELL) \
	  --out $(RENAME_FAULT_VIEWS)/gds_structure/$(CELL).gds
	$(call rename_fault,gds_date,$(CELL).gds)
	python3 checks/bad_inputs.py gds-date --view $(RENAME_DIR)/$(CELL).gds --out $(RENAME_FAULT_VIEWS)/gds_date/$(CELL).gds
	$(call rename_fault,gds_kept,$(CELL).gds)
	ln -s $$(realpath $(RENAME_BUILT)/$(TOP).gds) $(RENAME_FAULT_VIEWS)/gds_kept/$(CELL).gds
	$(call rename_fault,gds_cut,$(CELL).gds)
	python3 checks/bad_inputs.py gds-cut --view $(RENAME_DIR)/$(CELL).gds --out $(RENAME_FAULT_VIEWS)/gds_cut/$(CELL).gds
	$(call rename_fault,power_missing,$(CELL)_power.rpt)
	$(call expect_failure,rename-check,rename/lef_pin,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/lef_pin,^$(CELL).lef: FAIL: line [0-9]+ differs: built .  PIN [a-z])
	$(call expect_failure,rename-check,rename/lef_obstruction,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/lef_obstruction,^$(CELL).lef: FAIL: line [0-9]+ differs: built .    LAYER M1 ;)
	$(call expect_failure,rename-check,rename/netlist_submodule,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/netlist_submodule,^$(CELL).v: FAIL: line [0-9]+ differs: built . fakeram)
	$(call expect_failure,rename-check,rename/netlist_kept,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/netlist_kept,^$(CELL).v: FAIL: line [0-9]+ still carries the old name $(TOP):)
	$(call expect_failure,rename-check,rename/library_corner,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/library_corner,^$(CELL)_ss.lib: FAIL: line [0-9]+ should read .library .$(CELL)_ss)
	$(call expect_failure,rename-check,rename/gds_structure,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/gds_structure,^$(CELL).gds: FAIL: structure [0-9]+ is $(CELL)_)
	$(call expect_failure,rename-check,rename/gds_date,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/gds_date,^$(CELL).gds: FAIL: structure .*: record 1 .BGNSTR.: the dates differ)
	$(call expect_failure,rename-check,rename/gds_kept,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/gds_kept,^$(CELL).gds: FAIL: structure [0-9]+ still carries the old name $(TOP))
	$(call expect_failure,rename-check,rename/gds_cut,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/gds_cut,^$(CELL).gds: FAIL: .* cannot be read)
	$(call expect_failure,rename-check,rename/power_missing,\
	  RENAME_DIR=$(RENAME_FAULT_VIEWS)/power_missing,^$(CELL)_power.rpt: FAIL: .* is missing)
	echo "RENAME CHECK FAIL ON BAD INPUTS: 10 of 10 caught"

# BANK COMPARISON
# The derivative's high macro held enabled in every accumulator bank changes
# power and no result. One short run of a patched copy must fail with the
# memory-activity package's line, and the same run must pass with a copy of
# the package whose single call of the comparison is deleted.
BANK_FAIL_DIR    := $(FAIL_DIR)/bank_compare
BANK_FAIL_SOURCE := $(BANK_FAIL_DIR)/src
BANK_FAIL_PATCH  := tests/faults/acc192_high_enable.patch
BANK_FAIL_RUN    ?= 6
BANK_FAIL_MODELS  = $(addprefix $(BANK_FAIL_SOURCE)/sim/,$(1) fakeram_256x64.v fakeram_256x128.v)
BANK_FAIL_SIM     = LEVEL=scu_acc192 DESIGN_JSON=$(BANK_FAIL_SOURCE)/designs/scu_acc192.json SIM_RUNS=$(BANK_FAIL_RUN) \
  SIM_DIR=$(BANK_FAIL_DIR)/$(1) SIM_MODELS="$(call BANK_FAIL_MODELS,$(2))"
BANK_PACKAGE     := $(BANK_FAIL_SOURCE)/sim/scu_acc192_memory_activity.sv
BANK_UNCOMPARED  := $(BANK_FAIL_SOURCE)/sim/uncompared_memory_activity.sv
BANK_FAIL_LINE   := ^  MEMORY ACTIVITY FAIL: u_acc[01] macros differ in the chip enable

.PHONY: bank-compare-fail

bank-compare-fail:
	test "$(LEVEL)" = scu_acc192 || { echo "BANK COMPARE FAIL: only LEVEL=scu_acc192 has two macros in a bank"; exit 1; }
	rm -rf $(BANK_FAIL_DIR) && mkdir -p $(BANK_FAIL_SOURCE)
	cp -r designs rtl tb model tests sim doc $(BANK_FAIL_SOURCE)/
	head -n 1 $(BANK_FAIL_PATCH) | grep -q '^deliberate test bug' \
	  || { echo "BANK COMPARE FAIL: $(BANK_FAIL_PATCH) does not begin as a test bug"; exit 1; }
	patch -p1 --no-backup-if-mismatch -d $(BANK_FAIL_SOURCE) < $(BANK_FAIL_PATCH) \
	  || { echo "BANK COMPARE FAIL: $(BANK_FAIL_PATCH) does not apply"; exit 1; }
	python3 flow/copy_design.py --design $(BANK_FAIL_SOURCE)/designs/scu_acc192.json --prefix $(BANK_FAIL_SOURCE)
	sed '/^ *compare_macros(/d' $(BANK_PACKAGE) > $(BANK_UNCOMPARED)
	test "$$(grep -c '^ *compare_macros(' $(BANK_PACKAGE))" = 1 \
	  && test $$(( $$(wc -l < $(BANK_PACKAGE)) - $$(wc -l < $(BANK_UNCOMPARED)) )) = 1 \
	  || { echo "BANK COMPARE FAIL: $(BANK_PACKAGE) does not call the comparison from exactly one line"; exit 1; }
	$(call expect_failure,sim,bank_compare/compared,$(call BANK_FAIL_SIM,compared,$(notdir $(BANK_PACKAGE))),$(BANK_FAIL_LINE))
	$(MAKE) -s --no-print-directory sim $(call BANK_FAIL_SIM,uncompared,$(notdir $(BANK_UNCOMPARED))) \
	  > $(BANK_FAIL_DIR)/uncompared.log 2>&1 \
	  || { tail -n 5 $(BANK_FAIL_DIR)/uncompared.log; echo "BANK COMPARE FAIL: the run fails without the comparison too"; exit 1; }
	echo "without the comparison: $$(grep -m 1 '^pass: run' $(BANK_FAIL_DIR)/uncompared.log)"
	echo "BANK COMPARE: fault caught by the comparison, passes without it"
