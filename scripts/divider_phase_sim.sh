#!/usr/bin/env bash
# Divider phase simulation

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/verify/divider_phase
mkdir -p "$out"

# Compile the top with the macro and ICG models
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/stilbite_dpd.json"))["files"]))')
echo "divider_phase: compiling stilbite_dpd with Icarus Verilog"
if ! iverilog -g2012 -o "$out/divider_phase.vvp" -s divider_phase_tb $files \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v tests/ICGx1_ASAP7_75t_R.v tests/divider_phase_tb.sv \
    > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "DIVIDER PHASE FAIL: compile error, see $out/compile.log"
  exit 1
fi

# Run, passing any plusargs on (for example +late_path=0)
echo "divider_phase: running, log in $out/run.log"
status=0
vvp -n "$out/divider_phase.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
verdict=$(grep '^DIVIDER PHASE ' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "DIVIDER PHASE PASS" ]; then
  [ "$verdict" = "DIVIDER PHASE FAIL" ] || echo "DIVIDER PHASE FAIL: no verdict from the simulation (exit $status)"
  exit 1
fi
