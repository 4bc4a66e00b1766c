#!/usr/bin/env bash
# Four-state run log check

set -eu -o pipefail

log=${1:?log}

test -s "$log" || { echo "xcheck: $log is missing or empty"; exit 1; }

# Fail on any error, fatal or assertion line
errors=$(grep -c -i -E 'error|fatal|assert|XCHECK FAIL' "$log" || true)
if [ "$errors" -gt 0 ]; then
  grep -m 5 -i -E 'error|fatal|assert|XCHECK FAIL' "$log"
  echo "xcheck: $log holds $errors error lines"
  exit 1
fi

# Require the pass line as the last line
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ "$last" != "XCHECK PASS" ]; then
  echo "xcheck: $log does not end with XCHECK PASS (last line: $last)"
  exit 1
fi
echo "xcheck: $log ends with XCHECK PASS and holds no error line"
