#!/usr/bin/env bash
# Landing checks, run by make ci.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-12}
source tests/steps.sh

# FUNCTION
step model python3 -m pytest -q model
step lane-function signoff run -j "$jobs" signoff/dru_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane-function
step top-function signoff run -j "$jobs" signoff/dru_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
step rate-tests make rate-tests
step error-row-fault make error-row-fault
step refit-proof make prove-refit
step threshold-swap make threshold-swap-test
step threshold-swap-fault make threshold-swap-fault

# LANE THROUGH GLOBAL PLACEMENT
step lane-place make ci-lane
step lane-early signoff run -j "$jobs" signoff/dru_lane.toml --early build/dru_lane/global_place/dru_lane.odb --out build/ci/lane-early
step lane-scan make scan-shift-lane LANE_DB=build/dru_lane/global_place/dru_lane.odb

# TOP CONSTRAINTS
step top-synth make build/dru_top/synth/dru_top.v
step top-early signoff run -j "$jobs" signoff/dru_top.toml --early build/dru_top/synth/dru_top.v --out build/ci/top-early

# FOUR-STATE RESET
step xprop make xprop

finish
