#!/usr/bin/env bash
# Copy the RTL with one lane's read marker stuck at 1

set -eu -o pipefail

source=${1:?folder of the doubly patched RTL}
folder=${2:?folder for the copy}
lane=${3:-3}
bank=${4:-5}

rm -rf "$folder"
mkdir -p "$folder/rtl"
cp "$source"/*.sv "$folder/rtl/"

# Change the one line that ORs the banks' bits into the marker
line='lane_read_hit[l] = lane_read_hit[l] | bank_select[b][l];'
found=$(grep -c -F "$line" "$folder/rtl/smd_slice.sv" || true)
if [ "$found" -ne 1 ]; then
  echo "stuck_read_hit: $found lines in smd_slice.sv read '$line', not one"
  exit 1
fi
sed -i "s/lane_read_hit\[l\] | bank_select\[b\]\[l\];/lane_read_hit[l] | ((l == $lane \&\& b == $bank) ? 1'b1 : bank_select[b][l]);/" \
  "$folder/rtl/smd_slice.sv"
grep -q -F "((l == $lane && b == $bank) ? 1'b1 : bank_select[b][l])" "$folder/rtl/smd_slice.sv"

sed -E "s#^.*/([^/]+\.sv)\$#$folder/rtl/\1#" "$source/files.f" > "$folder/files.f"
if [ "$(wc -l < "$folder/files.f")" -ne "$(wc -l < "$source/files.f")" ] || grep -q -v "^$folder/rtl/" "$folder/files.f"; then
  echo "stuck_read_hit: $source/files.f did not map onto the copy"
  exit 1
fi

diff -u "$source/smd_slice.sv" "$folder/rtl/smd_slice.sv" | grep '^[-+] ' || true
echo "stuck_read_hit: lane $lane, bank $bank stuck at 1 in $folder/rtl/smd_slice.sv"
