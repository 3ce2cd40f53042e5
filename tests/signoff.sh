#!/usr/bin/env bash
# Sign-off of both levels from their final databases, then the project's own
# checks on what the sign-off runs leave. Run by make signoff.
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-12}
source tests/steps.sh

# SIGN-OFF
step lane-signoff signoff run -j "$jobs" signoff/dru_lane.toml --record
step top-signoff signoff run -j "$jobs" signoff/dru_top.toml --record

# OWN CHECKS
step scan-shift make scan-shift
step xprop make xprop
step flat-timing make flat-timing
step targets make targets
step ir-split make ir-split
step sram-clocks make sram-clocks

finish
