# Compact derivative bench runs

COMPACT_BENCH_DIR := $(COMPACT_DIR)/bench

define newline


endef

# The single-instance runs beyond sign-off's list, as for the grade: a batch
# before any codebook load, and the broadcast test last
compact-bench: $(COMPACT_SRC)/design.json
	$(MAKE) eco-unloaded-bench eco-order-bench ECO_BENCH_SRC=$(COMPACT_SRC)

# Release 1.1's column runs and bound check cases on the derivative's copy.
# They run from the rules in tools/ alone, because with ECO_SRC set to the
# derivative's folder, release 1.1's own source rule would claim it too.
COMPACT_ECO_MAKE = $(MAKE) -f tools/tools.mk -f tools/eco.mk SHELL=$(SHELL) ECO_SRC=$(COMPACT_SRC)

compact-column-bench: $(COMPACT_SRC)/design.json
	$(COMPACT_ECO_MAKE) ECO_COLUMN_DIR=$(COMPACT_DIR)/column eco-column-bench

compact-bound-checks-case: $(COMPACT_SRC)/design.json
	$(COMPACT_ECO_MAKE) ECO_BOUND_CASE_DIR=$(COMPACT_DIR)/bound-case eco-bound-checks-case

# The runs that the two bound checks watch must pass on the derivative
compact-bound-checks: ECO_BENCH_DIR = $(COMPACT_BENCH_DIR)
compact-bound-checks: $(COMPACT_SRC)/design.json
	$(call eco_bench_run,$(COMPACT_SRC),bound_backlog,+test=backlog +seed=1)
	$(call eco_bench_run,$(COMPACT_SRC),bound_workload,+test=workload +seed=1)

.PHONY: compact-bench compact-column-bench compact-bound-checks compact-bound-checks-case

# The bench's file list with the load bank table check bound in. The check
# compares each table copied into the active bank with the rows that its
# build wrote, and counts loads of table 0 during a build, resets that cut a
# load and cycles in which the next unit waits for its table.
COMPACT_CHECK_SRC := $(COMPACT_DIR)/table-check
COMPACT_TABLE_SRC ?= $(COMPACT_CHECK_SRC)

$(COMPACT_CHECK_SRC)/tb/pqs_tb.f: $(COMPACT_SRC)/design.json compact/pqs_tb_table_check.sv
	@mkdir -p $(@D)
	cp $(COMPACT_SRC)/tb/pqs_tb.f $@
	echo compact/pqs_tb_table_check.sv >> $@

# Run pqs_tb with the table check from COMPACT_TABLE_SRC as $(1) with the
# plusargs $(2), and pass only on BENCH PASS with the check's summary
# matching $(3)
define compact_table_run
	$(call eco_bench_run,$(COMPACT_TABLE_SRC),$(1),$(2))
	@log=$(COMPACT_BENCH_DIR)/$(1).log; summary=$$(grep -h '^table check: [0-9]' $$log | sed 's/^table check: //'); \
	if grep -Eq 'table check: .*$(3)' $$log; then \
	  echo "$@: $(1): $$summary"; \
	else echo "$@: $(1) does not show '$(3)': $$summary ($$log)"; exit 1; fi
endef

COMPACT_LOADS_IN_BUILD := , [1-9][0-9]* table 0 loads during a build
COMPACT_RESETS_IN_LOAD := , [1-9][0-9]* resets during a load
COMPACT_NO_WAIT := , 0 cycles waited for a table

# The tied-sums backlog run on sign-off's seed and three more, each with a
# load of table 0 during a build (design review row H1)
COMPACT_BACKLOG_SEEDS ?= 1 2 3 4

compact-backlog-bench: ECO_BENCH_DIR = $(COMPACT_BENCH_DIR)
compact-backlog-bench: $(COMPACT_CHECK_SRC)/tb/pqs_tb.f
	$(foreach seed,$(COMPACT_BACKLOG_SEEDS),$(call compact_table_run,backlog_seed$(seed),+test=backlog +seed=$(seed),$(COMPACT_LOADS_IN_BUILD))$(newline))

