#!/usr/bin/env bash
# ============================================================
# apply.sh
# Stepping B RTL in a build folder
# ============================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/eco/stepping_b/rtl.patch
destination=${1:-$root/build/stepping_b}

# Fresh copy, so the patch never meets an earlier result
rm -rf "$destination/rtl"
mkdir -p "$destination"
cp -r "$root/rtl" "$destination/rtl"

patch -p1 --batch --forward --no-backup-if-mismatch -d "$destination" -i "$patch_file"
echo "stepping B RTL in $destination/rtl"
