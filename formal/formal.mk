# FORMAL PROOFS
# Safety properties of the RTL, each proved by PDR on a cut of the design
# within the time limit of its own .sby file. Not part of CI.
FORMAL_DIR := $(BUILD)/formal

PROOFS     := results queue pair_read compute_start scatter_equal wbuf_address reset_view slice_busy

# scatter_equal compares the write data one column at a time, each column a
# task of its own, and passes when all of them pass. SCATTER_COLUMNS=0 runs
# column 0 alone.
SCATTER_COLUMNS ?= 0 1 2 3 4 5
SCATTER_TASKS   := $(foreach column,$(SCATTER_COLUMNS),column$(column))

# The scatter unit of release 2.1, renamed so that it can sit beside the
# current one in scatter_equal.
SCATTER_2_1        := $(FORMAL_DIR)/scu_scatter_2_1.sv
SCATTER_2_1_COMMIT := 75fbc8c

.PHONY: proofs proofs-fail

$(SCATTER_2_1): formal/formal.mk
	mkdir -p $(@D)
	git show $(SCATTER_2_1_COMMIT):rtl/scu_scatter.sv \
	  | sed -e '1s|.*|// Written by formal/formal.mk from rtl/scu_scatter.sv at $(SCATTER_2_1_COMMIT), release 2.1.|' \
	        -e 's/^module scu_scatter #/module scu_scatter_2_1 #/' > $@
	grep -q '^module scu_scatter_2_1 #' $@ || { echo "PROOFS ERROR: no scatter module renamed in $@"; rm -f $@; exit 1; }

