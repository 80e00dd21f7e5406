# TOOLS AND LAYOUT
# The file also runs on its own (make -f checks/timing.mk), so it takes the
# tools' variables and the layout's folders where no Makefile gave them.
# The layout include defines file targets, so the goal of the including
# Makefile is kept, and timing-checks is the goal only when run alone.
TIMING_OUTER_GOAL := $(.DEFAULT_GOAL)
ifndef PNR_EXE
include tools/flow.mk
endif
ifndef LAYOUT_RESULTS
-include flow/layout.mk
endif

TIMING_CHECK_DIR ?= $(BUILD)/pair
VIEWS_DIR        ?= $(BUILD)/views
PAIR_MACRO       ?= scu
PAIR_SDC         ?= constraints/scu_func.sdc
PAIR_THREADS     := 4
PAIR_RUN_EXE      = $(OPENROAD_EXE) -no_init -exit

# HAND-OFF VIEWS
PAIR_NETLIST   ?= $(VIEWS_DIR)/$(PAIR_MACRO).v
PAIR_LEF       ?= $(VIEWS_DIR)/$(PAIR_MACRO).lef
PAIR_LIB_slow  ?= $(VIEWS_DIR)/$(PAIR_MACRO)_ss.lib
PAIR_LIB_fast  ?= $(VIEWS_DIR)/$(PAIR_MACRO)_ff.lib
PAIR_SPEF_slow ?= $(VIEWS_DIR)/$(PAIR_MACRO)_ss.spef
PAIR_SPEF_fast ?= $(VIEWS_DIR)/$(PAIR_MACRO)_ff.spef

# CORNERS
PAIR_CORNERS    := slow fast
PAIR_CELLS_slow := $(ASAP7_SLOW_LIBS) $(SRAM_LIBS)
PAIR_CELLS_fast := $(subst _SS_,_FF_,$(ASAP7_SLOW_LIBS)) $(SRAM_LIBS)

.PHONY: pair-timing lef-pins cell-mix pair-dev-views port-hold port-hold-fail timing-checks

timing-checks:
	status=0; \
	for check in pair-timing lef-pins cell-mix; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	test $$status -eq 0

# TWO ABUTTED COPIES
# The routed views time with propagated clocks. Placed development views have
# no tree, so they are run with PAIR_CLOCK_TREE=0. Both analyses take the
# SDC's derates, since the timing models are written without them. Each
# session times the chain once for every east clock offset, a source latency
# on the east copy's clock port against the west copy's (negative is early).
PAIR_RUN          = $(TIMING_CHECK_DIR)/run
PAIR_CLOCK_TREE   ?= 1
PAIR_VIEW_DERATES ?= 1
PAIR_LIMIT_PS     ?= 10
PAIR_JOIN_SPEF    ?= 1
PAIR_EAST_CLOCK_OFFSETS_PS ?= -100 0 100

define pair_session
	env PAIR_THREADS=$(PAIR_THREADS) PAIR_MODE=$(2) PAIR_CORNER=$(1) PAIR_TOP=$(PAIR_MACRO)_pair PAIR_MACRO=$(PAIR_MACRO) \
	  PAIR_LIBS="$(PAIR_CELLS_$(1))" PAIR_MACRO_NETLIST=$(PAIR_NETLIST) PAIR_SPEF=$(PAIR_SPEF_$(1)) \
	  PAIR_JOINED_SPEF=$(if $(filter 1,$(PAIR_JOIN_SPEF)),$(PAIR_RUN)/pair_$(1).spef) \
	  PAIR_VIEW_LIB=$(PAIR_LIB_$(1)) PAIR_TOP_NETLIST=$(PAIR_RUN)/$(PAIR_MACRO)_pair.v PAIR_SDC=$(PAIR_SDC) \
	  PAIR_CORE_PERIOD_PS=$$(python3 -c 'print(round($(CLK_PERIOD_NS) * 1000))') \
	  PAIR_CLOCK_TREE=$(PAIR_CLOCK_TREE) PAIR_VIEW_DERATES=$(PAIR_VIEW_DERATES) PAIR_OUT=$(PAIR_RUN)/$(2)_$(1).tsv \
	  PAIR_EAST_CLOCK_OFFSETS_PS="$(PAIR_EAST_CLOCK_OFFSETS_PS)" \
	  $(PAIR_RUN_EXE) checks/abutted_pair.tcl > $(PAIR_RUN)/$(2)_$(1).log 2>&1 \
	  || { echo "$(2) timing at $(1) failed, see $(PAIR_RUN)/$(2)_$(1).log"; grep -E 'FAIL|ERROR|Error' $(PAIR_RUN)/$(2)_$(1).log | head -n 5; \
	       touch $(PAIR_RUN)/failed; }
	grep -h -E '^(clock assumption|derates)' $(PAIR_RUN)/$(2)_$(1).log | sed 's/^/$(2) $(1): /' || true

