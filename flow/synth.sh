#!/usr/bin/env bash
set -euo pipefail

# Yosys's submod numbers a new module's ports in the order of its wires'
# addresses, and where they fall on the heap follows the working folder, the
# environment and the parser's threads. Synthesis therefore runs in a fixed
# folder, with the same files and a fixed environment, so that its netlist
# repeats from any checkout.
sandbox=/tmp/kaikoura-dru-synth
exec 9> $sandbox.lock
flock 9
rm -rf $sandbox
mkdir -p $sandbox/out $sandbox/tmp
for file in $RTL_FILES flow/synth.tcl; do
  mkdir -p $sandbox/$(dirname $file)
  cp $file $sandbox/$file
done

cd $sandbox
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$sandbox TMPDIR=$sandbox/tmp STAGE_DIR=out \
  PLATFORM_DIR="$PLATFORM_DIR" DESIGN="$DESIGN" RTL_FILES="$RTL_FILES" \
  BLACKBOX_MODULES="$BLACKBOX_MODULES" ARITHMETIC_MODULES="$ARITHMETIC_MODULES" \
  ARITHMETIC_OPERATORS="$ARITHMETIC_OPERATORS" VT_TAGS="$VT_TAGS" \
  MACRO_LIBS_SS="$MACRO_LIBS_SS" CLOCK_PERIOD="$CLOCK_PERIOD" \
  yosys -c flow/synth.tcl
cd - > /dev/null
cp $sandbox/out/* $STAGE_DIR/
