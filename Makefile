SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# LEVELS
# scu is the macro of the specification. scu_acc192 is its
# derivative, whose accumulator banks are each a 256x128 and a 256x64 SRAM.
# Both have the RTL top scu; the level chooses the design's description and
# through it the RTL, the layout settings and the SRAM views, as well as the
# sign-off configuration, the build folder and the hand-off cell name.
LEVEL ?= scu
# Each level has its SRAM models and the memory-activity package that the
# bench reads, which counts each accumulator bank once.
ifeq ($(LEVEL),scu)
DESIGN_JSON := design.json
BUILD := build
SIM_MODELS := sim/scu_memory_activity.sv sim/fakeram_256x64.v sim/fakeram7_256x256.v
else ifeq ($(LEVEL),scu_acc192)
DESIGN_JSON := designs/scu_acc192.json
BUILD := build/scu_acc192
SIM_MODELS := sim/scu_acc192_memory_activity.sv sim/fakeram_256x64.v sim/fakeram_256x128.v
else
$(error LEVEL is scu or scu_acc192, not '$(LEVEL)')
endif
CELL := $(LEVEL)
export LEVEL

# DESIGN
TOP := scu
COLS ?= $(shell sed -nE "s/.*parameter int COLS = ([0-9]+).*/\1/p" rtl/scu.sv)
# The core period is read from the design's description, as sign-off and
# the constraints read it.
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"))')
# The constraints read the period from design.json, so a level's own
# description must give the same period.
ifneq ($(CLK_PERIOD_NS),$(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))'))
$(error $(DESIGN_JSON) gives another core period than design.json)
endif
FUNC_SDC := constraints/scu_func.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CORES ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
# The SRAM masters of the level, as its description lists them
SRAM_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
FLOW_CONFIG := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["config"])')

# BUILD FOLDERS
SYNTH_DIR := $(BUILD)/synth
SIM_DIR := $(BUILD)/sim
EQUIV_DIR := $(BUILD)/eq
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/flow.mk
include flow/layout.mk
include flow/spare_eco.mk
include checks/checks.mk
include checks/timing.mk
include checks/seeds.mk
include formal/formal.mk

.DEFAULT_GOAL := all

.PHONY: all sim bench bench-runs lock-design synth equiv equiv-layout equiv-final equiv-final-fail early early-synth ci clean-synth

all: synth

# SIMULATION
# Positions in the bench's list of runs, 1 for the first, or empty for every
# run
SIM_RUNS ?=

sim:
	$(run_simulation)

# SIGN-OFF SUBSETS
# Each subset writes to its own folder, so runs never empty each other's.
lock-design:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff-design

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

# The bench without mutants and coverage, which CI runs on the derivative
bench-runs:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff-bench-runs

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(DESIGN_JSON) tools/synth.tcl tools/flow.mk
	$(run_synthesis)

# EQUIVALENCE
equiv: $(EQUIV_DIR)/synth/PASS

$(EQUIV_DIR)/synth/PASS: $(SYNTH_NETLIST) $(EQUIV_TEMPLATE)
	$(call run_equivalence,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,0)

# The last netlist of the layout flow in CI, after global placement with the
# scan chains stitched. The layout include names it.
equiv-layout: $(SYNTH_NETLIST)
	test -n "$(LAYOUT_NETLIST)" || { echo "LAYOUT_NETLIST is not set by flow/layout.mk"; exit 1; }
	test -f "$(LAYOUT_NETLIST)" || { echo "$(LAYOUT_NETLIST) is missing"; exit 1; }
	$(call run_equivalence,$(EQUIV_DIR)/layout,$(LAYOUT_NETLIST),$(SYNTH_DIR)/stages,1)

# The signed-off netlist, routed and through the timing ECO stage. As for
# the placed netlist, the scan enable is held low and scan_out leaves both
# sides. Its spare cells and ECO buffers stay in the proof. The spare inputs
# are tied low and the spare flops lie on the scan chains, so with the scan
# enable low nothing reads them. Fill and tap cells have no logic and are
# not written to the netlist.
EQUIV_FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
EQUIV_FINAL_DIR ?= $(EQUIV_DIR)/final

equiv-final: $(SYNTH_NETLIST)
	test -f "$(EQUIV_FINAL_NETLIST)" || { echo "$(EQUIV_FINAL_NETLIST) is missing"; exit 1; }
	$(call run_equivalence,$(EQUIV_FINAL_DIR),$(EQUIV_FINAL_NETLIST),$(SYNTH_DIR)/stages,1)

