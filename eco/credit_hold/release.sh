#!/usr/bin/env bash
# Whole sign-off of release 1.4, run by `make signoff-1.4` and
# `make release-1.4` from the project's root.
#
# 1. The steps that every chain reads: the timer's flop libraries and
#    release 1.0's synthesis and pin stage, which the grade's pins copy.
# 2. Three chains side by side, each logging to RELEASE_LOG_DIR: a delivered
#    layout rebuilt and held to its checksum, then the variant's credit-hold
#    ECO, held to its own checksum.
#      pqs          release 1.0's base, release 1.1's ECO on it, the hold
#      pqs_1600     the 1.6 GHz grade (release 1.2), the hold
#      pqs_compact  the compact derivative (release 1.3), the hold
# 3. One sign-off at a time, in that order, each as soon as its chain has
#    ended. While a sign-off runs, the previous variant's repair-report
#    agreement and own scripts run beside it.
#
# A chain that fails leaves its variant without sign-off. Every part that
# can run runs, and any failure fails the whole (exit 1).

set -uo pipefail

MAKE=${MAKE:-make}
LOG_DIR=${RELEASE_LOG_DIR:-build/release}
FLAGS=${SIGNOFF_FLAGS:-}
VARIANTS=(broadcast 1600 compact)
ORDER=(compact broadcast 1600)

mkdir -p "$LOG_DIR"
start=$(date +%s)
note() { echo "release-1.4: $* ($(( $(date +%s) - start )) s)"; }

$MAKE release-timer-libs layout-floorplan || { note "the shared steps failed"; exit 1; }

# Run make targets in order; a failed group ends the chain
chain() {
  local group
  for group in "$@"; do
    # shellcheck disable=SC2086
    $MAKE $group || { echo "release-1.4: make $group failed"; return 1; }
  done
}

chain_broadcast() {
  chain "base-check base-check-case" "eco-inputs eco-layout" "eco-check eco-check-case" \
    "hold-broadcast-inputs hold-broadcast-layout" "hold-broadcast-check hold-broadcast-check-case"
}

chain_1600() {
  chain "grade-inputs grade-layout" "grade-route-check grade-check grade-check-case" \
    "hold-1600-inputs hold-1600-layout" "hold-1600-check hold-1600-check-case"
}

chain_compact() {
  chain "compact-inputs compact-layout" "compact-check compact-check-case" \
    "hold-compact-inputs hold-compact-layout" "hold-compact-check hold-compact-check-case"
}

declare -A chain_pid
for variant in "${VARIANTS[@]}"; do
  "chain_$variant" > "$LOG_DIR/layout-$variant.log" 2>&1 &
  chain_pid[$variant]=$!
  note "layout chain of $variant started, log $LOG_DIR/layout-$variant.log"
done

status=0
scripts_pid=
scripts_variant=

# The agreement and own scripts of one variant, after its sign-off
scripts() {
  local variant=$1 s=0
  $MAKE "hold-$variant-agreement" || s=1
  $MAKE -k "hold-$variant-scripts" || s=1
  return $s
}

wait_scripts() {
  [ -n "$scripts_pid" ] || return 0
  if wait "$scripts_pid"; then
    note "own scripts of $scripts_variant passed"
  else
    note "own scripts of $scripts_variant FAILED (see $LOG_DIR/scripts-$scripts_variant.log)"
    status=1
  fi
  scripts_pid=
}

for variant in "${ORDER[@]}"; do
  if wait "${chain_pid[$variant]}"; then
    note "layout chain of $variant passed"
    grep -h '^build/.*: OK$\|-case: ' "$LOG_DIR/layout-$variant.log" || true
  else
    note "layout chain of $variant FAILED (see $LOG_DIR/layout-$variant.log); no sign-off of it"
    status=1
    continue
  fi
  note "sign-off of $variant started"
  if $MAKE "hold-$variant-signoff" SIGNOFF_FLAGS="$FLAGS"; then
    note "sign-off of $variant ended with status 0"
  else
    note "sign-off of $variant FAILED"
    status=1
  fi
  wait_scripts
  scripts "$variant" > "$LOG_DIR/scripts-$variant.log" 2>&1 &
  scripts_pid=$!
  scripts_variant=$variant
  note "own scripts of $variant started, log $LOG_DIR/scripts-$variant.log"
done
wait_scripts

note "ended with status $status"
exit $status
