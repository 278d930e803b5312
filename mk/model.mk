MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR ?= rumur

# each mutant turns one switch of the model from 1 to 0 and must be caught
# check_write stays out because the model sends no reads, so nothing can catch it
exchange_mutants := check_tag check_port check_oxid check_sid check_orphan wait_forwarding \
  drop_staged_on_reset flush_tx_on_reset queue_at_grant reject_on_exhaustion
abort_mutants := abort_check_tag abort_check_port abort_check_oxid abort_check_sid \
  abort_waits_for_builder abort_holds_port_commands closing_after_frame free_after_closing
pointer_mutants := forward_result forward_written

# with two tags the deadlock needs four exchanges open, so this mutant runs with one tag
reject_on_exhaustion_edit := s/^  tag_count : 2;/  tag_count : 1;/

.PHONY: model

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; failed=0; \
	run() { \
	  name=$$1; source=$$2; edit=$$3; expect=$$4; \
	  sed -e "$$edit" $$source > $(MODEL_DIR)/$$name.m; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  explored=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9.]+s' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$name: over $(MODEL_LIMIT) s"; failed=1; \
	  elif [ $$expect = pass ] && [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "pass $$name: $$explored"; \
	  elif [ $$expect = error ] && [ $$status -ne 0 ] && grep -q 'error(s) found' $(MODEL_DIR)/$$name.log; then \
	    echo "pass $$name (error found as expected): $$explored"; \
	  else \
	    echo "FAIL $$name: expected $$expect, exit $$status, see $(MODEL_DIR)/$$name.log"; failed=1; \
	  fi; \
	}; \
	run exchange model/murphi/exchange.m "" pass; \
	run pointer model/murphi/pointer.m "" pass; \
	for switch in $(exchange_mutants) $(abort_mutants); do \
	  edit="s/^  $$switch : 1;/  $$switch : 0;/"; \
	  [ $$switch = reject_on_exhaustion ] && edit="$$edit;$(reject_on_exhaustion_edit)"; \
	  run exchange_no_$$switch model/murphi/exchange.m "$$edit" error; \
	done; \
	for switch in $(pointer_mutants); do \
	  run pointer_no_$$switch model/murphi/pointer.m "s/^  $$switch : 1;/  $$switch : 0;/" error; \
	done; \
	exit $$failed
