# LAYOUT
# The stock flow runs on the synthesized netlist, with its own synthesis
# skipped: the netlist and SDC are copied in under the names that synthesis
# would give them, and make is told (-o) never to rebuild those.
LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SYNTH_NETLIST  ?= $(BUILD)/synth/scu.v
LAYOUT_INPUT   ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/scu_func.sdc
LAYOUT_VARIANT ?= base
LAYOUT_WORK    ?= $(LAYOUT_ROOT)/$(BUILD)/layout
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/scu/$(LAYOUT_VARIANT)
LAYOUT_REPORTS  = $(LAYOUT_WORK)/reports/asap7/scu/$(LAYOUT_VARIANT)

# Placed views for equivalence and the early sign-off, with the chains
# stitched and without tap cells.
LAYOUT_NETLIST  = $(LAYOUT_RESULTS)/3_place.v
LAYOUT_DEF      = $(LAYOUT_RESULTS)/3_place.def
FLOW_HOME      ?= /opt/orfs/flow

# Settings that name the router's own options.
include $(LAYOUT_ROOT)/tools/layout/layout.mk

# The timing ECO stage on the routed database gives the signed-off layout,
# variant eco, which the views, the pictures and the routed checks read. A
# change of metal alone on its spare cells (flow/spare_eco.mk) gives a
# variant of its own, read by FINAL_VARIANT=name.
include $(LAYOUT_ROOT)/flow/eco.mk
FINAL_VARIANT ?= eco
FINAL_RESULTS  = $(LAYOUT_WORK)/results/asap7/scu/$(FINAL_VARIANT)
FINAL_REPORTS  = $(LAYOUT_WORK)/reports/asap7/scu/$(FINAL_VARIANT)

# The platform sets DONT_USE_CELLS after the design's settings, so only the
# command line can change it. Scan flops are allowed here so that repair can
# size them, and the flops without a scan twin are barred.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*

# Runs repeat exactly only at a fixed thread count, 8 for every release build.
LAYOUT_CORES ?= 8

# The flow unsets SDC_FILE after synthesis, so the hook that reads the
# constraints again after the tree finds them as SCU_SDC.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/$(FLOW_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) NUM_CORES=$(LAYOUT_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE) SDC_FILE=$(LAYOUT_SDC) SCU_SDC=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LAYOUT_MACRO_LEFS)

# The level's settings and the shared ones, for the checks that read them
LAYOUT_SETTINGS = $(LAYOUT_ROOT)/$(FLOW_CONFIG) $(LAYOUT_ROOT)/flow/common.mk

.PHONY: floorplan place picture check-floorplan check-floorplan-fail cts clock-report sram-clock spare-report hold-report clamp-margin grt route final gds views picture-routed routed-picture unit-picture stage-report region-report unit-slack

# A new netlist or SDC drops the flow's own database, so that every stage
# after it is built again.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_INPUT)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set: include the tools' make file"; exit 1; }
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.odb

# Floorplan and placement take about a minute each, so their stages always
# run again, and a change to a setting or hook needs no clean.
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/1_synth.odb
	$(LAYOUT_FLOW) do-floorplan

place: floorplan
	$(LAYOUT_FLOW) do-place

picture: $(if $(wildcard $(LAYOUT_DEF)),,place)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(LAYOUT_REPORTS)/scu_placed.png \
	openroad -no_init -exit $(LAYOUT_ROOT)/flow/picture.tcl

# The floorplan check reads the DEF views, so it runs in the open tools.
# It judges the floorplan, and the placement where there is one.
LAYOUT_CHECK = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_CONFIG="$(LAYOUT_SETTINGS)" \
  openroad -no_init -exit $(LAYOUT_ROOT)/flow/check_floorplan.tcl

check-floorplan:
	LAYOUT_STAGE=floorplan LAYOUT_DEF=$(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_CHECK)
	LAYOUT_STAGE=place LAYOUT_DEF=$(LAYOUT_DEF) $(LAYOUT_CHECK)

# The floorplan with one accumulator macro turned, its pins away from the
# adders, and with the macro under the chain channel moved 2 um north, which
# narrows the channel. Each must fail the check with its own line.
ifeq ($(LEVEL),scu_acc192)
FLOORPLAN_FAULT_TURN ?= u_acc1.u_macro_high
FLOORPLAN_FAULT_MOVE ?= u_pair0.u_macro
else
FLOORPLAN_FAULT_TURN ?= u_acc1.u_macro
FLOORPLAN_FAULT_MOVE ?= u_pair1.u_macro
endif
FLOORPLAN_FAULT_DIR ?= $(LAYOUT_WORK)/floorplan_fault

