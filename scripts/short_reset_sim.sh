#!/usr/bin/env bash
# Short reset simulation
#
#   scripts/short_reset_sim.sh          the RTL as it stands, which must pass
#   scripts/short_reset_sim.sh --bad    the APB slave ending a pending access early on the
#                                       synchronized reset level, which must fail

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/verify/short_reset
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/stilbite_dpd.json"))["files"]))')

# Build the bad case from a copy of the APB slave
if [ "${1:-}" = "--bad" ]; then
  out=$out/bad
  mkdir -p "$out"
  python3 - "$out/apb_slave.sv" <<'PATCH'
import sys
text = open("rtl/apb_slave.sv").read()
early = "(pending && !ack_seen && !sample_ready_p)"
edits = [
    ("assign respond = respond_local || respond_refused || respond_ack;",
     f"assign respond = respond_local || respond_refused || respond_ack || {early};"),
    ("else if (respond_ack)\n        pending <= 1'b0;",
     f"else if (respond_ack || {early})\n        pending <= 1'b0;"),
    ("|| respond_refused || (respond_ack && ack_error);",
     f"|| respond_refused || {early} || (respond_ack && ack_error);"),
]
for old, new in edits:
    if old not in text:
        sys.exit(f"short_reset: the bad case's edit does not apply: {old}")
    text = text.replace(old, new)
open(sys.argv[1], "w").write(text)
PATCH
  files=${files/rtl\/apb_slave.sv/$out/apb_slave.sv}
  echo "short_reset: bad case, the APB slave answers a pending access early when the sample side's reset shows"
fi

# Compile the top with the macro and ICG models
echo "short_reset: compiling stilbite_dpd with Icarus Verilog"
if ! iverilog -g2012 -o "$out/short_reset.vvp" -s short_reset_tb $files \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v tests/ICGx1_ASAP7_75t_R.v tb/short_reset_tb.sv \
    > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "SHORT RESET FAIL: compile error, see $out/compile.log"
  exit 1
fi

# Run
echo "short_reset: running, log in $out/run.log"
status=0
vvp -n "$out/short_reset.vvp" > "$out/run.log" 2>&1 || status=$?
grep -v '^short_reset: FAIL' "$out/run.log" || true
grep -c '^short_reset: FAIL' "$out/run.log" | sed 's/^/short_reset: failing trials: /' || true
verdict=$(grep '^BENCH ' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "SHORT RESET FAIL: ${verdict:-no verdict from the simulation (exit $status)}"
  exit 1
fi
echo "SHORT RESET PASS"
