# ECO
# Timing repair on the routed base database, written as a variant of its
# own that the flow then finishes like the base. Every run starts again from
# the base variant's 6_final.odb, which it never changes.
ECO_VARIANT := eco
ECO_START_VARIANT ?= base
ECO_SDC ?= $(LAYOUT_SDC)

# Margins in ps. Setup is repaired to a little above the flow's final
# report. Hold repair, once it runs, also pads every end that meets hold
# narrowly (1,483 buffers on this layout for a margin of 14 ps, where no end
# was below 13.5 ps), so its margin only catches ends that miss or nearly
# miss.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN ?= 4
# Percent of the slew and capacitance limits kept free.
ECO_SLEW_MARGIN ?= 20

ECO_START = $(LAYOUT_WORK)/results/asap7/scu/$(ECO_START_VARIANT)
ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/scu/$(ECO_VARIANT)
ECO_REPORTS = $(LAYOUT_WORK)/reports/asap7/scu/$(ECO_VARIANT)
ECO_LOGS = $(LAYOUT_WORK)/logs/asap7/scu/$(ECO_VARIANT)
ECO_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/6_final.def $(ECO_START)/1_2_yosys.v \
  $(ECO_START)/1_2_yosys.sdc $(ECO_SDC)

.PHONY: eco eco-finish

eco:
	for file in $(ECO_INPUTS); do \
	  test -f $$file || { echo "ECO FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_START)/1_2_yosys.v $(ECO_START)/1_2_yosys.sdc $(ECO_RESULTS)/
	SCU_ROOT=$(LAYOUT_ROOT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_START_DB=$(ECO_START)/6_final.odb ECO_SDC=$(ECO_SDC) \
	ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" \
	ECO_RC=$(LAYOUT_PLATFORM)/setRC.tcl ECO_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	ECO_DONT_USE='$(LAYOUT_DONT_USE)' ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	$(OPENROAD_EXE) -threads 8 -exit $(LAYOUT_ROOT)/flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/eco.log; echo "ECO FAIL: see $(ECO_LOGS)/eco.log"; exit 1; }
	grep -E 'FLW-09(44|50|51|54)' $(ECO_LOGS)/eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-finish LAYOUT_VARIANT=$(ECO_VARIANT)
	python3 $(LAYOUT_ROOT)/flow/eco_changes.py --start $(ECO_START)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  --slack $(ECO_REPORTS)/eco_slack.tsv --destroyed $(ECO_REPORTS)/eco_nets.txt \
	  --final-timing $(ECO_REPORTS)/6_final_timing.rpt $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --out $(ECO_REPORTS)/eco_changes.rpt
	sed -n '1,/^$$/p' $(ECO_REPORTS)/eco_changes.rpt

# The flow's final report and GDS of the ECO variant's 6_1_fill.odb. Run on
# any other variant, it would write over that variant's final files.
eco-finish:
	test "$(LAYOUT_VARIANT)" = "$(ECO_VARIANT)" || { echo "ECO FAIL: eco-finish runs on LAYOUT_VARIANT=$(ECO_VARIANT) only"; exit 1; }
	$(LAYOUT_FLOW) do-6_report do-gds
	test -f $(LAYOUT_RESULTS)/6_final.gds