proofs: $(SCATTER_2_1)
	passed=0; failed=0; \
	for proof in $(PROOFS); do \
	  tasks=proof; \
	  if [ $$proof = scatter_equal ]; then tasks="$(SCATTER_TASKS)"; fi; \
	  proved=1; \
	  if [ -z "$$tasks" ]; then echo "PROOF ERROR $$proof: no task named"; proved=0; fi; \
	  for task in $$tasks; do \
	    formal/prove.sh $$proof $$task $(FORMAL_DIR) || proved=0; \
	  done; \
	  if [ $$proved = 1 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BROKEN VARIANTS
# Each must fail on its own assertion. compute_start.sby reads the sequencer
# copy made here, which accepts headers while computing, and scatter_equal.sby
# the scatter copy, which drops a result that finds its entry full even when
# the head leaves on that edge. reset_view.sby reads four top copies in turn,
# each in a work folder of its own. In two of them one reset view is the
# reset synchronizer of release 3.0, which the foreign pin clears at once,
# and in the other two a mask reads the raw pin. slice_busy.sby reads a
# gather copy that drops slice 0's operand on the last channel of every pair,
# so slice 0 never finishes a pair while the other slices do.
proofs-fail: $(SCATTER_2_1)
	mkdir -p $(FORMAL_DIR)/broken
	sed 's/^\(  assign header_refuse = .*\) | computing;$$/\1;/' rtl/scu_ctrl.sv > $(FORMAL_DIR)/broken/scu_ctrl.sv
	! cmp -s rtl/scu_ctrl.sv $(FORMAL_DIR)/broken/scu_ctrl.sv || { echo "PROOFS FAIL: the sequencer copy is unchanged"; exit 1; }
	sed '/u_entry_gate (/,/);/s/result_valid\[slice\]/(result_valid[slice] \& ~queue_full[slice])/' rtl/scu_scatter.sv > $(FORMAL_DIR)/broken/scu_scatter.sv
	! cmp -s rtl/scu_scatter.sv $(FORMAL_DIR)/broken/scu_scatter.sv || { echo "PROOFS FAIL: the scatter copy is unchanged"; exit 1; }
	sed "s/if (window_valid & window_read\[bank\])/if (1'b0)/" rtl/scu_wbuf.sv > $(FORMAL_DIR)/broken/scu_wbuf.sv
	! cmp -s rtl/scu_wbuf.sv $(FORMAL_DIR)/broken/scu_wbuf.sv || { echo "PROOFS FAIL: the weight buffer copy is unchanged"; exit 1; }
	formal/prove.sh results broken $(FORMAL_DIR) 'rounds_together'
	formal/prove.sh queue broken $(FORMAL_DIR) 'queue_overflow'
	formal/prove.sh pair_read broken $(FORMAL_DIR) 'used_when_loaded'
	formal/prove.sh compute_start broken $(FORMAL_DIR) 'start_while_idle'
	formal/prove.sh scatter_equal broken $(FORMAL_DIR) '_equal '
	formal/prove.sh wbuf_address broken $(FORMAL_DIR) 'address_equal'
	sed '/^  scu_sync u_fabric_reset_in_core (/,/^  );/{s/scu_sync /scu_reset_sync /;/\.rst (1.b0),/d;s/\.d   (~hresetn)/.rst_n (hresetn)/;s/\.q   (/.rst   (/;}' rtl/scu.sv > $(FORMAL_DIR)/broken/scu.sv
	! cmp -s rtl/scu.sv $(FORMAL_DIR)/broken/scu.sv || { echo "PROOFS FAIL: the top copy with a cleared fabric view is unchanged"; exit 1; }
	formal/prove.sh reset_view broken $(FORMAL_DIR)/fabric_view_cleared 'u_fabric_view\.sampled_on_own_clock'
	sed '/^  scu_sync u_core_reset_in_fabric (/,/^  );/{s/scu_sync /scu_reset_sync /;/\.rst (1.b0),/d;s/\.d   (~rst_n)/.rst_n (rst_n)/;s/\.q   (/.rst   (/;}' rtl/scu.sv > $(FORMAL_DIR)/broken/scu.sv
	! cmp -s rtl/scu.sv $(FORMAL_DIR)/broken/scu.sv || { echo "PROOFS FAIL: the top copy with a cleared core view is unchanged"; exit 1; }
	formal/prove.sh reset_view broken $(FORMAL_DIR)/core_view_cleared 'u_core_view\.sampled_on_own_clock'
	sed 's/^\(    \.fabric_rst *\)(fabric_rst_in_core),$$/\1(~hresetn),/' rtl/scu.sv > $(FORMAL_DIR)/broken/scu.sv
	! cmp -s rtl/scu.sv $(FORMAL_DIR)/broken/scu.sv || { echo "PROOFS FAIL: the top copy with a raw fabric pin is unchanged"; exit 1; }
	formal/prove.sh reset_view broken $(FORMAL_DIR)/fabric_pin_raw 'u_fabric_view\.pin_read_only_by_view'
	sed 's/^\(    \.core_rst *\)(core_rst_in_fabric),$$/\1(~rst_n),/' rtl/scu.sv > $(FORMAL_DIR)/broken/scu.sv
	! cmp -s rtl/scu.sv $(FORMAL_DIR)/broken/scu.sv || { echo "PROOFS FAIL: the top copy with a raw core pin is unchanged"; exit 1; }
	formal/prove.sh reset_view broken $(FORMAL_DIR)/core_pin_raw 'u_core_view\.pin_read_only_by_view'
	sed "s/^\(        operand_valid\[slice\] <= c_valid & c_active\[slice\]\);$$/\1 \& ~(slice == 0 \& c_last \& phase == 3'd7);/" rtl/scu_gather.sv > $(FORMAL_DIR)/broken/scu_gather.sv
	! cmp -s rtl/scu_gather.sv $(FORMAL_DIR)/broken/scu_gather.sv || { echo "PROOFS FAIL: the gather copy is unchanged"; exit 1; }
	formal/prove.sh slice_busy broken $(FORMAL_DIR) 'busy_with_leader'
	echo "PROOFS FAIL ON BROKEN VARIANTS: 11 of 11 caught"
