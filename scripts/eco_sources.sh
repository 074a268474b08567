#!/usr/bin/env bash
# Sources of ECO 1 (revision 2): copies of rtl/, tb/ and model/ with the patches in eco/ applied.
# usage: scripts/eco_sources.sh OUT_DIR PATCH...
# OUT_DIR/files.f and OUT_DIR/bench.f list the patched files by their paths from the project's root.
set -euo pipefail
out=$1
shift
[ $# -gt 0 ] || { echo "eco_sources: no patch given" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model "$out/"
for patch in "$@"; do
    echo "eco_sources: applying $patch"
    # a patch that does not apply whole, or was already applied, fails here
    patch -p1 --forward --batch --no-backup-if-mismatch -d "$out" < "$patch"
done
if find "$out" -name '*.rej' | grep -q .; then
    echo "eco_sources: rejected hunks" >&2
    exit 1
fi
sed "s|^rtl/|$out/rtl/|" "$out/rtl/files.f" > "$out/files.f"
sed "s|^tb/|$out/tb/|" "$out/tb/bench.f" > "$out/bench.f"
echo "eco_sources: $(wc -l < "$out/files.f") RTL files in $out/files.f"
