#!/usr/bin/env bash
# Four-state run on a planted copy, which must fail

set -u -o pipefail

name=${1:?name}
folder=${2:?folder}
shift 2
test $# -gt 0 || { echo "$name: no expected message given"; exit 1; }

test -s "$folder/files.f" || { echo "$name: $folder/files.f is missing"; exit 1; }
log=$folder/xcheck.log
rm -f "$log"

# Run the copy in a make of its own
echo "$name: four-state run on $folder/files.f"
if ${MAKE:-make} --no-print-directory xcheck XCHECK_RTL="$folder/files.f" XCHECK_DIR="$folder" \
    > "$folder/make.log" 2>&1; then
  echo "$name: the run passed on the planted copy"
  exit 1
fi
test -s "$log" || { tail -n 5 "$folder/make.log"; echo "$name: the simulator wrote no log"; exit 1; }

# Require every expected message and no pass line
for message in "$@"; do
  if ! grep -q -E -e "$message" "$log"; then
    tail -n 5 "$log"
    echo "$name: the run failed, but its log lacks '$message'"
    exit 1
  fi
done
if grep -q 'XCHECK PASS' "$log"; then
  echo "$name: the run failed, but its log holds the pass line"
  exit 1
fi

grep -E 'ERROR|FATAL|Scope|XCHECK FAIL' "$log" | head -n 4
echo "$name: failed with no pass line, as it must"
