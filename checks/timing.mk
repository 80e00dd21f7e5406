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

TIMING_CHECK_DIR ?= build/pair
VIEWS_DIR        ?= build/views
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

.PHONY: pair-timing lef-pins cell-mix pair-dev-views timing-checks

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