check-floorplan-fail:
	rm -rf $(FLOORPLAN_FAULT_DIR) && mkdir -p $(FLOORPLAN_FAULT_DIR)
	python3 $(LAYOUT_ROOT)/checks/bad_inputs.py def-turn --def $(LAYOUT_RESULTS)/2_floorplan.def \
	  --macro $(FLOORPLAN_FAULT_TURN) --out $(FLOORPLAN_FAULT_DIR)/turned.def
	python3 $(LAYOUT_ROOT)/checks/bad_inputs.py def-move --def $(LAYOUT_RESULTS)/2_floorplan.def \
	  --macro $(FLOORPLAN_FAULT_MOVE) --north 2000 --out $(FLOORPLAN_FAULT_DIR)/moved.def
	for fault in turned:accumulators moved:chain_channel; do \
	  name=$${fault%%:*}; line="FAIL $${fault#*:}: "; \
	  if LAYOUT_STAGE=floorplan LAYOUT_DEF=$(FLOORPLAN_FAULT_DIR)/$$name.def $(LAYOUT_CHECK) > $(FLOORPLAN_FAULT_DIR)/$$name.log 2>&1; then \
	    echo "not caught: floorplan_$$name"; exit 1; fi; \
	  grep -qF "$$line" $(FLOORPLAN_FAULT_DIR)/$$name.log \
	    || { echo "floorplan_$$name failed for another reason, see $(FLOORPLAN_FAULT_DIR)/$$name.log"; exit 1; }; \
	  echo "caught: floorplan_$$name: $$(grep -m 1 -F "$$line" $(FLOORPLAN_FAULT_DIR)/$$name.log)"; \
	done

# REGIONS AND UNITS
# Cell area and utilization by region of the floorplan, with the cells of
# each unit, and the worst setup path into each unit at SS. Both serve to
# judge a floorplan at placement and at global routing.
REGION_DEF ?= $(LAYOUT_DEF)
REGION_REPORT ?= $(LAYOUT_REPORTS)/regions_$(notdir $(basename $(REGION_DEF))).rpt
REGION_HALO := $(shell sed -nE 's/^export MACRO_PLACE_HALO *= *([0-9.]+).*/\1/p' $(LAYOUT_ROOT)/flow/common.mk)

region-report:
	mkdir -p $(dir $(REGION_REPORT))
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(REGION_DEF) REGION_NETLIST=$(SYNTH_NETLIST) REGION_HALO=$(REGION_HALO) \
	openroad -no_init -threads 2 -exit $(LAYOUT_ROOT)/flow/region_report.tcl > $(REGION_REPORT) 2>&1 || status=$$?; \
	grep -v -E '^\[|^OpenROAD|^Features|license' $(REGION_REPORT); \
	grep -q '^REGION REPORT WRITTEN' $(REGION_REPORT) && exit $${status:-0}; exit 1

UNIT_DB ?= $(LAYOUT_RESULTS)/3_place.odb
UNIT_SDC ?= $(LAYOUT_RESULTS)/3_place.sdc
UNIT_PARASITICS ?= placement
UNIT_REPORT ?= $(subst /results/,/reports/,$(dir $(UNIT_DB)))units_$(notdir $(basename $(UNIT_DB))).rpt

unit-slack:
	mkdir -p $(dir $(UNIT_REPORT))
	UNIT_SLOW_LIBS="$(LAYOUT_SLOW_LIBS)" UNIT_FAST_LIBS="$(call corner_libs,FF)" UNIT_DB=$(UNIT_DB) UNIT_SDC=$(UNIT_SDC) \
	UNIT_RC=$(LAYOUT_PLATFORM)/setRC.tcl UNIT_PARASITICS=$(UNIT_PARASITICS) \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/unit_slack.tcl > $(UNIT_REPORT) 2>&1 || status=$$?; \
	grep -E '^(UNIT SLACK|[a-z_.]+\S* \(|res_)' $(UNIT_REPORT) | grep -v 'UNIT SLACK WRITTEN'; \
	grep -q '^UNIT SLACK WRITTEN' $(UNIT_REPORT) && exit $${status:-0}; exit 1

