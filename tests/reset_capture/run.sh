#!/usr/bin/env bash
# usage: tests/reset_capture/run.sh [RTL_DIR]   (SEED=n to change the stimulus)
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
bench="$root/tests/reset_capture"
rtl="${1:-$root/rtl}"
seed="${SEED:-1}"
top="maupin_tr_reset_capture_tb"
verdict=""

fail() {
  verdict="RESET CAPTURE FAIL: $*"
  echo "$verdict"
  exit 1
}

work="$(mktemp -d -t reset_capture.XXXXXX)"
finish() {
  local status=$?
  rm -rf "$work"
  if [ "$status" -ne 0 ] && [ -z "$verdict" ]; then
    echo "RESET CAPTURE FAIL: stopped with status $status"
  fi
}
trap finish EXIT

# tools and sources
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -d "$rtl" ] || fail "no RTL directory $rtl"
rtl="$(cd "$rtl" && pwd)"
for file in "$root/design.json" "$bench/$top.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
listed="$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")" ||
  fail "cannot read the file list of design.json"
sources=()
for file in $listed; do
  [ -f "$rtl/${file#rtl/}" ] || fail "missing ${file#rtl/} in $rtl"
  sources+=("$rtl/${file#rtl/}")
done

echo "rtl: $rtl, seed $seed"
start=$SECONDS

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  --Mdir "$work/$top" -o "$top" "${sources[@]}" "$bench/$top.sv" > "$work/build.log" 2>&1 || {
  tail -n 20 "$work/build.log"
  fail "$top does not build"
}

# a bench that stops early or ends without a verdict has failed
status=0
timeout 120 "$work/$top/$top" "+seed=$seed" > "$work/run.log" 2>&1 || status=$?
grep -v '^- ' "$work/run.log" | grep -v '^RESET CAPTURE ' || true
echo "time: $((SECONDS - start)) s"
last="$(grep '^RESET CAPTURE ' "$work/run.log" | tail -n 1 || true)"
[ -n "$last" ] || fail "no verdict from $top (status $status)"
case "$last" in
  "RESET CAPTURE PASS") ;;
  *) fail "${last#RESET CAPTURE FAIL: }" ;;
esac
[ "$status" -eq 0 ] || fail "$top ended with status $status"
verdict="RESET CAPTURE PASS"
echo "$verdict"
