#!/usr/bin/env bash
# Runs a check whose miss may stand in signoff/pending. A listed check must still miss, and then
# counts as open; if it passes, its row must go, and this fails.
set -u
key=$1
shift
pending=${PENDING_FILE:-signoff/pending}
if ! grep -q "^$key " "$pending" 2>/dev/null; then
  "$@"
  exit $?
fi
if "$@"; then
  echo "listed: $key passes, so its row in $pending must go" >&2
  exit 1
fi
echo "listed: $key misses as $pending says, and stays open"
exit 0