# Bad copies of the signed-off netlist, outside CI and sign-off. In one the
# AND before the data input of irq_enable[0] is made an OR, which must be
# proved unequal. A register of the AHB block is used because a trace from
# the port reaches it within a few cycles. The other copy holds a tap cell,
# which the libraries lack, and must be refused rather than left out of the
# proof.
EQUIV_FAIL_DIR := $(FAIL_DIR)/equiv
EQUIV_FAIL_RUN = EQUIV_FINAL_NETLIST=$(EQUIV_FAIL_DIR)/$(1).v EQUIV_FINAL_DIR=$(EQUIV_FAIL_DIR)/$(1) -o $(SYNTH_NETLIST)

equiv-final-fail: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_FAIL_DIR) && mkdir -p $(EQUIV_FAIL_DIR)
	python3 checks/bad_inputs.py swap-gate --netlist $(EQUIV_FINAL_NETLIST) --flop 'u_ahb.irq_enable[0]' \
	  --out $(EQUIV_FAIL_DIR)/swapped.v
	python3 checks/bad_inputs.py add-tap --netlist $(EQUIV_FINAL_NETLIST) --cell TAPCELL_ASAP7_75t_R \
	  --out $(EQUIV_FAIL_DIR)/tapped.v
	$(call expect_failure,equiv-final,equiv/swapped,$(call EQUIV_FAIL_RUN,swapped),^EQUIVALENCE FAIL: not equivalent)
	$(call expect_failure,equiv-final,equiv/tapped,$(call EQUIV_FAIL_RUN,tapped),^EQUIVALENCE FAIL: netlist refused)
	echo "EQUIVALENCE FAIL ON BAD INPUTS: 2 of 2 caught"

# EARLY SIGN-OFF
# Constraints and taps judged on the placed DEF. For a look at the
# synthesized netlist alone, give EARLY_DATABASE=build/synth/scu.v.
EARLY_DATABASE ?= $(if $(LAYOUT_DEF),$(LAYOUT_DEF),$(SYNTH_NETLIST))

early:
	test -f "$(EARLY_DATABASE)" || { echo "$(EARLY_DATABASE) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_DATABASE) --out $(BUILD)/signoff-early

early-synth:
	$(MAKE) --no-print-directory early EARLY_DATABASE=$(SYNTH_NETLIST)

# CONTINUOUS INTEGRATION
# For both levels: lock, design and bench with mutants and coverage, the
# clock gate check on the RTL, synthesis with an equivalence check against
# the RTL, the layout through global placement with the floorplan check, the
# equivalence check of the placed netlist and the early sign-off on the
# placed DEF. Four lanes run side by side, each a list of LEVEL:TARGET
# steps. Every step runs, and the last line counts them.
CI_LANES ?= base-bench base-layout derivative-bench derivative-layout
CI_LANE_base-bench ?= scu:bench scu:gate-check
CI_LANE_base-layout ?= scu:synth scu:equiv scu:place scu:check-floorplan scu:equiv-layout \
  scu:early
CI_LANE_derivative-bench ?= scu_acc192:bench scu_acc192:gate-check
CI_LANE_derivative-layout ?= scu_acc192:synth scu_acc192:equiv scu_acc192:place scu_acc192:check-floorplan \
  scu_acc192:equiv-layout scu_acc192:early
CI_DIR := build/ci

.PHONY: ci $(addprefix ci-lane-,$(CI_LANES))

ci:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=target $(addprefix ci-lane-,$(CI_LANES)) || true
	passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	  test -f $(CI_DIR)/$$lane.count || { echo "FAILED: lane $$lane did not finish"; failed=$$((failed + 1)); continue; }; \
	  read lane_passed lane_failed < $(CI_DIR)/$$lane.count; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_LANE_$*); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory -j 1 LEVEL=$${step%%:*} $${step#*:}; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "lane $*: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	echo "$$passed $$failed" > $(CI_DIR)/$*.count

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)

# HAND-OFF
# The views of the routed macro, the constraints of both modes and the power
# report in one folder, with the size, checksum and commit of each file. The
# constraints there set the core period on their first line, so that they
# stand without the design's description.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := scu.gds scu.lef scu_ss.lib scu_tt.lib scu_ff.lib scu.v scu_ss.spef scu_tt.spef scu_ff.spef \
  scu.sdc scu_power.rpt
HANDOFF_FILES = $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS))
HANDOFF_SDCS = $(FUNC_SDC) constraints/scu_shift.sdc
HANDOFF_NAMES = $(patsubst $(TOP)%,$(CELL)%,$(HANDOFF_VIEWS))

.PHONY: handoff

