# LAYOUT THROUGH PLACEMENT
# The stock flow runs on the synthesized netlist, with its own synthesis
# skipped: the netlist and SDC are copied in under the names that synthesis
# would give them, and make is told (-o) never to rebuild those.
LAYOUT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SYNTH_NETLIST  ?= build/synth/scu.v
LAYOUT_INPUT   ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(LAYOUT_ROOT)/constraints/scu_func.sdc
LAYOUT_VARIANT ?= base
LAYOUT_WORK    ?= $(LAYOUT_ROOT)/build/layout
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/scu/$(LAYOUT_VARIANT)
LAYOUT_REPORTS  = $(LAYOUT_WORK)/reports/asap7/scu/$(LAYOUT_VARIANT)

# Placed views for equivalence and the early sign-off, with the chains
# stitched and without tap cells.
LAYOUT_NETLIST  = $(LAYOUT_RESULTS)/3_place.v
LAYOUT_DEF      = $(LAYOUT_RESULTS)/3_place.def
FLOW_HOME      ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS after the design's settings, so only the
# command line can change it. Scan flops are allowed here so that repair can
# size them, and the flops without a scan twin are barred.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL*

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) NUM_CORES=8 \
  OPENROAD_EXE=$(OPENROAD_EXE) SDC_FILE=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

.PHONY: floorplan place picture check-floorplan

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
LAYOUT_CHECK = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  openroad -no_init -exit $(LAYOUT_ROOT)/flow/check_floorplan.tcl

check-floorplan:
	LAYOUT_STAGE=floorplan LAYOUT_DEF=$(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_CHECK)
	LAYOUT_STAGE=place LAYOUT_DEF=$(LAYOUT_DEF) $(LAYOUT_CHECK)