endef

define join_spef
	python3 checks/pair_spef.py --spef $(PAIR_SPEF_$(1)) --top $(PAIR_MACRO)_pair --output $(PAIR_RUN)/pair_$(1).spef

endef

pair-timing:
	rm -rf $(PAIR_RUN) && mkdir -p $(PAIR_RUN)
	missing=0; \
	for file in $(PAIR_NETLIST) $(PAIR_SDC) $(foreach corner,$(PAIR_CORNERS),$(PAIR_LIB_$(corner)) $(PAIR_SPEF_$(corner))); do \
	  test -f $$file || { echo "$$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "FAIL: pair timing, views missing"; exit 1; }
	python3 checks/pair_netlist.py --netlist $(PAIR_NETLIST) --module $(PAIR_MACRO) --top $(PAIR_MACRO)_pair \
	  --output $(PAIR_RUN)/$(PAIR_MACRO)_pair.v
	$(if $(filter 1,$(PAIR_JOIN_SPEF)),$(foreach corner,$(PAIR_CORNERS),$(call join_spef,$(corner))))
	$(foreach corner,$(PAIR_CORNERS),$(foreach mode,flat views,$(call pair_session,$(corner),$(mode))))
	python3 checks/pair_compare.py --corners $(PAIR_CORNERS) --offsets $(PAIR_EAST_CLOCK_OFFSETS_PS) \
	  --folder $(PAIR_RUN) --limit-ps $(PAIR_LIMIT_PS) --output $(PAIR_RUN)/chain_paths.tsv
	! test -e $(PAIR_RUN)/failed

# PORT HOLD BUFFERS
# The hold buffers behind the input ports of the routed database, by group,
# and the hold slack at FF that each group keeps without them, on its own
# budget and, for cin_*, in the flat pair with the east clk late. The
# buffers are bypassed in copies of the netlist and the FF parasitics, where
# each buffer's two pins become one node of the wire. The margin is what the
# layout's hold repair leaves at FF in a session of that corner alone.
PORT_HOLD_DIR       = $(TIMING_CHECK_DIR)/port_hold
PORT_HOLD_DB        ?= $(FINAL_RESULTS)/6_final.odb
PORT_HOLD_TABLE     ?= $(subst /results/,/reports/,$(dir $(PORT_HOLD_DB)))hold_$(notdir $(basename $(PORT_HOLD_DB))).tsv
PORT_HOLD_NETLIST   ?= $(PAIR_NETLIST)
PORT_HOLD_SPEF      ?= $(PAIR_SPEF_fast)
PORT_HOLD_SDCS      ?= func:$(PAIR_SDC) shift:constraints/scu_shift.sdc
PORT_HOLD_LATE_PS   ?= 100
PORT_HOLD_MARGIN_PS ?= 10
PORT_HOLD_THREADS   := 2

define port_hold_pair
	python3 checks/pair_netlist.py --netlist $(2) --module $(PAIR_MACRO) --top $(PAIR_MACRO)_pair \
	  --output $(PORT_HOLD_DIR)/$(1)/$(PAIR_MACRO)_pair.v
	python3 checks/pair_spef.py --spef $(3) --top $(PAIR_MACRO)_pair --output $(PORT_HOLD_DIR)/$(1)/pair_fast.spef
	env PAIR_THREADS=$(PORT_HOLD_THREADS) PAIR_MODE=flat PAIR_CORNER=fast PAIR_TOP=$(PAIR_MACRO)_pair PAIR_MACRO=$(PAIR_MACRO) \
	  PAIR_LIBS="$(PAIR_CELLS_fast)" PAIR_MACRO_NETLIST=$(2) PAIR_SPEF=$(3) PAIR_JOINED_SPEF=$(PORT_HOLD_DIR)/$(1)/pair_fast.spef \
	  PAIR_VIEW_LIB= PAIR_VIEW_DERATES=1 PAIR_TOP_NETLIST=$(PORT_HOLD_DIR)/$(1)/$(PAIR_MACRO)_pair.v PAIR_SDC=$(PAIR_SDC) \
	  PAIR_CORE_PERIOD_PS=$$(python3 -c 'print(round($(CLK_PERIOD_NS) * 1000))') PAIR_CLOCK_TREE=1 \
	  PAIR_OUT=$(PORT_HOLD_DIR)/$(1)/pair.tsv PAIR_EAST_CLOCK_OFFSETS_PS="$(PORT_HOLD_LATE_PS)" \
	  $(PAIR_RUN_EXE) checks/abutted_pair.tcl > $(PORT_HOLD_DIR)/$(1)/pair.log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(PORT_HOLD_DIR)/$(1)/pair.log | head -n 5; \
	       echo "PORT HOLD FAIL: pair timing of the $(1) copy, see $(PORT_HOLD_DIR)/$(1)/pair.log"; exit 1; }
	$(call port_hold_spef_clean,$(PORT_HOLD_DIR)/$(1)/pair.log)
	$(foreach sdc,$(PORT_HOLD_SDCS),$(call port_hold_own,$(1),$(2),$(3),$(firstword $(subst :, ,$(sdc))),$(lastword $(subst :, ,$(sdc)))))
