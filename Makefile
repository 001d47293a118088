# Motherwort-PQS build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

include tools/tools.mk tools/compact.mk
-include flow/layout.mk
include scripts/checks.mk scripts/flat.mk scripts/spares.mk flow/handoff.mk eco/eco.mk grade/grade.mk compact/compact.mk compact/scripts.mk compact/bench.mk eco/credit_hold/hold.mk tools/hold.mk

LAYOUT_DIR ?= build/layout
SIGNOFF_JOBS ?= 4
SIGNOFF := signoff
SIGNOFF_RUN := $(SIGNOFF) run signoff/pqs.toml -j $(SIGNOFF_JOBS)

# Synthesis
synth: build/synth/pqs.v

# Sign-off checks of the sources
TEST_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/bench

# Project checks that run in seconds
QUICK_CHECKS := model-test layout-check-case checks-case worst-endpoints-case pin-table-case xcheck xcheck-case \
  column-bench column-bench-case

model-test:
	python3 model/test_model.py

# Release 1.1's patched sources: its bench, model and the checks' bad inputs
ECO_TEST_CHECKS ?= lock,design,bench,mutants,coverage
ECO_QUICK_CHECKS := eco-model-test eco-column-bench eco-column-bench-case eco-agreement-case eco-order-bench \
  eco-order-bench-case eco-bound-checks-case

# The 1.6 GHz grade's sources, and the bad input of the spare reach
GRADE_TEST_CHECKS ?= lock,design,bench,mutants,coverage
GRADE_QUICK_CHECKS := grade-bench spare-reach-case

# The compact derivative's sources
COMPACT_TEST_CHECKS ?= lock,design,bench,mutants,coverage
COMPACT_QUICK_CHECKS := compact-bench compact-column-bench compact-bound-checks compact-bound-checks-case \
  compact-table-bench compact-fault-cases compact-reset-load-bench-case compact-layout-check-case

# Release 1.4's three variants with the credit hold: sign-off's source
# checks, and the column runs with resets that arrive at different cycles
HOLD_TEST_CHECKS ?= lock,design,bench,mutants,coverage
HOLD_QUICK_CHECKS := hold-column-bench hold-column-bench-case

# The quick checks, then sign-off on each configuration in a folder of its
# own. CI runs the parts side by side: TEST_CONFIGS= for the quick checks
# alone, and TEST_QUICK= TEST_CONFIGS=NAME for one configuration.
TEST_QUICK ?= $(QUICK_CHECKS) $(ECO_QUICK_CHECKS) $(GRADE_QUICK_CHECKS) $(COMPACT_QUICK_CHECKS) $(HOLD_QUICK_CHECKS)
TEST_CONFIGS ?= pqs pqs-broadcast pqs-1600 pqs-compact pqs-broadcast-hold pqs-1600-hold pqs-compact-hold
TEST_OUT ?= build/signoff/test
TEST_CHECKS_pqs = $(TEST_CHECKS)
TEST_CHECKS_pqs-broadcast = $(ECO_TEST_CHECKS)
TEST_CHECKS_pqs-1600 = $(GRADE_TEST_CHECKS)
TEST_CHECKS_pqs-compact = $(COMPACT_TEST_CHECKS)
TEST_INPUTS_pqs-broadcast = eco-inputs
TEST_INPUTS_pqs-1600 = grade-inputs
TEST_INPUTS_pqs-compact = compact-inputs
TEST_CHECKS_pqs-broadcast-hold = $(HOLD_TEST_CHECKS)
TEST_CHECKS_pqs-1600-hold = $(HOLD_TEST_CHECKS)
TEST_CHECKS_pqs-compact-hold = $(HOLD_TEST_CHECKS)
TEST_INPUTS_pqs-broadcast-hold = hold-broadcast-src
TEST_INPUTS_pqs-1600-hold = hold-1600-src
TEST_INPUTS_pqs-compact-hold = hold-compact-src

test: $(TEST_QUICK) $(foreach config,$(TEST_CONFIGS),$(TEST_INPUTS_$(config)))
	status=0; \
	$(foreach config,$(TEST_CONFIGS),$(if $(TEST_CHECKS_$(config)),,$(error test: no checks for $(config))) \
	  $(SIGNOFF) run signoff/$(config).toml -j $(SIGNOFF_JOBS) --only $(TEST_CHECKS_$(config)) \
	  --out $(TEST_OUT)-$(config) || status=1;) \
	exit $$status

# Constraints and taps on the placed layout, else on the netlist. This never
# starts a layout stage: it takes the placed DEF only if one is there.
PLACED_DEF := $(LAYOUT_DIR)/6_place.def
EARLY_INPUT = $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),build/synth/pqs.v)

early: $(if $(wildcard $(PLACED_DEF)),,build/synth/pqs.v)
	$(SIGNOFF_RUN) --early $(EARLY_INPUT) --out build/signoff/early

