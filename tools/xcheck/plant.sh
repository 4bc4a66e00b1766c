#!/usr/bin/env bash
# Planted copy of the RTL

set -eu -o pipefail

patch_file=${1:?patch}
folder=${2:?folder}
list=${3:-rtl/files.f}

test -s "$patch_file" || { echo "plant: $patch_file is missing"; exit 1; }
test -s "$list" || { echo "plant: $list lists no file"; exit 1; }

# Copy every listed file
rm -rf "$folder"
mkdir -p "$folder/rtl"
while read -r file; do
  cp "$file" "$folder/rtl/"
done < "$list"

# Apply the patch on exactly the lines it names
patch -p1 -d "$folder" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  < "$patch_file" > "$folder/patch.log" 2>&1 || { cat "$folder/patch.log"; echo "plant: $patch_file does not apply"; exit 1; }
cat "$folder/patch.log"
if grep -q -E 'offset|fuzz|FAILED|reject|Reversed' "$folder/patch.log"; then
  echo "plant: $patch_file does not apply cleanly"
  exit 1
fi

# List the copy in the same order
sed "s#^.*/#$folder/rtl/#" "$list" > "$folder/files.f"
echo "plant: $patch_file in $folder/files.f"