# LIBRARIES FOR OWN SESSIONS
# The SRAM views are typical only and serve every corner.
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_LIB_DIR = $(LAYOUT_PLATFORM)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(SRAM_MACROS),$(LAYOUT_LIB_DIR)/$(macro).lib)
LAYOUT_SLOW_LIBS = $(call corner_libs,SS)

# LATER STAGES
# Each stage target runs its stage again from the saved database of the one
# before. That database is built first only where it is missing or older
# than the one that it was built from.
$(LAYOUT_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory route

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory final

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory gds

# CLOCK TREE
cts: $(LAYOUT_RESULTS)/3_place.odb
	rm -f $(LAYOUT_RESULTS)/4_*
	$(LAYOUT_FLOW) do-cts
	$(MAKE) --no-print-directory clock-report

# Insertion delay and skew at SS over every sink of each clock, SRAM clock
# pins and the registers below gates of either level included, held to the
# specification's limits, with a line for each clock gate.
CLOCK_DB ?= $(LAYOUT_RESULTS)/4_cts.odb
CLOCK_SDC ?= $(LAYOUT_RESULTS)/4_cts.sdc

CLOCK_REPORT ?= $(subst /results/,/reports/,$(dir $(CLOCK_DB)))clock_$(notdir $(basename $(CLOCK_DB))).rpt
CLOCK_NAMES ?= clk hclk

# A report that stops before its closing line fails, with its last lines.
clock-report:
	mkdir -p $(dir $(CLOCK_REPORT))
	LAYOUT_DB=$(CLOCK_DB) LAYOUT_SDC=$(CLOCK_SDC) LAYOUT_LIBS="$(LAYOUT_SLOW_LIBS)" \
	LAYOUT_RC=$(LAYOUT_PLATFORM)/setRC.tcl LAYOUT_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	CLOCK_NAMES="$(CLOCK_NAMES)" CLOCK_INSERTION_LIMIT=350 CLOCK_SKEW_LIMIT=80 CLOCK_REPORT_FILE=$(CLOCK_REPORT) \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/clock_report.tcl > $(CLOCK_REPORT) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|parasitics|clk|hclk|  SRAM|clock gate|port registers|clock report)' $(CLOCK_REPORT); \
	grep -q '^clock report: [0-9]* failed' $(CLOCK_REPORT) \
	  || { tail -n 3 $(CLOCK_REPORT); echo "FAIL clock report: the script stopped early, see $(CLOCK_REPORT)"; exit 1; }; \
	exit $${status:-0}

# A copy of the tree stage with the driver of one gate's clock net taken
# off must fail the report on the walk up from that gate. A gate below a
# unit gate tests the walk through the gate above.
CLOCK_FAULT_GATE ?= u_engine.u_scatter.g_bank\[0\].u_add_gate.u_icg
CLOCK_FAULT_DIR ?= $(LAYOUT_WORK)/clock_fault

.PHONY: clock-report-fail

clock-report-fail:
	rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)
	FAULT_DB=$(CLOCK_DB) FAULT_GATE='$(CLOCK_FAULT_GATE)' FAULT_OUT=$(CLOCK_FAULT_DIR)/cut.odb \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/clock_fault.tcl > $(CLOCK_FAULT_DIR)/cut.log 2>&1 \
	  || { tail -n 5 $(CLOCK_FAULT_DIR)/cut.log; exit 1; }
	if $(MAKE) --no-print-directory clock-report CLOCK_DB=$(CLOCK_FAULT_DIR)/cut.odb CLOCK_SDC=$(CLOCK_SDC) \
	  CLOCK_REPORT=$(CLOCK_FAULT_DIR)/clock_cut.rpt > $(CLOCK_FAULT_DIR)/cut.out 2>&1; then \
	  echo "not caught: clock_cut"; exit 1; fi
	grep -qF 'FAIL gate_source: $(CLOCK_FAULT_GATE): ' $(CLOCK_FAULT_DIR)/clock_cut.rpt \
	  || { echo "clock_cut failed for another reason, see $(CLOCK_FAULT_DIR)/clock_cut.rpt"; exit 1; }
	echo "caught: clock_cut: $$(grep -m 1 -F 'FAIL gate_source: $(CLOCK_FAULT_GATE): ' $(CLOCK_FAULT_DIR)/clock_cut.rpt)"

