#!/bin/bash
# Build product checksums
#
# Lists the SHA-256 of every stage database, the final DEF and GDS, the
# netlist and the hand-off views of a build folder, one line a file, so that
# two builds can be compared with diff.
set -euo pipefail

build=${1:-build}
cd "$build"

# List the products in a fixed order
files=$( (ls synth/makatite_mds.v pnr/*.odb pnr/*.def pnr/6_final.gds pnr/*.png views/* 2>/dev/null || true) | LC_ALL=C sort)
if [ -z "$files" ]; then
    echo "FAIL build_checksums: no build products under $build" >&2
    exit 1
fi
for file in $files; do
    sha256sum "$file"
done
