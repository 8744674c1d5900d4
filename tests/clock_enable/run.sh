#!/usr/bin/env bash
# usage: tests/clock_enable/run.sh [RTL_DIR]   (SEED=n to change the stimulus)
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
bench="$root/tests/clock_enable"
rtl="${1:-$root/rtl}"
seed="${SEED:-1}"
verdict=""

fail() {
  verdict="CLOCK ENABLE FAIL: $*"
  echo "$verdict"
  exit 1
}

work="$(mktemp -d -t clock_enable.XXXXXX)"
finish() {
  local status=$?
  rm -rf "$work"
  if [ "$status" -ne 0 ] && [ -z "$verdict" ]; then
    echo "CLOCK ENABLE FAIL: stopped with status $status"
  fi
}
trap finish EXIT

# tools and sources
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -d "$rtl" ] || fail "no RTL directory $rtl"
rtl="$(cd "$rtl" && pwd)"
for file in "$root/design.json" "$bench/clock_enable_tb.sv" "$bench/maupin_tr_clock_enable_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
listed="$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")" ||
  fail "cannot read the file list of design.json"
sources=()
for file in $listed; do
  [ -f "$rtl/${file#rtl/}" ] || fail "missing ${file#rtl/} in $rtl"
  sources+=("$rtl/${file#rtl/}")
done
[ -f "$rtl/tr_clock_enable.sv" ] || fail "missing tr_clock_enable.sv in $rtl"

echo "rtl: $rtl, seed $seed"
start=$SECONDS

# both benches, two build jobs each
build() {
  local top="$1"
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    --Mdir "$work/$top" -o "$top" "$@" > "$work/$top.build.log" 2>&1 || {
    tail -n 20 "$work/$top.build.log"
    fail "$top does not build"
  }
}
build clock_enable_tb "$rtl/tr_clock_enable.sv" "$bench/clock_enable_tb.sv"
build maupin_tr_clock_enable_tb "${sources[@]}" "$bench/maupin_tr_clock_enable_tb.sv"

# a bench that stops early or prints no verdict has failed
failed=""
for top in clock_enable_tb maupin_tr_clock_enable_tb; do
  timeout 120 "$work/$top/$top" "+seed=$seed" > "$work/$top.log" 2>&1 || true
  grep -v '^- ' "$work/$top.log" || true
  if grep -q "CLOCK ENABLE FAIL" "$work/$top.log" || ! grep -q "^CLOCK ENABLE PASS" "$work/$top.log"; then
    failed="$failed $top"
  fi
done

echo "time: $((SECONDS - start)) s"
[ -z "$failed" ] || fail "${failed# }"
verdict="CLOCK ENABLE PASS"
echo "$verdict"