# The derivative's views are built under the RTL top's name. They are
# handed off under the level's cell name, so that an accelerator can hold
# both cells, and checked against the built views before the manifest is
# written.
handoff:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for file in $(HANDOFF_FILES) $(HANDOFF_SDCS); do \
	  test -f $$file || { echo "HANDOFF FAIL: $$file is missing"; exit 1; }; done
ifeq ($(CELL),$(TOP))
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
else
	python3 flow/rename_cell.py --old $(TOP) --new $(CELL) --views $(VIEWS_DIR) --out $(HANDOFF_DIR)
	$(MAKE) --no-print-directory rename-check RENAME_BUILT=$(VIEWS_DIR) RENAME_DIR=$(HANDOFF_DIR)
endif
	for file in $(HANDOFF_SDCS); do \
	  { printf 'set core_period %s\n' "$$(python3 -c 'print(round($(CLK_PERIOD_NS) * 1000))')"; cat $$file; } \
	    > $(HANDOFF_DIR)/$$(basename $$file); done
	python3 flow/manifest.py --top $(CELL) --out $(HANDOFF_DIR)/MANIFEST.tsv \
	  $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES) $(notdir $(HANDOFF_SDCS)))

# FULL SIGN-OFF
# From the RTL to the routed layout with its timing ECO stage, the spare
# report, the views and the hand-off folder, the whole sign-off in both modes
# at every corner, and then the project's own proof of the routed netlist
# against the RTL and its checks on the same layout.
# Every step runs, and the last line counts them. The clock report here
# times the final database with extracted parasitics, while the tree stage
# keeps its own report on estimated wires. The clock gate check runs on the
# synthesized netlist as well as on the routed one.

ROUTED_CHECKS = clock-report scan-shift reset-x idle-power pair-timing lef-pins cell-mix drop-estimate \
  gate-check-netlist gate-check-synth
ROUTED_CHECK_VARS = CHECK_NETLIST=$(FINAL_RESULTS)/6_final.v CHECK_SPEF=$(VIEWS_DIR)/scu_tt.spef \
  CELL_MIX_DB=$(FINAL_RESULTS)/6_final.odb \
  CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SDC=$(FINAL_RESULTS)/6_final.sdc

.PHONY: signoff signoff-checks lef-release lef-release-fail