# The tree stage written as Verilog, so that the clock classes can be read
# before there is a routed netlist (make clock-classes).
TREE_NETLIST ?= $(subst /results/,/reports/,$(dir $(CLOCK_DB)))$(notdir $(basename $(CLOCK_DB))).v

.PHONY: tree-netlist

tree-netlist:
	mkdir -p $(dir $(TREE_NETLIST))
	NETLIST_DB=$(CLOCK_DB) NETLIST_FILE=$(TREE_NETLIST) \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/tree_netlist.tcl > $(basename $(TREE_NETLIST)).log 2>&1 \
	  || { tail -n 5 $(basename $(TREE_NETLIST)).log; exit 1; }
	test -s $(TREE_NETLIST)

# Each SRAM's clock arrival at SS against the registers that drive its
# inputs and take its outputs, by clock gate, with the memory gate's place,
# its distance from each column of SRAMs and its arrival. A run that stops
# before its closing line fails.
SRAM_CLOCK_DB ?= $(LAYOUT_RESULTS)/6_final.odb
SRAM_CLOCK_SDC ?= $(basename $(SRAM_CLOCK_DB)).sdc
SRAM_CLOCK_REPORT ?= $(subst /results/,/reports/,$(dir $(SRAM_CLOCK_DB)))sram_clock_$(notdir $(basename $(SRAM_CLOCK_DB))).rpt
SRAM_CLOCK_COLUMNS = u_pair0.u_macro u_pair1.u_macro u_feat0.u_macro u_feat1.u_macro \
  u_wgt0.u_macro u_wgt1.u_macro u_wgt2.u_macro u_wgt3.u_macro
ifeq ($(LEVEL),scu_acc192)
SRAM_CLOCK_MACROS ?= $(SRAM_CLOCK_COLUMNS) $(foreach bank,0 1,$(foreach half,low high,u_engine.u_acc$(bank).u_macro_$(half)))
else
SRAM_CLOCK_MACROS ?= $(SRAM_CLOCK_COLUMNS) u_engine.u_acc0.u_macro u_engine.u_acc1.u_macro
endif
SRAM_CLOCK_GATE ?= u_memory_gate.u_icg

sram-clock:
	mkdir -p $(dir $(SRAM_CLOCK_REPORT))
	LAYOUT_DB=$(SRAM_CLOCK_DB) LAYOUT_SDC=$(SRAM_CLOCK_SDC) LAYOUT_LIBS="$(LAYOUT_SLOW_LIBS)" \
	LAYOUT_RC=$(LAYOUT_PLATFORM)/setRC.tcl LAYOUT_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	SRAM_CLOCK_MACROS="$(SRAM_CLOCK_MACROS)" SRAM_CLOCK_GATE=$(SRAM_CLOCK_GATE) SRAM_CLOCK_REPORT_FILE=$(SRAM_CLOCK_REPORT) \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/sram_clock.tcl > $(SRAM_CLOCK_REPORT) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|parasitics|SRAM|  |memory gate|sram clock report)' $(SRAM_CLOCK_REPORT); \
	grep -q '^sram clock report: 0 failed' $(SRAM_CLOCK_REPORT) && exit $${status:-0}; exit 1

# SPARE CELLS
# The spare cells by type, place, island and clock gate, held to the counts
# that the requantizer's clamp needs, with every flop on a chain and a gated
# clock and every input tied. The report lies beside the database's own.
SPARE_DB ?= $(FINAL_RESULTS)/6_final.odb
SPARE_REQUANT_FLOPS ?= 2 4
SPARE_CLAMP_GATES ?= 36
SPARE_REPORT ?= $(subst /results/,/reports/,$(dir $(SPARE_DB)))spares_$(notdir $(basename $(SPARE_DB))).rpt

