# Release 1.4 checks with the simulator

HOLD_SIM_THREADS ?= 4
HOLD_COLUMN_RUNS := reset_skew:+test=reset_skew+seed=1 reset_skew_12:+test=reset_skew+reset_skew=12+seed=1

# Run the column bench on the copy $(1), as the run $(2) with the plusargs
# $(3), logged in $(4); pass only on exit status 0 with BENCH PASS
define hold_column_run
	log=$(4)/$(2).log; start=$$SECONDS; status=0; \
	$(SIM) sim -f $(1)/tb/pqs_column_tb.f --top pqs_column_tb --seed 1 \
	  --threads $(HOLD_SIM_THREADS) --build-threads $(HOLD_SIM_THREADS) $(3) > $$log 2>&1 || status=1; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log; then echo "hold-column-bench: $(2) passed in $$((SECONDS - start)) s"; \
	else echo "hold-column-bench: $(2) FAILED ($$log)"; exit 1; fi
endef

# Resets that reach the column at different cycles, on each variant's copy
hold-column-bench: $(foreach variant,$(HOLD_VARIANTS),$(HOLD_DIR)/$(variant)/src/design.json)
	@status=0; \
	for variant in $(HOLD_VARIANTS); do \
	  mkdir -p $(HOLD_DIR)/$$variant/column; \
	  for run in $(HOLD_COLUMN_RUNS); do \
	    name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	    ( $(call hold_column_run,$(HOLD_DIR)/$$variant/src,$$variant-$$name,$$args,$(HOLD_DIR)/$$variant/column) ) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# The same run must fail on release 1.1's copy with the new test and
# without the credit hold, where the head gets no credit back
HOLD_CASE_DIR := $(HOLD_DIR)/case

hold-column-bench-case: $(ECO_SRC)/design.json eco/credit_hold/reset_skew_column_tb.patch
	rm -rf $(HOLD_CASE_DIR)
	mkdir -p $(HOLD_CASE_DIR)/src
	cp -r $(ECO_SRC)/. $(HOLD_CASE_DIR)/src/
	patch -s -p1 -d $(HOLD_CASE_DIR)/src < eco/credit_hold/reset_skew_column_tb.patch
	sed -i 's#$(ECO_SRC)/#$(HOLD_CASE_DIR)/src/#g' $(HOLD_CASE_DIR)/src/tb/pqs_column_tb.f
	! grep -q 'hold_count' $(HOLD_CASE_DIR)/src/rtl/pqs_chain.sv
	log=$(HOLD_CASE_DIR)/reset_skew.log; \
	if $(SIM) sim -f $(HOLD_CASE_DIR)/src/tb/pqs_column_tb.f --top pqs_column_tb --seed 1 \
	  --threads $(HOLD_SIM_THREADS) --build-threads $(HOLD_SIM_THREADS) +test=reset_skew +seed=1 > $$log 2>&1; then \
	  echo "hold-column-bench-case: reset_skew PASSED without the credit hold ($$log)"; exit 1; \
	elif grep -q '^BENCH FAIL' $$log; then \
	  grep -m1 '^ERROR' $$log; echo "hold-column-bench-case: reset_skew failed without the credit hold, as it must"; \
	else echo "hold-column-bench-case: reset_skew ended without a verdict ($$log)"; exit 1; fi

.PHONY: hold-column-bench hold-column-bench-case

# The derivative's ECO netlist must not be equivalent to its RTL without the
# credit hold, and the checker must say so rather than stop
HOLD_EQUIV_CASE_DIR := $(HOLD_DIR)/compact/equiv_case

hold-compact-equiv-case: $(COMPACT_DIR)/synth/pqs.v
	status=0; $(MAKE) equiv EQUIV_RTL_FILES="$(COMPACT_RTL_FILES)" EQUIV_STAGES=$(COMPACT_DIR)/synth/stages \
	  EQUIV_LAYOUT_DIR=$(HL_compact) EQUIV_DIR=$(HOLD_EQUIV_CASE_DIR) EQUIV_VT="LVT RVT SLVT" EQUIV_FILL_VTS="L R" \
	  EQUIV_LIBS='$(value COMPACT_EQUIV_LIBS)' || status=$$?; \
	test $$status -ne 0 && grep -q 'Verdict: NOT-EQUIVALENT' $(HOLD_EQUIV_CASE_DIR)/equiv.log
	grep -m1 'registers without partner' $(HOLD_EQUIV_CASE_DIR)/equiv.log | cut -c1-200
	@echo "hold-compact-equiv-case: the netlist with the hold differs from the RTL without it, as it must"

.PHONY: hold-compact-equiv-case

# Columns of the derivative with one instance of release 1.3 among release
# 1.4's, in the column run of resets that reach the last instance first.
# Last in the column, the old instance leaves reset before the one north of
# it and its credits are lost, so the run must fail there. In the middle it
# leaves reset with its northern neighbour, and the run must pass.
HOLD_MIXED_DIR := $(HOLD_DIR)/mixed

hold-mixed-column: $(HOLD_DIR)/compact/src/design.json $(COMPACT_DIR)/src/design.json scripts/mixed_column.py
	@status=0; \
	for case in 15:FAIL 7:PASS; do \
	  position=$${case%%:*}; expected=$${case#*:}; dir=$(HOLD_MIXED_DIR)/compact_$$position; log=$$dir/reset_skew.log; \
	  python3 scripts/mixed_column.py --new $(HOLD_DIR)/compact/src --old $(COMPACT_DIR)/src --output $$dir/src \
	    --old-at $$position || { status=1; continue; }; \
	  $(SIM) sim -f $$dir/src/tb/pqs_column_tb.f --top pqs_column_tb --seed 1 --threads $(HOLD_SIM_THREADS) \
	    --build-threads $(HOLD_SIM_THREADS) +test=reset_skew +seed=1 > $$log 2>&1 || true; \
	  verdict=$$(sed -n 's/^BENCH \(PASS\|FAIL\).*/\1/p' $$log | head -1); \
	  if [ "$$verdict" = "$$expected" ]; then \
	    echo "hold-mixed-column: release 1.3 at position $$position: BENCH $$verdict, as it must"; \
	    grep -m1 '^ERROR' $$log || true; \
	  else echo "hold-mixed-column: release 1.3 at position $$position: '$$verdict', expected $$expected ($$log)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: hold-mixed-column
