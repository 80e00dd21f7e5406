# FORMAL PROOFS
# Safety properties of the RTL, each proved by PDR on a cut of the
# design within the time limit of its own .sby file. Not part of CI.
FORMAL_DIR := build/formal
PROOFS     := results queue pair_read compute_start

.PHONY: proofs proofs-fail

proofs:
	mkdir -p $(FORMAL_DIR)
	passed=0; failed=0; \
	for proof in $(PROOFS); do \
	  if formal/prove.sh $$proof proof $(FORMAL_DIR); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each broken variant must fail on its own assertion. compute_start.sby reads
# the sequencer copy made here, which accepts headers while computing.
proofs-fail:
	mkdir -p $(FORMAL_DIR)/broken
	sed 's/^\(  assign header_refuse = .*\) | computing;$$/\1;/' rtl/scu_ctrl.sv > $(FORMAL_DIR)/broken/scu_ctrl.sv
	! cmp -s rtl/scu_ctrl.sv $(FORMAL_DIR)/broken/scu_ctrl.sv || { echo "PROOFS FAIL: the sequencer copy is unchanged"; exit 1; }
	formal/prove.sh results broken $(FORMAL_DIR) 'rounds_together'
	formal/prove.sh queue broken $(FORMAL_DIR) 'queue_overflow'
	formal/prove.sh pair_read broken $(FORMAL_DIR) 'used_when_loaded'
	formal/prove.sh compute_start broken $(FORMAL_DIR) 'start_while_idle'
	echo "PROOFS FAIL ON BROKEN VARIANTS: 4 of 4 caught"
