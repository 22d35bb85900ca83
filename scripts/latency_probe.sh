#!/usr/bin/env bash
# Interface latency probe

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/latency_probe
run_timeout=${LATENCY_PROBE_TIMEOUT:-900}
started=$SECONDS
fail() {
  echo "LATENCY PROBE FAIL: $1"
  exit 1
}

for tool in python3 verilator timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$out/runs" "$out/bad/rtl" "$out/bad/runs"
mkdir -p "$out/runs" "$out/bad/runs"

# Build the bench on one RTL tree into one folder
build() {
  local sources=$1 obj=$2 files step=$SECONDS
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/stilbite_dpd.json)
  files=${files//rtl\//$sources/}
  echo "latency_probe: building the bench on $sources with Verilator, log in $obj.log"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$obj" --top-module latency_probe_tb -o bench \
    -O3 --x-initial unique --x-assign unique -CFLAGS -O1 \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v tests/ICGx1_ASAP7_75t_R.v $files tests/latency_probe_tb.sv \
    > "$obj.log" 2>&1 || { tail -20 "$obj.log"; fail "Verilator build on $sources, see $obj.log"; }
  echo "latency_probe: built in $((SECONDS - step)) s"
}

# Run one bench: binary, log folder, label, plusargs
run_bench() {
  local bench=$1 logs=$2 label=$3 code=0 step=$SECONDS
  shift 3
  timeout "$run_timeout" "$bench" +label="$label" "$@" > "$logs/$label.log" 2>&1 || code=$?
  echo "$code" > "$logs/$label.exit"
  echo "latency_probe: $label finished in $((SECONDS - step)) s, exit $code, $(grep -c '^latency_probe: MISS' "$logs/$label.log") misses"
  grep -m 3 '^latency_probe: \(MISS\|FAULT\)' "$logs/$label.log" || true
}
export -f run_bench
export run_timeout

build rtl "$out/obj"

# Run the directed SAT run and six pclk settings, four runs at a time
# The settings are 100 MHz and 94.5 MHz at two phases each, 76.8 MHz and 40 MHz,
# with a Gram run at 100 and 40 MHz. Slower settings are left out, because a run
# at 10 or 20 MHz takes 1.5 to 3 minutes and the figures, counted in pclk
# cycles, are smallest there.
echo "latency_probe: directed SAT run and six pclk settings, logs in $out/runs"
xargs -P 4 -L 1 bash -c 'run_bench "$@"' run_bench <<RUNS
$out/obj/bench $out/runs directed +directed +verilator+seed+7
$out/obj/bench $out/runs pclk100_a +pclk_half=5.0 +pclk_start=3.1 +gram=1 +rounds=60 +verilator+seed+11
$out/obj/bench $out/runs pclk100_b +pclk_half=5.0 +pclk_start=4.61 +gram=0 +rounds=60 +verilator+seed+14
$out/obj/bench $out/runs pclk94_a +pclk_half=5.291 +pclk_start=0.2035 +gram=0 +rounds=60 +verilator+seed+16
$out/obj/bench $out/runs pclk94_b +pclk_half=5.291 +pclk_start=0.6105 +gram=0 +rounds=60 +verilator+seed+18
$out/obj/bench $out/runs pclk40 +pclk_half=12.5 +pclk_start=7.7 +gram=1 +rounds=60 +verilator+seed+20
$out/obj/bench $out/runs pclk77 +pclk_half=6.512 +pclk_start=0.1 +gram=0 +rounds=60 +verilator+seed+22
RUNS

# Summarize the worst case of each figure over the runs
python3 - "$out/runs" > "$out/summary.txt" <<'SUMMARY'
import glob
import os
import sys