# Resets in mid-load. Each round of the random resets cuts the readout of
# one batch while the next is built, and on these seeds a reset falls into
# the load of that batch's table 0. Sign-off's seed 1 cuts no load.
COMPACT_RESET_SEEDS ?= 7 14 15

compact-reset-load-bench: ECO_BENCH_DIR = $(COMPACT_BENCH_DIR)
compact-reset-load-bench: $(COMPACT_CHECK_SRC)/tb/pqs_tb.f
	$(foreach seed,$(COMPACT_RESET_SEEDS),$(call compact_table_run,reset_load_seed$(seed),+test=reset_random +seed=$(seed),$(COMPACT_RESETS_IN_LOAD))$(newline))

# Batches of 4 queries, whose units are the shortest, with full blocks and
# with one short block. No unit may wait for its table.
compact-four-query-bench: ECO_BENCH_DIR = $(COMPACT_BENCH_DIR)
compact-four-query-bench: $(COMPACT_CHECK_SRC)/tb/pqs_tb.f
	$(foreach seed,1 2,$(call compact_table_run,four_query_seed$(seed),+test=sram_rewrite +seed=$(seed),$(COMPACT_LOADS_IN_BUILD).*$(COMPACT_NO_WAIT))$(newline))
	$(foreach seed,1 2,$(call compact_table_run,four_query_xcheck_seed$(seed),+test=xcheck +seed=$(seed),$(COMPACT_LOADS_IN_BUILD).*$(COMPACT_NO_WAIT))$(newline))

# Short last blocks, after batches that left nearer codes in the same rows
compact-short-block-bench: ECO_BENCH_DIR = $(COMPACT_BENCH_DIR)
compact-short-block-bench: $(COMPACT_CHECK_SRC)/tb/pqs_tb.f
	$(foreach seed,1 2 3,$(call compact_table_run,short_block_seed$(seed),+test=short_block +seed=$(seed),$(COMPACT_LOADS_IN_BUILD).*$(COMPACT_NO_WAIT))$(newline))

compact-table-bench: compact-backlog-bench compact-reset-load-bench compact-four-query-bench compact-short-block-bench

.PHONY: compact-backlog-bench compact-reset-load-bench compact-four-query-bench compact-short-block-bench \
  compact-table-bench

# One run of pqs_tb from COMPACT_RUN_SRC, for the cases below
compact-bench-run:
	$(call eco_bench_run,$(COMPACT_RUN_SRC),$(COMPACT_RUN_NAME),$(COMPACT_RUN_ARGS))

.PHONY: compact-bench-run

# The planted faults of the load path and the bad input of the table
# check's counts. Each is applied to a copy of the derivative's RTL with the
# table check bound in: $(1) case, $(2) patch.
COMPACT_CASE_DIR := $(COMPACT_DIR)/fault-case
COMPACT_SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

define compact_case_copy
	rm -rf $(COMPACT_CASE_DIR)/$(1)
	mkdir -p $(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC)
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC)/
	sed 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(COMPACT_SRC)/rtl/#' $(2) | patch -s -p1 -d $(COMPACT_CASE_DIR)/$(1)
	sed -i 's|^\(+incdir+\)\?$(COMPACT_SRC)/|\1$(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC)/|' \
	  $(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC)/tb/pqs_tb.f
	echo compact/pqs_tb_table_check.sv >> $(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC)/tb/pqs_tb.f
endef

# Run case $(1) with the plusargs $(3), logged as $(2), and pass only if
# the run fails with a line matching $(4)
define compact_case_run
	@log=$(COMPACT_CASE_DIR)/$(1)/$(2).log; \
	if $(COMPACT_SUBMAKE) compact-bench-run ECO_BENCH_DIR=$(COMPACT_CASE_DIR)/$(1) \
	  COMPACT_RUN_SRC=$(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC) COMPACT_RUN_NAME=$(2) COMPACT_RUN_ARGS="$(3)" > /dev/null 2>&1; then \
	  echo "$@: $(1) PASSED $(2) ($$log)"; exit 1; \
	elif grep -Eq '$(4)' $$log; then \
	  echo "$@: $(1) failed $(2) on '$(4)', as it must"; \
	else echo "$@: $(1) failed $(2) without '$(4)' ($$log)"; exit 1; fi
