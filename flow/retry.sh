#!/usr/bin/env bash
# usage: flow/retry.sh TIMES COMMAND...
# Runs COMMAND, and again in a new process while it exits with code 3 (its way of asking for a fresh session),
# at most TIMES sessions in all. FLOW_RETRY_SESSION tells the command which session it is. Any other failure, or
# code 3 in the last session, fails.
set -uo pipefail
if [ $# -lt 2 ]; then
  echo "usage: $0 TIMES COMMAND..." >&2
  exit 2
fi
times=$1
shift
for ((session = 1; session <= times; session++)); do
  FLOW_RETRY_SESSION=$session "$@"
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  echo "retry: session $session asked for a new one" >&2
done
echo "retry: $times sessions asked for a new one, giving up" >&2
exit 3