endef

define port_hold_own
	env PORT_HOLD_THREADS=$(PORT_HOLD_THREADS) PORT_HOLD_LIBS="$(PAIR_CELLS_fast)" PORT_HOLD_MACRO=$(PAIR_MACRO) \
	  PORT_HOLD_NETLIST=$(2) PORT_HOLD_SPEF=$(3) PORT_HOLD_MODE=$(4) PORT_HOLD_SDC=$(5) PORT_HOLD_VARIANT=$(1) \
	  PORT_HOLD_BUFFERS=$(PORT_HOLD_DIR)/buffers.tsv PORT_HOLD_OUT=$(PORT_HOLD_DIR)/$(1)/own_$(4).tsv \
	  $(PAIR_RUN_EXE) checks/port_hold_timing.tcl > $(PORT_HOLD_DIR)/$(1)/own_$(4).log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(PORT_HOLD_DIR)/$(1)/own_$(4).log | head -n 5; \
	       echo "PORT HOLD FAIL: own budgets of the $(1) copy in $(4) mode, see $(PORT_HOLD_DIR)/$(1)/own_$(4).log"; exit 1; }
	$(call port_hold_spef_clean,$(PORT_HOLD_DIR)/$(1)/own_$(4).log)

endef

# A SPEF net that names a pin the netlist lacks is only a warning, and the
# pin then times without its wire.
define port_hold_spef_clean
	! grep -m 3 -E '^\[WARNING [A-Z]+-[0-9]+\] .*\.spef' $(1) || { echo "PORT HOLD FAIL: parasitics and netlist differ, see $(1)"; exit 1; }
