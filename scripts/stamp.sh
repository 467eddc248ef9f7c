#!/usr/bin/env bash
# Content stamps for the stages of the Makefile.
#   stamp.sh current CHECKPOINT INPUT...   exit 0 when CHECKPOINT is there and was made from these inputs
#   stamp.sh record  CHECKPOINT INPUT...   store the digest of the inputs and of CHECKPOINT beside it
set -euo pipefail

action=$1
checkpoint=$2
shift 2
stamp="$checkpoint.sha256"

digest_inputs() {
  local input
  for input in "$@"; do
    if [ ! -f "$input" ]; then
      echo "stamp.sh: input $input is missing" >&2
      exit 2
    fi
    printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
  done | sha256sum | cut -d' ' -f1
}

case "$action" in
  current)
    [ -f "$stamp" ] && [ -f "$checkpoint" ] || exit 1
    expected="inputs $(digest_inputs "$@")
checkpoint $(sha256sum < "$checkpoint" | cut -d' ' -f1)"
    [ "$expected" = "$(cat "$stamp")" ]
    ;;
  record)
    printf 'inputs %s\ncheckpoint %s\n' "$(digest_inputs "$@")" "$(sha256sum < "$checkpoint" | cut -d' ' -f1)" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