signoff:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan place check-floorplan cts grt route final gds eco
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views handoff
	passed=0; failed=0; \
	if signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(LEVEL); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAILED: signoff $(SIGNOFF_CONFIG)"; fi; \
	for checks in equiv-final signoff-checks lef-release; do \
	  if $(MAKE) --no-print-directory $$checks; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$checks"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-checks:
	passed=0; failed=0; \
	for check in $(ROUTED_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check $(ROUTED_CHECK_VARS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ABSTRACT
# The accelerator's array was laid out with the abstract of release 1.2 up
# to release 1.4. Release 2.0 shrinks the outline, which is now given but
# not compared. The reference is the abstract that make views wrote at
# e79ed17, without its comment line.
LEF_REFERENCE := checks/reference/scu_release_1_2.lef
RELEASE_LEF   ?= $(VIEWS_DIR)/scu.lef

# A level with straps of its own pitch (SCU_M9_STRAPS: width, spacing,
# pitch, offset) is held to that pitch.
LEF_STRAP_PITCH := $(word 3,$(shell sed -nE 's/^export SCU_M9_STRAPS *= *(.*)/\1/p' $(FLOW_CONFIG)))

lef-release:
	python3 checks/lef_compare.py --reference $(LEF_REFERENCE) --lef $(RELEASE_LEF) \
	  $(if $(LEF_STRAP_PITCH),--strap-pitch M9=$(LEF_STRAP_PITCH))

# Bad copies of RELEASE_LEF
LEF_FAIL_DIR := $(FAIL_DIR)/lef

lef-release-fail:
	$(MAKE) --no-print-directory lef-release
	rm -rf $(LEF_FAIL_DIR) && mkdir -p $(LEF_FAIL_DIR)
	for fault in lef-swap lef-exchange lef-edge lef-layer lef-size strap-width strap-pitch lef-cut lef-no-pins; do \
	  python3 checks/bad_inputs.py $$fault --lef $(RELEASE_LEF) --out $(LEF_FAIL_DIR)/$$fault.lef; done
	$(call expect_failure,lef-release,lef/swapped,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-swap.lef,^  pin order in the file differs)
	$(call expect_failure,lef-release,lef/exchanged,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-exchange.lef,^  west edge: pin order along the edge differs)
	$(call expect_failure,lef-release,lef/edge,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-edge.lef,^  pin ahb_.*: on the north edge against the south edge)
	$(call expect_failure,lef-release,lef/layer,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-layer.lef,^  pin cin_.*: shape 1 on M[0-9]+ against M[0-9]+)
	$(call expect_failure,lef-release,lef/size,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-size.lef,^  pin res_.*: shape 1 is .* um against .* um)
	$(call expect_failure,lef-release,lef/strap_width,RELEASE_LEF=$(LEF_FAIL_DIR)/strap-width.lef,^  VDD M9: strap widths)
	$(call expect_failure,lef-release,lef/strap_pitch,RELEASE_LEF=$(LEF_FAIL_DIR)/strap-pitch.lef,^  VSS M9: strap pitch)
	$(call expect_failure,lef-release,lef/missing,RELEASE_LEF=$(LEF_FAIL_DIR)/none.lef,^LEF RELEASE FAIL: .* is missing)
	$(call expect_failure,lef-release,lef/cut,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-cut.lef,^LEF RELEASE FAIL: .* cannot be read)
	$(call expect_failure,lef-release,lef/no_pins,RELEASE_LEF=$(LEF_FAIL_DIR)/lef-no-pins.lef,^LEF RELEASE FAIL: .* cannot be read: no pins)
	echo "LEF RELEASE FAIL ON BAD INPUTS: 10 of 10 caught"

# RELEASE 2.2
# Up to release 3.0 (commit a0bcae8) the level scu was release 2.2
# unchanged: its synthesized netlist, routed DEF, LEF and netlist byte for
# byte those of release 2.2's release build (commit 05a1d6f), its SPEF equal
# past the header, its GDS apart from the dates in its records, and its
# Liberty within 1% or 0.5 ps. The RTL of release 3.1 changes every view, so
# these targets are outside the build and CI, and pass at release 3.0.
BASE_TABLE := checks/reference/release_2_2.tsv
BASE_FAIL_DIR = $(FAIL_DIR)/base

.PHONY: base-compare base-synth-compare base-compare-fail

base-compare:
	test "$(LEVEL)" = scu || { echo "BASE COMPARE FAIL: release 2.2 is the level scu"; exit 1; }
	python3 checks/base_compare.py --build $(BUILD) --table $(BASE_TABLE)

base-synth-compare:
	test "$(LEVEL)" = scu || { echo "BASE COMPARE FAIL: release 2.2 is the level scu"; exit 1; }
	python3 checks/base_compare.py --build $(BUILD) --table $(BASE_TABLE) --only synth/scu.v

# Changes that must fail, and two that must pass: the SPEF header and the
# structure dates of the GDS.
base-compare-fail:
	rm -rf $(BASE_FAIL_DIR) && mkdir -p $(BASE_FAIL_DIR)
	for change in "synth/scu.v byte" "views/scu.lef byte" "views/scu_tt.spef byte" "views/scu.gds record" \
	  "views/scu_ss.lib figure-large" "views/scu_tt.spef header" "views/scu.gds date" "views/scu_ff.lib figure-small"; do \
	  set -- $$change; python3 checks/bad_inputs.py base-alter --build $(BUILD) --view $$1 --change $$2 \
	    --out $(BASE_FAIL_DIR)/$$2_$$(basename $$1); done
	for case in byte_scu.v byte_scu.lef byte_scu_tt.spef record_scu.gds figure-large_scu_ss.lib; do \
	  if python3 checks/base_compare.py --build $(BASE_FAIL_DIR)/$$case --table $(BASE_TABLE) > $(BASE_FAIL_DIR)/$$case.log; then \
	    echo "not caught: $$case"; exit 1; fi; \
	  grep -m 1 '^differs:' $(BASE_FAIL_DIR)/$$case.log | sed "s/^/caught: $$case: /"; done
	for case in header_scu_tt.spef date_scu.gds figure-small_scu_ff.lib; do \
	  python3 checks/base_compare.py --build $(BASE_FAIL_DIR)/$$case --table $(BASE_TABLE) > $(BASE_FAIL_DIR)/$$case.log \
	    || { echo "refused: $$case, see $(BASE_FAIL_DIR)/$$case.log"; exit 1; }; \
	  echo "passed as it must: $$case"; done
	if python3 checks/base_compare.py --build $(BASE_FAIL_DIR)/none --table $(BASE_TABLE) > $(BASE_FAIL_DIR)/none.log; then \
	  echo "not caught: none"; exit 1; fi
	grep -m 1 'is missing' $(BASE_FAIL_DIR)/none.log | sed 's/^/caught: none: /'
	echo "BASE COMPARE ON BAD INPUTS: 6 of 6 caught, 3 of 3 allowed changes passed"