endef

port-hold:
	rm -rf $(PORT_HOLD_DIR) && mkdir -p $(PORT_HOLD_DIR)/release $(PORT_HOLD_DIR)/bypassed
	for file in $(PORT_HOLD_DB) $(PORT_HOLD_TABLE) $(PORT_HOLD_NETLIST) $(PORT_HOLD_SPEF) $(PAIR_SDC) \
	  $(foreach sdc,$(PORT_HOLD_SDCS),$(lastword $(subst :, ,$(sdc)))); do \
	  test -f $$file || { echo "PORT HOLD FAIL: $$file is missing"; exit 1; }; done
	env PORT_HOLD_DB=$(PORT_HOLD_DB) PORT_HOLD_LIST=$(PORT_HOLD_DIR)/buffers.tsv \
	  $(PAIR_RUN_EXE) -threads $(PORT_HOLD_THREADS) checks/port_hold_buffers.tcl > $(PORT_HOLD_DIR)/buffers.log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(PORT_HOLD_DIR)/buffers.log | head -n 5; exit 1; }
	grep -E '^hold buffers' $(PORT_HOLD_DIR)/buffers.log
	python3 checks/port_hold_summary.py count --buffers $(PORT_HOLD_DIR)/buffers.tsv --hold-table $(PORT_HOLD_TABLE) \
	  > $(PORT_HOLD_DIR)/counts.rpt || { cat $(PORT_HOLD_DIR)/counts.rpt; exit 1; }
	cat $(PORT_HOLD_DIR)/counts.rpt
	python3 checks/port_hold_bypass.py --buffers $(PORT_HOLD_DIR)/buffers.tsv --module $(PAIR_MACRO) \
	  --netlist $(PORT_HOLD_NETLIST) --spef $(PORT_HOLD_SPEF) \
	  --output-netlist $(PORT_HOLD_DIR)/bypassed/$(PAIR_MACRO).v --output-spef $(PORT_HOLD_DIR)/bypassed/$(PAIR_MACRO)_ff.spef
	$(call port_hold_pair,release,$(PORT_HOLD_NETLIST),$(PORT_HOLD_SPEF))
	$(call port_hold_pair,bypassed,$(PORT_HOLD_DIR)/bypassed/$(PAIR_MACRO).v,$(PORT_HOLD_DIR)/bypassed/$(PAIR_MACRO)_ff.spef)
	rm -f $(PORT_HOLD_DIR)/*/pair_fast.spef
	python3 checks/port_hold_summary.py report --buffers $(PORT_HOLD_DIR)/buffers.tsv \
	  --own $(foreach variant,release bypassed,$(foreach sdc,$(PORT_HOLD_SDCS),$(PORT_HOLD_DIR)/$(variant)/own_$(firstword $(subst :, ,$(sdc))).tsv)) \
	  --pair-release $(PORT_HOLD_DIR)/release/pair.tsv --pair-bypassed $(PORT_HOLD_DIR)/bypassed/pair.tsv \
	  --late-ps $(PORT_HOLD_LATE_PS) --margin-ps $(PORT_HOLD_MARGIN_PS) > $(PORT_HOLD_DIR)/slack.rpt \
	  || { cat $(PORT_HOLD_DIR)/slack.rpt; exit 1; }
	cat $(PORT_HOLD_DIR)/slack.rpt

# The same run on spoiled inputs, each of which must stop it: a hold report
# table short of one row, a netlist without one of the port hold buffers, a
# missing SPEF, and the summary of the last run with the slack of a port
# without buffers changed in the bypassed copy.
PORT_HOLD_FAIL_DIR = $(TIMING_CHECK_DIR)/port_hold_fail

define port_hold_expect
	if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-hold TIMING_CHECK_DIR=$(PORT_HOLD_FAIL_DIR)/$(1) \
	  $(2) > $(PORT_HOLD_FAIL_DIR)/$(1).log 2>&1; then echo "not caught: $(1)"; exit 1; fi
	grep -m 1 -E '$(3)' $(PORT_HOLD_FAIL_DIR)/$(1).log | sed 's/^/caught: $(1): /' | grep . \
	  || { echo "$(1) failed for another reason, see $(PORT_HOLD_FAIL_DIR)/$(1).log"; exit 1; }

endef

port-hold-fail:
	rm -rf $(PORT_HOLD_FAIL_DIR) && mkdir -p $(PORT_HOLD_FAIL_DIR)
	for file in $(PORT_HOLD_DIR)/buffers.tsv $(PORT_HOLD_DIR)/bypassed/own_func.tsv; do \
	  test -f $$file || { echo "PORT HOLD FAIL: $$file is missing, run make port-hold first"; exit 1; }; done
	sed '2d' $(PORT_HOLD_TABLE) > $(PORT_HOLD_FAIL_DIR)/hold_short.tsv
	buffer=$$(awk -F'\t' '$$5 == "port" { print $$1; exit }' $(PORT_HOLD_DIR)/buffers.tsv); \
	  sed -E "s/ $$buffer / renamed_$$buffer /" $(PORT_HOLD_NETLIST) > $(PORT_HOLD_FAIL_DIR)/short.v
	awk -F'\t' 'BEGIN { OFS = FS } $$3 == "hresetn" { $$4 = $$4 + 5 } { print }' $(PORT_HOLD_DIR)/bypassed/own_func.tsv \
	  > $(PORT_HOLD_FAIL_DIR)/own_func_moved.tsv
	$(call port_hold_expect,hold_table,PORT_HOLD_TABLE=$(PORT_HOLD_FAIL_DIR)/hold_short.tsv,^PORT HOLD FAIL: the buffer table disagrees)
	$(call port_hold_expect,netlist,PORT_HOLD_NETLIST=$(PORT_HOLD_FAIL_DIR)/short.v,^PORT HOLD FAIL: 1 of the buffers are missing)
	$(call port_hold_expect,spef,PORT_HOLD_SPEF=$(PORT_HOLD_FAIL_DIR)/none.spef,^PORT HOLD FAIL: .* is missing)
	if python3 checks/port_hold_summary.py report --buffers $(PORT_HOLD_DIR)/buffers.tsv \
	  --own $(PORT_HOLD_DIR)/release/own_func.tsv $(PORT_HOLD_FAIL_DIR)/own_func_moved.tsv \
	  --pair-release $(PORT_HOLD_DIR)/release/pair.tsv --pair-bypassed $(PORT_HOLD_DIR)/bypassed/pair.tsv \
	  --late-ps $(PORT_HOLD_LATE_PS) --margin-ps $(PORT_HOLD_MARGIN_PS) > $(PORT_HOLD_FAIL_DIR)/summary.log 2>&1; then \
	  echo "not caught: summary"; exit 1; fi
	grep -m 1 -E '^PORT HOLD FAIL: .* inconsistencies' $(PORT_HOLD_FAIL_DIR)/summary.log | sed 's/^/caught: summary: /' | grep . \
	  || { echo "summary failed for another reason, see $(PORT_HOLD_FAIL_DIR)/summary.log"; exit 1; }
	echo "PORT HOLD FAILS ON BAD INPUTS: 4 of 4 caught"

# EAST AND WEST PINS
lef-pins:
	python3 checks/lef_pins.py $(PAIR_LEF) --macro $(PAIR_MACRO)

# THRESHOLD MIX AND UTILIZATION
# A DEF is read with the layout's LEFs, an .odb as it is.
CELL_MIX_DB ?= $(LAYOUT_RESULTS)/3_place.odb
CELL_MIX_LOG = $(TIMING_CHECK_DIR)/cell_mix.log

cell-mix:
	mkdir -p $(TIMING_CHECK_DIR)
	env CELL_MIX_THREADS=$(PAIR_THREADS) CELL_MIX_DB=$(CELL_MIX_DB) CELL_MIX_LEFS="$(LAYOUT_LEFS)" \
	  CELL_MIX_SLVT_MAX=25 CELL_MIX_UTILIZATION_MIN=50 CELL_MIX_UTILIZATION_MAX=70 \
	  $(PAIR_RUN_EXE) checks/cell_mix.tcl > $(CELL_MIX_LOG) 2>&1 \
	  || { grep -E '^(die|core|standard|area|FAIL)' $(CELL_MIX_LOG) || tail -n 5 $(CELL_MIX_LOG); \
	       grep -q '^FAIL' $(CELL_MIX_LOG) || echo "FAIL: cell mix did not finish, see $(CELL_MIX_LOG)"; exit 1; }
	grep -E '^(die|core|standard|area|PASS)' $(CELL_MIX_LOG)
	grep -q '^PASS' $(CELL_MIX_LOG)

# DEVELOPMENT VIEWS
# Before the hand-off, views are written from a snapshot of the placed
# database into $(PAIR_DEV_DIR), one corner a session, from the SDC without
# its driving cells, since the timing model would count the clock port's
# driver into every arc. Run the pair check on them with
#   make -f checks/timing.mk pair-timing VIEWS_DIR=build/pair/dev PAIR_CLOCK_TREE=0
PAIR_DEV_DIR     := $(TIMING_CHECK_DIR)/dev
PAIR_DEV_DB      ?= $(LAYOUT_RESULTS)/3_place.odb
PAIR_DEV_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v
PAIR_DEV_CLOCK_TREE ?= 0
PAIR_DEV_SUFFIX_slow := ss
PAIR_DEV_SUFFIX_fast := ff

define dev_session
	env PAIR_THREADS=$(PAIR_THREADS) PAIR_CORNER=$(1) PAIR_MACRO=$(PAIR_MACRO) PAIR_LIBS="$(PAIR_CELLS_$(1))" \
	  PAIR_DEV_DB=$(PAIR_DEV_DIR)/snapshot.odb PAIR_VIEW_SDC=$(PAIR_DEV_DIR)/view.sdc PAIR_CLOCK_TREE=$(PAIR_DEV_CLOCK_TREE) \
	  PAIR_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  PAIR_DEV_SPEF=$(PAIR_DEV_DIR)/$(PAIR_MACRO)_$(PAIR_DEV_SUFFIX_$(1)).spef \
	  PAIR_DEV_LIB=$(PAIR_DEV_DIR)/$(PAIR_MACRO)_$(PAIR_DEV_SUFFIX_$(1)).lib \
	  PAIR_DEV_LEF=$(if $(filter slow,$(1)),$(PAIR_DEV_DIR)/$(PAIR_MACRO).lef) \
	  $(PAIR_RUN_EXE) checks/dev_views.tcl > $(PAIR_DEV_DIR)/views_$(1).log 2>&1 \
	  || { tail -n 5 $(PAIR_DEV_DIR)/views_$(1).log; exit 1; }

endef

pair-dev-views:
	rm -rf $(PAIR_DEV_DIR) && mkdir -p $(PAIR_DEV_DIR)
	cp $(PAIR_DEV_DB) $(PAIR_DEV_DIR)/snapshot.odb
	cp $(PAIR_DEV_NETLIST) $(PAIR_DEV_DIR)/$(PAIR_MACRO).v
	grep -v '^set_driving_cell' $(PAIR_SDC) > $(PAIR_DEV_DIR)/view.sdc
	$(foreach corner,$(PAIR_CORNERS),$(call dev_session,$(corner)))
	ls $(PAIR_DEV_DIR)

ifeq ($(TIMING_OUTER_GOAL),)
.DEFAULT_GOAL := timing-checks
else
.DEFAULT_GOAL := $(TIMING_OUTER_GOAL)
endif