spare-report:
	mkdir -p $(dir $(SPARE_REPORT))
	SPARE_DB=$(SPARE_DB) SPARE_CONFIG="$(LAYOUT_SETTINGS)" SPARE_REQUANT_FLOPS="$(SPARE_REQUANT_FLOPS)" \
	SPARE_CLAMP_GATES=$(SPARE_CLAMP_GATES) SPARE_UNGATED_CLOCKS=hclk \
	$(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/flow/spare_report.tcl > $(SPARE_REPORT) 2>&1 || status=$$?; \
	grep -v -E 'generated-by' $(SPARE_REPORT); \
	exit $${status:-0}

# HOLD BUFFERS
# Every hold buffer (hold<n>) by the path that it serves: scan shift, SRAM
# inputs, ports or functional, with the units and registers at both ends
# and, with HOLD_POWER_DIR (the power report's folder of lists by cell),
# the power of each class at TT and SS in both windows. The report and its
# table by buffer lie beside the database's own reports. A buffer in no
# class, or an input that cannot be read, fails the run.
HOLD_DB ?= $(FINAL_RESULTS)/6_final.odb
HOLD_POWER_DIR ?=
HOLD_REPORT ?= $(subst /results/,/reports/,$(dir $(HOLD_DB)))hold_$(notdir $(basename $(HOLD_DB))).rpt
HOLD_TABLE ?= $(basename $(HOLD_REPORT)).tsv

hold-report:
	mkdir -p $(dir $(HOLD_REPORT)) $(dir $(HOLD_TABLE))
	rm -f $(HOLD_REPORT) $(HOLD_TABLE)
	HOLD_DB=$(HOLD_DB) HOLD_POWER_DIR=$(HOLD_POWER_DIR) HOLD_TABLE=$(HOLD_TABLE) \
	$(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/flow/hold_report.tcl > $(HOLD_REPORT) 2>&1 || status=$$?; \
	grep -v -E 'generated-by' $(HOLD_REPORT) || true; \
	last=$$(tail -n 1 $(HOLD_REPORT)); \
	case "$$last" in \
	  "HOLD REPORT PASS"*) exit $${status:-0};; \
	  "HOLD REPORT FAIL"*) rm -f $(HOLD_TABLE); exit 1;; \
	  *) rm -f $(HOLD_TABLE); echo "HOLD REPORT FAIL: the script stopped early, see $(HOLD_REPORT)"; exit 1;; \
	esac

# ROOM FOR THE CLAMP
# The functional ECO puts two gate levels and their wire (40 to 60 ps at
# SS) between the lanes' output registers and the row registers. Every such
# end must show that much slack on the signed-off base, plus the ECO
# stage's setup margin.
MARGIN_DB ?= $(ECO_RESULTS)/6_final.odb
CLAMP_DELAY_PS ?= 60
CLAMP_REPORT = $(subst /results/,/reports/,$(dir $(MARGIN_DB)))clamp_margin.rpt

clamp-margin:
	mkdir -p $(dir $(CLAMP_REPORT))
	MARGIN_LIBS="$(LAYOUT_SLOW_LIBS)" MARGIN_DB=$(MARGIN_DB) MARGIN_SDC=$(LAYOUT_SDC) \
	MARGIN_RC=$(LAYOUT_PLATFORM)/setRC.tcl MARGIN_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	MARGIN_FROM='^u_engine\.u_requant\.g_bank\[[0-9]+\]\.u_lane\.out_value' \
	MARGIN_TO='^u_engine\.u_requant\.(assembly|fifo_data)\[' \
	MARGIN_NEED_PS=$$(( $(CLAMP_DELAY_PS) + $(ECO_SETUP_MARGIN) )) \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/path_margin.tcl > $(CLAMP_REPORT) 2>&1 || status=$$?; \
	grep -E '^(short|paths from|PATH MARGIN)' $(CLAMP_REPORT); \
	grep -q '^PATH MARGIN PASS' $(CLAMP_REPORT) && exit $${status:-0}; exit 1

# ROUTING
# Global routing is judged for overflow and timing before detailed routing
# is started on it.
grt: $(LAYOUT_RESULTS)/4_cts.odb
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_FLOW) do-5_1_grt
	grep -E 'worst slack|tns' $(LAYOUT_REPORTS)/5_grt_timing.rpt

route: $(LAYOUT_RESULTS)/5_1_grt.odb
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, DEF AND GDS
final: $(LAYOUT_RESULTS)/5_route.odb
	rm -f $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_FLOW) do-finish
	grep -E 'worst slack|tns' $(LAYOUT_REPORTS)/6_final_timing.rpt
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(LAYOUT_RESULTS)/6_final.odb CLOCK_SDC=$(LAYOUT_RESULTS)/6_final.sdc

gds: $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_FLOW) do-gds

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF are written in a session of its own, from
# constraints without the driving cells, because a view written with the
# slow corner also loaded takes its clock-to-output, and the driving cell of
# the clock port would count in every arc.
VIEWS_DIR ?= $(LAYOUT_ROOT)/$(BUILD)/views
VIEW_CORNERS = ss tt ff

