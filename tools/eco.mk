# Release 1.1 checks with the simulator

ECO_SIM_THREADS ?= 4
ECO_COLUMN_DIR ?= build/eco/column
ECO_COLUMN_TESTS := broadcast broadcast_mid_batch broadcast_target broadcast_order broadcast_back_to_back \
  broadcast_reset broadcast_held targeted_only
ECO_COLUMN_RUNS := normal:+seed=1 reset_mid:+test=reset_mid+seed=1 \
  $(foreach test,$(ECO_COLUMN_TESTS),$(test):+test=$(test)+seed=1)

# Column of 16 instances on the patched copy: the release 1.0 runs and the
# broadcast runs, each of which must end in BENCH PASS
eco-column-bench: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_COLUMN_DIR)
	@status=0; \
	for run in $(ECO_COLUMN_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); start=$$SECONDS; \
	  $(SIM) sim -f $(ECO_SRC)/tb/pqs_column_tb.f --top pqs_column_tb --seed 1 \
	    --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS) $$args > $(ECO_COLUMN_DIR)/$$name.log 2>&1 || status=1; \
	  if grep -q '^BENCH PASS' $(ECO_COLUMN_DIR)/$$name.log; then \
	    echo "eco-column-bench: $$name passed in $$((SECONDS - start)) s"; \
	  else echo "eco-column-bench: $$name FAILED ($(ECO_COLUMN_DIR)/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

# Every broadcast run must fail on a copy of the patched RTL whose receive
# buffer ignores bit 8 of a codebook header
ECO_COLUMN_CASE_DIR ?= build/eco/column-case
ECO_CASE_RTL := $(ECO_COLUMN_CASE_DIR)/$(ECO_SRC)/rtl

eco-column-bench-case: $(ECO_SRC)/design.json
	rm -rf $(ECO_COLUMN_CASE_DIR)
	mkdir -p $(ECO_CASE_RTL)
	cp $(ECO_SRC)/rtl/*.sv $(ECO_CASE_RTL)/
	patch -s -p1 -d $(ECO_COLUMN_CASE_DIR) < tests/cases/fault_broadcast_ignored.patch
	sed 's|^$(ECO_SRC)/rtl/|$(ECO_CASE_RTL)/|' $(ECO_SRC)/tb/pqs_column_tb.f > $(ECO_COLUMN_CASE_DIR)/pqs_column_tb.f
	grep -q '^$(ECO_CASE_RTL)/pqs_chain_rx.sv$$' $(ECO_COLUMN_CASE_DIR)/pqs_column_tb.f
	@status=0; \
	for test in $(ECO_COLUMN_TESTS); do \
	  log=$(ECO_COLUMN_CASE_DIR)/$$test.log; start=$$SECONDS; \
	  if $(SIM) sim -f $(ECO_COLUMN_CASE_DIR)/pqs_column_tb.f --top pqs_column_tb --seed 1 \
	    --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS) +test=$$test +seed=1 > $$log 2>&1; then \
	    echo "eco-column-bench-case: $$test PASSED on the fault ($$log)"; status=1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "eco-column-bench-case: $$test failed on the fault in $$((SECONDS - start)) s, as it must"; \
	  else echo "eco-column-bench-case: $$test ended without a verdict ($$log)"; status=1; fi; \
	done; \
	exit $$status

# Self-test of the patched reference model
eco-model-test: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/test_model.py

.PHONY: eco-column-bench eco-column-bench-case eco-model-test
