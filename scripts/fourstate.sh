#!/bin/bash
# Four-state reset simulation of the whole design in Icarus. Extra arguments go to vvp (e.g. +skip_reset).
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/fourstate
mkdir -p $work
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/drift_compensator.json"))["files"]))')

# Icarus cannot parse the kit models' specify blocks, so run-time copies leave them out. The clock gate comes from
# the project's own model: without its specify block the kit's model leaves its delayed inputs undriven, and its
# gated clock stays unknown.
models="tb/models/icg_model.v"
for model in fakeram_256x64.v fakeram7_256x256.v; do
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' $platform/$model > $work/$(basename $model)
    models="$models $work/$(basename $model)"
done

iverilog -g2012 -o $work/fourstate.vvp -s fourstate_tb $models $files tb/fourstate_tb.v
vvp -n $work/fourstate.vvp "$@" | tee $work/fourstate.log
grep -q "^FOURSTATE PASS" $work/fourstate.log