views: $(FINAL_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	sed '/set_driving_cell/d' $(LAYOUT_SDC) > $(VIEWS_DIR)/scu_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in ss) libs="$(call corner_libs,SS)";; tt) libs="$(call corner_libs,TT)";; ff) libs="$(call corner_libs,FF)";; esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DB=$(FINAL_RESULTS)/6_final.odb \
	  VIEW_SDC=$(VIEWS_DIR)/scu_views.sdc VIEW_RC=$(LAYOUT_PLATFORM)/setRC.tcl \
	  VIEW_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules VIEW_DIR=$(VIEWS_DIR) \
	  $(OPENROAD_EXE) -exit $(LAYOUT_ROOT)/flow/views.tcl > $(VIEWS_DIR)/scu_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/scu_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/scu.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS_DIR)/scu.v
	cp $(FINAL_RESULTS)/6_final.sdc $(VIEWS_DIR)/scu.sdc
	$(MAKE) --no-print-directory picture-routed
	$(MAKE) --no-print-directory power-report
	ls -l $(VIEWS_DIR)

picture-routed:
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def LAYOUT_IMAGE=$(VIEWS_DIR)/scu.png \
	openroad -no_init -exit $(LAYOUT_ROOT)/flow/picture.tcl

# The routed picture that the README shows: signal layers M2 to M7 blended
# and one by one, the M8 and M9 straps, the SRAMs and the chain channel,
# drawn by KLayout from the final DEF. It takes about a minute.
ROUTED_PICTURE_DEF ?= $(FINAL_RESULTS)/6_final.def
ROUTED_PICTURE ?= $(LAYOUT_ROOT)/runs/$(LEVEL)_routed.png
ifeq ($(LEVEL),scu_acc192)
ROUTED_PICTURE_CHANNEL = u_pair0.u_macro u_pair1.u_macro
else
ROUTED_PICTURE_CHANNEL = u_pair1.u_macro u_feat0.u_macro
endif
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

routed-picture:
	$(PICTURE_PYTHON) $(LAYOUT_ROOT)/flow/picture_routed.py --def $(ROUTED_PICTURE_DEF) \
	  $(addprefix --lef ,$(filter-out $(LAYOUT_MACRO_LEFS),$(LAYOUT_LEFS))) \
	  $(addprefix --macro-lef ,$(LAYOUT_MACRO_LEFS)) \
	  --macros $(words $(SRAM_CLOCK_MACROS)) --channel $(ROUTED_PICTURE_CHANNEL) --cell $(CELL) --output $(ROUTED_PICTURE)

# The placed picture of the routed layout with the cells coloured by unit.
# save_image only warns when it cannot write, so the picture goes to the
# reports first and the copy fails if it is missing.
unit-picture:
	rm -f $(FINAL_REPORTS)/scu_units.png
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def LAYOUT_IMAGE=$(FINAL_REPORTS)/scu_units.png \
	openroad -no_init -threads 2 -exit $(LAYOUT_ROOT)/flow/picture_units.tcl
	cp $(FINAL_REPORTS)/scu_units.png $(LAYOUT_ROOT)/runs/scu_units.png

# WORST STAGE OF EACH UNIT
# The longest register-to-register stage that ends in each unit, at SS on
# the signed-off layout's extracted wires, for the plan's timing budget.
STAGE_TABLE ?= $(FINAL_REPORTS)/stages.tsv

stage-report:
	STAGE_LIBS="$(LAYOUT_SLOW_LIBS)" STAGE_DB=$(FINAL_RESULTS)/6_final.odb STAGE_SDC=$(LAYOUT_SDC) \
	STAGE_RC=$(LAYOUT_PLATFORM)/setRC.tcl STAGE_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules STAGE_TABLE=$(STAGE_TABLE) \
	$(OPENROAD_EXE) -threads 4 -exit $(LAYOUT_ROOT)/flow/stage_report.tcl > $(basename $(STAGE_TABLE)).log 2>&1 \
	  || { tail -n 5 $(basename $(STAGE_TABLE)).log; exit 1; }
	grep -q '^STAGE REPORT WRITTEN' $(basename $(STAGE_TABLE)).log
	column -t -s "$$(printf '\t')" $(STAGE_TABLE)