endef

# Run target $(2) on case $(1) and pass only if it fails with a line
# matching $(4) in its log $(3)
define compact_case_target
	@log=$(COMPACT_CASE_DIR)/$(1)/$(3).log; \
	if $(COMPACT_SUBMAKE) $(2) COMPACT_TABLE_SRC=$(COMPACT_CASE_DIR)/$(1)/$(COMPACT_SRC) \
	  COMPACT_BENCH_DIR=$(COMPACT_CASE_DIR)/$(1) > /dev/null 2>&1; then \
	  echo "$@: $(1) PASSED $(2)"; exit 1; \
	elif grep -Eq '$(4)' $$log; then \
	  echo "$@: $(1) failed $(2) on '$(4)', as it must"; \
	else echo "$@: $(1) failed $(2) without '$(4)' ($$log)"; exit 1; fi
endef

COMPACT_RESULT_ERROR := ^ERROR cycle .*: batch [0-9]+: expected
COMPACT_TABLE_ERROR := load_bank_table
COMPACT_BLOCK_ERROR := the longest block took [0-9]+ cycles, over
COMPACT_WAITED := , [1-9][0-9]* cycles waited for a table
COMPACT_NO_LOAD_IN_BUILD := , 0 table 0 loads during a build

compact-fault-cases: $(COMPACT_SRC)/design.json

# Table 0 early: the results on sign-off's seed, the table check on every seed
	$(call compact_case_copy,table_zero_early,tests/cases/compact_fault_table_zero_early.patch)
	$(call compact_case_run,table_zero_early,results_seed1,+test=backlog +seed=1,$(COMPACT_RESULT_ERROR))
	$(foreach seed,$(COMPACT_BACKLOG_SEEDS),$(call compact_case_run,table_zero_early,backlog_seed$(seed),+test=backlog +seed=$(seed),$(COMPACT_TABLE_ERROR))$(newline))

# Row group from the wrong row
	$(call compact_case_copy,wrong_row_group,tests/cases/compact_fault_wrong_row_group.patch)
	$(call compact_case_run,wrong_row_group,basic,+test=basic +seed=1,$(COMPACT_RESULT_ERROR))
	$(call compact_case_run,wrong_row_group,xcheck,+test=xcheck +seed=1,$(COMPACT_TABLE_ERROR))

# Late loads: the workload's block time, and the table waits of short units
	$(call compact_case_copy,late_table_load,tests/cases/compact_fault_late_table_load.patch)
	$(call compact_case_run,late_table_load,workload,+test=workload +seed=1,$(COMPACT_BLOCK_ERROR))
	$(call compact_case_target,late_table_load,compact-short-block-bench,short_block_seed1,$(COMPACT_WAITED))

# Table 0 after the build: no load in a build, and waits in short batches
	$(call compact_case_copy,table_after_build,tests/cases/compact_table_after_build.patch)
	$(call compact_case_target,table_after_build,compact-backlog-bench,backlog_seed1,$(COMPACT_NO_LOAD_IN_BUILD))
	$(call compact_case_target,table_after_build,compact-four-query-bench,four_query_seed1,$(COMPACT_WAITED))

# Resets that miss every load must fail the mid-load target
compact-reset-load-bench-case: $(COMPACT_CHECK_SRC)/tb/pqs_tb.f
	@log=$(COMPACT_CASE_DIR)/reset_seed1/reset_load_seed1.log; \
	if $(COMPACT_SUBMAKE) compact-reset-load-bench COMPACT_RESET_SEEDS=1 \
	  COMPACT_BENCH_DIR=$(COMPACT_CASE_DIR)/reset_seed1 > /dev/null 2>&1; then \
	  echo "$@: seed 1 PASSED compact-reset-load-bench"; exit 1; \
	elif grep -q ', 0 resets during a load' $$log; then \
	  echo "$@: seed 1 cuts no load and failed compact-reset-load-bench, as it must"; \
	else echo "$@: seed 1 failed compact-reset-load-bench for another reason ($$log)"; exit 1; fi

.PHONY: compact-fault-cases compact-reset-load-bench-case
