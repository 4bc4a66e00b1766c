#!/usr/bin/env bash
# Copy the RTL with rst_core_n cut off from the core
#
# usage: tools/xcheck/cut_core_reset.sh FOLDER
# Writes FOLDER/files.f. The copied top is renamed, and a new top with the
# same ports ties the copy's rst_core_n high, so no core flop is ever reset.

set -eu -o pipefail

folder=${1:?folder}
rm -rf "$folder"
mkdir -p "$folder/rtl"
cp rtl/*.sv "$folder/rtl/"

sed -i -E 's/^module smd_slice\b/module smd_slice_reset_cut/' "$folder/rtl/smd_slice.sv"
grep -q '^module smd_slice_reset_cut' "$folder/rtl/smd_slice.sv"

{
  sed -n '/^module smd_slice\b/,/^);/p' rtl/smd_slice.sv
  echo "  smd_slice_reset_cut #(.LANES(LANES)) cut (.rst_core_n(1'b1), .*);"
  echo "endmodule"
} > "$folder/rtl/smd_slice_top.sv"

sed "s#^rtl/#$folder/rtl/#" rtl/files.f > "$folder/files.f"
echo "$folder/rtl/smd_slice_top.sv" >> "$folder/files.f"
echo "cut_core_reset: $folder/files.f"
