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

# Single-instance runs outside sign-off's list, on the patched copy or on
# another source folder (ECO_BENCH_SRC=build/grade/src for the grade)
ECO_BENCH_SRC ?= $(ECO_SRC)
ECO_BENCH_DIR ?= $(patsubst %/src,%,$(ECO_BENCH_SRC))/bench

# Run pqs_tb from the source folder $(1) with the plusargs $(3), logged as
# $(2), and pass only on exit status 0 with BENCH PASS in the log
define eco_bench_run
	@mkdir -p $(ECO_BENCH_DIR)
	@log=$(ECO_BENCH_DIR)/$(2).log; start=$$SECONDS; status=0; \
	$(SIM) sim -f $(1)/tb/pqs_tb.f --top pqs_tb --seed 1 \
	  --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS) $(3) > $$log 2>&1 || status=1; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	  echo "$@: $(2) passed on $(1) in $$((SECONDS - start)) s"; \
	else echo "$@: $(2) FAILED on $(1) ($$log)"; exit 1; fi
endef

# The codebook-order run with the broadcast test after the codebook-order test
eco-order-bench: $(ECO_BENCH_SRC)/design.json
	$(call eco_bench_run,$(ECO_BENCH_SRC),broadcast_last,+test=codebook_order +seed=1 +broadcast_last)

# A batch before any codebook load must return its results. Release 1.1's
# RTL fails it in a four-state simulation, because unknown codebook data
# stops its survivor FIFOs. The grade's RTL passes.
eco-unloaded-bench: $(ECO_BENCH_SRC)/design.json
	$(call eco_bench_run,$(ECO_BENCH_SRC),unloaded,+test=unloaded +seed=1)

# The reversed run must fail on a copy of the patched RTL whose receive
# buffer ignores bit 8 of a codebook header
ECO_ORDER_CASE_DIR ?= build/eco/order-case
ECO_ORDER_CASE_SRC := $(ECO_ORDER_CASE_DIR)/$(ECO_SRC)

eco-order-bench-case: $(ECO_SRC)/design.json
	rm -rf $(ECO_ORDER_CASE_DIR)
	mkdir -p $(ECO_ORDER_CASE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_ORDER_CASE_SRC)/
	patch -s -p1 -d $(ECO_ORDER_CASE_DIR) < tests/cases/fault_broadcast_ignored.patch
	sed -i 's|^\(+incdir+\)\?$(ECO_SRC)/|\1$(ECO_ORDER_CASE_SRC)/|' $(ECO_ORDER_CASE_SRC)/tb/pqs_tb.f
	grep -q '^$(ECO_ORDER_CASE_SRC)/rtl/pqs_chain_rx.sv$$' $(ECO_ORDER_CASE_SRC)/tb/pqs_tb.f
	@log=$(ECO_ORDER_CASE_DIR)/broadcast_last.log; start=$$SECONDS; \
	if $(SIM) sim -f $(ECO_ORDER_CASE_SRC)/tb/pqs_tb.f --top pqs_tb --seed 1 --threads $(ECO_SIM_THREADS) \
	  --build-threads $(ECO_SIM_THREADS) +test=codebook_order +seed=1 +broadcast_last > $$log 2>&1; then \
	  echo "eco-order-bench-case: broadcast_last PASSED on the fault ($$log)"; exit 1; \
	elif grep -q '^BENCH FAIL' $$log; then \
	  echo "eco-order-bench-case: broadcast_last failed on the fault in $$((SECONDS - start)) s, as it must"; \
	else echo "eco-order-bench-case: broadcast_last ended without a verdict ($$log)"; exit 1; fi

# The bench's bound checks must fail on each of the two mutants that
# sign-off's mutants check left alive, planted by hand: $(1) fault, $(2) run,
# $(3) the check's name in its message
ECO_BOUND_CASE_DIR ?= build/eco/bound-case

define bound_case
	rm -rf $(ECO_BOUND_CASE_DIR)/$(1)
	mkdir -p $(ECO_BOUND_CASE_DIR)/$(1)/$(ECO_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BOUND_CASE_DIR)/$(1)/$(ECO_SRC)/
	sed 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(ECO_SRC)/rtl/#' tests/cases/fault_$(1).patch \
	  | patch -s -p1 -d $(ECO_BOUND_CASE_DIR)/$(1)
	sed -i 's|^\(+incdir+\)\?$(ECO_SRC)/|\1$(ECO_BOUND_CASE_DIR)/$(1)/$(ECO_SRC)/|' $(ECO_BOUND_CASE_DIR)/$(1)/$(ECO_SRC)/tb/pqs_tb.f
	@log=$(ECO_BOUND_CASE_DIR)/$(1)/$(2).log; start=$$SECONDS; \
	if $(SIM) sim -f $(ECO_BOUND_CASE_DIR)/$(1)/$(ECO_SRC)/tb/pqs_tb.f --top pqs_tb --seed 1 --threads $(ECO_SIM_THREADS) \
	  --build-threads $(ECO_SIM_THREADS) +test=$(2) +seed=1 > $$log 2>&1; then \
	  echo "eco-bound-checks-case: $(1) PASSED test=$(2) ($$log)"; exit 1; \
	elif grep -q '$(3)' $$log; then \
	  echo "eco-bound-checks-case: $(1) failed test=$(2) on $(3) in $$((SECONDS - start)) s, as it must"; \
	else echo "eco-bound-checks-case: $(1) failed test=$(2) without $(3) ($$log)"; exit 1; fi
endef

eco-bound-checks-case: $(ECO_SRC)/design.json
	$(call bound_case,held_bound_lost,backlog,threshold_reaches_lane)
	$(call bound_case,free_count_bit,workload,free_count_matches)

# Self-test of the patched reference model
eco-model-test: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/model/test_model.py

.PHONY: eco-column-bench eco-column-bench-case eco-order-bench eco-unloaded-bench eco-order-bench-case \
  eco-bound-checks-case eco-model-test
