#!/usr/bin/env bash
# The top bench at MEMORY_DEPTH 2
#
# The build, and sign-off's bench, coverage and mutant checks with it, are at
# MEMORY_DEPTH 1, where the logic that depth 2 adds (the Gram engine's three
# units with the Gram MAC's delayed terms, and the partition's second memory
# tap) is not elaborated. This script runs the top bench at depth 2:
#
#   1. copies rtl/ to build/verify/depth2/rtl with MEMORY_DEPTH set to 2 in
#      the package, and writes the depth-2 vectors there with
#      model/gen_top_cases.py --depth 2 (the committed vectors are depth 1's);
#   2. builds the top bench on that copy with Verilator, and a bad copy with
#      tests/cases/depth2_bad/delayed_load_inverted.patch applied (the Gram
#      MAC's delayed terms taken in the clk_q cycles when its unit is not
#      loading), the two builds side by side;
#   3. runs every run of the bench that designs/stilbite_dpd.json lists, from
#      build/verify/depth2 so that the bench reads the depth-2 vectors, up to
#      DEPTH2_JOBS (4) at once; each must end with BENCH PASS and print
#      MEMORY_DEPTH 2;
#   4. runs +test=capture on the bad copy, which must end with BENCH FAIL and
#      name a Gram store entry that differs from the model.
#
# It exits 0 only when all of that holds, and prints DEPTH2 PASS.

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/verify/depth2
jobs=${DEPTH2_JOBS:-4}
limit=${DEPTH2_RUN_SECONDS:-600}
period=0.813802
fail() {
  echo "DEPTH2 FAIL: $1"
  exit 1
}

rm -rf "$out"
mkdir -p "$out/bad"

# Depth-2 copy of the RTL; the package must hold the depth exactly once
cp -r rtl "$out/rtl"
[ "$(grep -c '^  localparam int MEMORY_DEPTH = 1;$' "$out/rtl/dpd_pkg.sv")" = 1 ] \
  || fail "rtl/dpd_pkg.sv does not set MEMORY_DEPTH to 1 in one line, so the depth-2 copy can't be made"
sed -i 's/^  localparam int MEMORY_DEPTH = 1;$/  localparam int MEMORY_DEPTH = 2;/' "$out/rtl/dpd_pkg.sv"
grep -q '^  localparam int MEMORY_DEPTH = 2;$' "$out/rtl/dpd_pkg.sv" || fail "the depth-2 copy of the package"
echo "depth2: RTL copied to $out/rtl with MEMORY_DEPTH 2"

# The bad copy
cp -r "$out/rtl" "$out/bad/rtl"
patch -d "$out/bad" -p1 --forward --batch --silent --no-backup-if-mismatch < tests/cases/depth2_bad/delayed_load_inverted.patch \
  || fail "the bad case's patch does not apply (--forward: a copy that already holds the fault refuses it)"
echo "depth2: bad copy in $out/bad/rtl, the Gram MAC's delayed terms taken when its unit is not loading"

# Depth-2 vectors, where the bench reads them when it runs from $out
python3 model/gen_top_cases.py --depth 2 --out "$out/tests/cases" > "$out/vectors.log" 2>&1 \
  || fail "model/gen_top_cases.py --depth 2, see $out/vectors.log"
grep -q '^MEMORY_DEPTH 2$' "$out/vectors.log" || fail "the vectors were not written for depth 2, see $out/vectors.log"
echo "depth2: depth-2 vectors in $out/tests/cases"

# Build both benches side by side, on the RTL of the file list with the memories' and clock gate's models
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/stilbite_dpd.json)
build() {  # build SOURCES FOLDER
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --Mdir "$2/obj" --top-module stilbite_dpd_tb -o bench \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v tests/ICGx1_ASAP7_75t_R.v ${files//rtl\//$1/} tb/stilbite_dpd_tb.sv \
    > "$2/build.log" 2>&1
}
echo "depth2: building the top bench on both copies with Verilator, logs $out/build.log and $out/bad/build.log"
build "$out/rtl" "$out" & good_build=$!
build "$out/bad/rtl" "$out/bad" & bad_build=$!
good_status=0
bad_status=0
wait "$good_build" || good_status=$?
wait "$bad_build" || bad_status=$?
[ "$good_status" -eq 0 ] && [ -x "$out/obj/bench" ] || fail "Verilator build of the depth-2 copy, see $out/build.log"
[ "$bad_status" -eq 0 ] && [ -x "$out/bad/obj/bench" ] || fail "Verilator build of the bad copy, see $out/bad/build.log"

# Judge a run's log: exit status, no BENCH FAIL, BENCH PASS as its last line, and the depth it ran at
judge() {  # judge LOG STATUS
  local last
  last=$(grep -v '^- ' "$1" | grep . | tail -n 1 || true)
  if [ "$2" -ne 0 ]; then
    echo "exit status $2"
  elif grep -q "BENCH FAIL" "$1"; then
    echo "BENCH FAIL"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "no BENCH PASS at the end"
  elif ! grep -q "MEMORY_DEPTH 2," "$1"; then
    echo "it did not run at MEMORY_DEPTH 2"
  else
    echo pass
  fi
}

# Every run of the bench, up to $jobs at once
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/stilbite_dpd.json)
[ "${#runs[@]}" -gt 0 ] || fail "designs/stilbite_dpd.json lists no bench run"
echo "depth2: ${#runs[@]} runs of the top bench at depth 2, $jobs at once, each limited to $limit s"
run_one() {  # run_one INDEX
  local plusargs=${runs[$1]} status=0 from
  from=$(date +%s)
  # shellcheck disable=SC2086
  (cd "$out" && timeout "$limit" ./obj/bench $plusargs +period_ns=$period) > "$out/run_$1.log" 2>&1 || status=$?
  echo "$status $(( $(date +%s) - from ))" > "$out/run_$1.status"
}
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$index" &
done
wait
misses=0
for index in "${!runs[@]}"; do
  read -r status seconds < "$out/run_$index.status"
  verdict=$(judge "$out/run_$index.log" "$status")
  printf 'depth2: %-45s %-8s %4d s  %s\n' "${runs[$index]}" "$verdict" "$seconds" "$out/run_$index.log"
  [ "$verdict" = pass ] || misses=$(( misses + 1 ))
  grep "Gram run: all\|GRAM_CYCLES" "$out/run_$index.log" | sed 's/^/          /' || true
done
[ "$misses" -eq 0 ] || fail "$misses of ${#runs[@]} runs at depth 2 did not pass"

# The bad copy must fail test=capture on a Gram store entry
status=0
(cd "$out" && timeout "$limit" ./bad/obj/bench +test=capture +period_ns=$period) > "$out/bad/run.log" 2>&1 || status=$?
verdict=$(judge "$out/bad/run.log" "$status")
wrong=$(grep -c 'Gram run: Gram store [0-5] .* entry [0-9]* read .*, expected ' "$out/bad/run.log" || true)
echo "depth2: bad case, +test=capture: $verdict, $wrong Gram store entries reported wrong, log $out/bad/run.log"
grep 'Gram run: Gram store' "$out/bad/run.log" | head -n 3 | sed 's/^/          /' || true
[ "$verdict" != pass ] || fail "the bad case passed"
[ "$wrong" -gt 0 ] || fail "the bad case failed, but not on a Gram store entry"
echo "DEPTH2 PASS"