logs = sys.argv[1]
figures = {}
runs = []
problems = []
for name in sorted(glob.glob(os.path.join(logs, "*.log"))):
    label = os.path.basename(name)[:-4]
    code = open(os.path.join(logs, label + ".exit")).read().strip()
    verdict = "no verdict"
    for line in open(name, errors="replace"):
        if line.startswith("LATENCY PROBE "):
            verdict = line.split(":")[0][len("LATENCY PROBE "):]
        if not line.startswith("latency_probe: figure | "):
            continue
        fields = line.rstrip("\n").split(" | ")
        index, title, unit, limit, worst, cases, kind = fields[1:8]
        entry = figures.setdefault(int(index), {"title": title, "unit": unit, "limit": limit, "kind": kind,
                                                "worst": None, "where": "", "cases": 0})
        entry["cases"] += int(cases)
        if worst == "-":
            continue
        if kind == "count":
            entry["worst"] = (entry["worst"] or 0) + float(worst)
            if float(worst) > 0:
                entry["where"] = label
        elif entry["worst"] is None or float(worst) > entry["worst"]:
            entry["worst"] = float(worst)
            entry["where"] = label
    runs.append((label, code, verdict))
    if code != "0" or verdict != "PASS":
        problems.append("%s exited with %s (%s)" % (label, code, "timed out" if code == "124" else verdict))

print("%-12s %5s  %s" % ("run", "exit", "verdict"))
for label, code, verdict in runs:
    print("%-12s %5s  %s" % (label, code, verdict))
print()
print("%-52s %-6s %6s %6s %8s  %-10s %s" % ("figure", "unit", "limit", "worst", "cases", "run", "result"))
for index in sorted(figures):
    entry = figures[index]
    worst = entry["worst"]
    if entry["cases"] == 0 or worst is None:
        shown, result = "-", "NOT MEASURED"
        problems.append("%s was not measured" % entry["title"])
    else:
        shown = ("%.2f" % worst) if "." in entry["limit"] else "%d" % worst
        result = "pass" if worst <= float(entry["limit"]) else "MISS"
        if result == "MISS":
            problems.append("%s: %s %s against %s" % (entry["title"], shown, entry["unit"], entry["limit"]))
    print("%-52s %-6s %6s %6s %8d  %-10s %s" % (entry["title"], entry["unit"], entry["limit"], shown, entry["cases"],
                                              entry["where"] or "-", result))
if not figures:
    problems.append("no figures in the logs")
print()
for problem in problems:
    print("problem: " + problem)
sys.exit(1 if problems else 0)
SUMMARY
summary_status=$?
cat "$out/summary.txt"
echo "latency_probe: the RTL took $((SECONDS - started)) s"

# Build the bad case, whose band-A flags are held over two clk_h edges again, and lose flags in the directed run
echo "latency_probe: bad case, the flag capture before its repair, in $out/bad"
cp -r rtl "$out/bad/rtl"
patch -d "$out/bad" -p1 --batch --silent --no-backup-if-mismatch < tests/cases/latency_bad/flag_capture.patch \
  || fail "the bad case's patch does not apply"
build "$out/bad/rtl" "$out/bad/obj"
run_bench "$out/bad/obj/bench" "$out/bad/runs" directed +directed +verilator+seed+7
bad_exit=$(cat "$out/bad/runs/directed.exit")
bad_miss=$(grep -m 1 '^latency_probe: MISS at .*SAT flags lost' "$out/bad/runs/directed.log" || true)
grep '^latency_probe: directed: band\|^LATENCY PROBE' "$out/bad/runs/directed.log" || true
bad_status=0
if [ "$bad_exit" = 1 ] && [ -n "$bad_miss" ]; then
  echo "latency_probe: the bad case failed, as it must: ${bad_miss#latency_probe: }"
else
  echo "latency_probe: the bad case exited with $bad_exit, not 1 with a lost SAT flag, see $out/bad/runs/directed.log"
  bad_status=1
fi
echo "latency_probe: done in $((SECONDS - started)) s"

if [ "$summary_status" -ne 0 ]; then
  fail "$(grep -c '^problem: ' "$out/summary.txt") problems, listed in $out/summary.txt"
fi
[ "$bad_status" -eq 0 ] || fail "the bad case did not fail on a lost SAT flag"
echo "LATENCY PROBE PASS"
