#!/usr/bin/env bash
# usage: flow/stage.sh LEVEL STAGE "OUTPUTS" "INPUTS" COMMAND...
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 LEVEL STAGE \"OUTPUTS\" \"INPUTS\" COMMAND..." >&2
  exit 2
fi

level=$1
stage=$2
outputs=$3
inputs=$4
shift 4

build=${BUILD:-build}/$level
stamp=$build/$stage.sha
log=$build/logs/$stage.log
mkdir -p "$build/logs" "$build/reports"

# content hash of inputs and command; scripts and constraints are hashed without their whole-line comments, so that
# a comment edit redoes no stage
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage $level/$stage: input $file is missing" >&2
    exit 1
  fi
done
content_hash() {
  case "$1" in
    *.tcl|*.sh|*.sdc) sed '/^[[:space:]]*#/d' | sha256sum | cut -d' ' -f1 ;;
    *) sha256sum | cut -d' ' -f1 ;;
  esac
}
# the input as committed at revision $2, or as it stands where that revision does not hold it
input_at() {
  if [ -n "$2" ] && git cat-file -e "$2:$1" 2>/dev/null; then
    git show "$2:$1"
  else
    cat "$1"
  fi
}
# digest_of METHOD REVISION COMMAND...: METHOD is content (the hash above) or raw (whole files, as stamps were made
# before comments were left out)
digest_of() {
  local method=$1 revision=$2
  shift 2
  {
    for file in $inputs; do
      if [ "$method" = raw ]; then
        printf '%s %s\n' "$file" "$(input_at "$file" "$revision" | sha256sum | cut -d' ' -f1)"
      else
        printf '%s %s\n' "$file" "$(input_at "$file" "$revision" | content_hash "$file")"
      fi
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d' ' -f1
}
digest=$(digest_of content "" "$@")

# STAGE_RESTAMP_FROM=REVISION takes over a stamp made by whole-file hashing: a stage whose stamp is the raw digest of
# its inputs as they stand, or of its inputs as committed at REVISION where those differ from today's only in comment
# lines, gets today's digest and is not redone
if [ -n "${STAGE_RESTAMP_FROM:-}" ] && [ -f "$stamp" ]; then
  complete=1
  for file in $outputs; do
    [ -e "$file" ] || complete=0
  done
  old=$(cat "$stamp")
  if [ $complete -eq 1 ] && [ "$old" != "$digest" ]; then
    if [ "$old" = "$(digest_of raw "" "$@")" ] || { [ "$old" = "$(digest_of raw "$STAGE_RESTAMP_FROM" "$@")" ] \
        && [ "$(digest_of content "$STAGE_RESTAMP_FROM" "$@")" = "$digest" ]; }; then
      echo "$digest" > "$stamp"
      echo "stage $level/$stage: stamp taken over from whole-file hashing"
    fi
  fi
fi

# skip when nothing changed
current=1
for file in $outputs; do
  [ -e "$file" ] || current=0
done
if [ $current -eq 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $level/$stage: up to date"
  exit 0
fi

rm -f "$stamp"
echo "stage $level/$stage: running, log in $log"
start=$(date +%s)
status=0
timeout "${STAGE_TIMEOUT:-5400}" "$@" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
printf '%s %s %d s exit %d\n' "$(date -u +%FT%TZ)" "$stage" "$elapsed" "$status" >> "$build/logs/runtimes.log"

# a failed stage leaves no output behind
if [ $status -ne 0 ]; then
  tail -n 30 "$log" >&2
  for file in $outputs; do
    rm -f "$file"
  done
  echo "stage $level/$stage: FAILED (exit $status after $elapsed s), see $log" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -e "$file" ]; then
    echo "stage $level/$stage: FAILED, $file was not written, see $log" >&2
    exit 1
  fi
done

echo "$digest" > "$stamp"
echo "stage $level/$stage: done in $elapsed s"