# Power bump feed points for sign-off, from the power grid as laid out
bumps:
	python3 signoff/bumps.py --def $(LAYOUT_DIR)/3_pdn.def --output signoff/pqs.bumps.toml

# The project's own sign-off scripts, each with its bad input where it has one
SIGNOFF_SCRIPTS := layout-check target-check clock-insertion scan-sim scan-sim-case \
  flat-timing flat-timing-case handoff view-names view-names-case rename-views-case handoff-sdc-check handoff-sdc-case \
  model-agreement model-agreement-case \
  context-agreement context-agreement-case worst-endpoints pin-table

SIGNOFF_FLAGS ?=
ECO_SIGNOFF_RUN := $(SIGNOFF) run signoff/pqs-broadcast.toml -j $(SIGNOFF_JOBS)
GRADE_SIGNOFF_RUN := $(SIGNOFF) run signoff/pqs-1600.toml -j $(SIGNOFF_JOBS)

# Whole sign-off of release 1.3: rebuild release 1.0's base, release 1.1's
# layout and the 1.6 GHz grade's layout and check each against its
# checksum, while the compact derivative is laid out beside them; then run
# sign-off, the hand-off views and the project's own sign-off scripts on the
# derivative. Every part runs, and any failure fails the target.
RELEASE_LOG_DIR := build/release

signoff:
	@mkdir -p $(RELEASE_LOG_DIR)
	$(MAKE) release-timer-libs
	status=0; \
	{ chain=0; \
	  $(MAKE) base-check base-check-case || chain=1; \
	  $(MAKE) eco-inputs eco-layout || chain=1; \
	  $(MAKE) eco-check eco-check-case || chain=1; \
	  $(MAKE) grade-inputs grade-layout || chain=1; \
	  $(MAKE) grade-route-check grade-check grade-check-case || chain=1; \
	  exit $$chain; } > $(RELEASE_LOG_DIR)/checksums.log 2>&1 & \
	checksums=$$!; \
	$(MAKE) compact-inputs compact-layout || status=1; \
	wait $$checksums || status=1; \
	grep -h '^\(build/.*: OK\|.*-case: \)' $(RELEASE_LOG_DIR)/checksums.log || true; \
	[ $$status = 0 ] || { echo "signoff: a layout or checksum failed (see $(RELEASE_LOG_DIR)/checksums.log)"; exit 1; }; \
	$(COMPACT_SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT) || status=1; \
	$(MAKE) compact-scripts compact-agreement || status=1; \
	exit $$status

# The same, held to the release bars
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Whole sign-off of release 1.2, as it was signed off
signoff-1.2:
	status=0; \
	$(MAKE) base-check base-check-case || status=1; \
	$(MAKE) eco-inputs eco-layout || status=1; \
	$(MAKE) eco-check eco-check-case || status=1; \
	$(MAKE) grade-inputs grade-layout || exit 1; \
	$(GRADE_SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) || status=1; \
	$(MAKE) grade-scripts grade-agreement || status=1; \
	exit $$status

release-1.2:
	$(MAKE) signoff-1.2 SIGNOFF_FLAGS=--release

# Whole sign-off of release 1.1, as it was signed off
signoff-1.1:
	status=0; \
	$(MAKE) base-check base-check-case || status=1; \
	$(MAKE) eco-inputs eco-layout || exit 1; \
	$(ECO_SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-scripts eco-agreement eco-agreement-case || status=1; \
	exit $$status

release-1.1:
	$(MAKE) signoff-1.1 SIGNOFF_FLAGS=--release

# Whole sign-off of release 1.0, the base, as it was signed off
signoff-base: build/synth/pqs.v layout
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out build/signoff/pqs || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check || status=1; done; \
	exit $$status

release-base:
	$(MAKE) signoff-base SIGNOFF_FLAGS=--release

# Renew the record of sign-off's main figures from the checks that make
# them, on the derivative's layout as it stands, on the grade's, on the 1.1
# layout, or on the base. A release compares with the record and cannot
# write it.
RECORD_CHECKS := bench,size,placement,routing,slack,sdc,exceptions,constrained,power

record:
	$(COMPACT_SIGNOFF_RUN) --record --only $(RECORD_CHECKS) --out build/signoff/record

record-1.2:
	$(GRADE_SIGNOFF_RUN) --record --only $(RECORD_CHECKS) --out build/signoff/record-1.2

record-1.1:
	$(ECO_SIGNOFF_RUN) --record --only $(RECORD_CHECKS) --out build/signoff/record-1.1

record-base:
	$(SIGNOFF_RUN) --record --only $(RECORD_CHECKS) --out build/signoff/record-base

# Continuous integration, as on a landing
ci:
	bash .ci/run

.PHONY: synth bench test model-test early bumps signoff release signoff-1.1 release-1.1 signoff-base release-base \
  record record-1.2 record-1.1 record-base ci signoff-1.2 release-1.2
