#!/usr/bin/env bash
# usage: tests/xprop/run.sh [--fault PATCH]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
work="$root/build/xprop"
source_root="$root"

if [ "${1:-}" = "--fault" ]; then
  patch_file="$(realpath "$2")"
  work="$root/build/xprop_fault"
  rm -rf "$work"
  mkdir -p "$work/copy"
  cp -r "$root/rtl" "$root/design.json" "$root/tests" "$work/copy/"
  (cd "$work/copy" && patch -s -p1 < "$patch_file")
  source_root="$work/copy"
fi
mkdir -p "$work"

command -v iverilog >/dev/null || { echo "XPROP FAIL: iverilog not found"; exit 1; }
cd "$source_root"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# four-state run with no traffic during reset
iverilog -g2012 -o "$work/sim" -s maupin_tr_xprop_tb $files tests/xprop/maupin_tr_xprop_tb.sv 2> "$work/build.log" || {
  cat "$work/build.log"
  echo "XPROP FAIL: the simulation does not build"
  exit 1
}
timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
if grep -q "XPROP FAIL" "$work/run.log" || ! grep -q "^XPROP PASS" "$work/run.log"; then
  exit 1
fi
