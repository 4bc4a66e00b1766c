#!/usr/bin/env bash
# Copy the RTL with one gate enable rewritten

set -eu -o pipefail

source=${1:?folder of the doubly patched RTL}
folder=${2:?folder for the copy}
file=${3:?RTL file, such as smd_lane.sv}
old=${4:?enable expression as written}
new=${5:?enable expression to put in its place}

rm -rf "$folder"
mkdir -p "$folder/rtl"
cp "$source"/*.sv "$folder/rtl/"

# Change exactly one enable line
line=".enable      ($old),"
found=$(grep -c -F "$line" "$folder/rtl/$file" || true)
if [ "$found" -ne 1 ]; then
  echo "open_enable: $found lines in $file read '$line', not one"
  exit 1
fi
OLD="$line" NEW=".enable      ($new)," perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$folder/rtl/$file"
grep -q -F ".enable      ($new)," "$folder/rtl/$file"

sed -E "s#^.*/([^/]+\.sv)\$#$folder/rtl/\1#" "$source/files.f" > "$folder/files.f"
if [ "$(wc -l < "$folder/files.f")" -ne "$(wc -l < "$source/files.f")" ] || grep -q -v "^$folder/rtl/" "$folder/files.f"; then
  echo "open_enable: $source/files.f did not map onto the copy"
  exit 1
fi

diff -u "$source/$file" "$folder/rtl/$file" | grep '^[-+] ' || true
echo "open_enable: $file enable '$old' now '$new' in every instance, in $folder/rtl"
