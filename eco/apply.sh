#!/usr/bin/env bash
# Release 1.2's sources: a fresh copy of release 1.1's with the patches applied
set -euo pipefail
cd "$(dirname "$0")/.."

src=${ECO_SRC:-build/eco/src}
rtl_patch=${ECO_RTL_PATCH:-eco/rtl.patch}
bench_patch=${ECO_BENCH_PATCH:-eco/bench.patch}

# The copy is built beside its place and moved in only once every patch has
# applied, so a failed run never leaves a partly patched copy behind.
staging=$src.new
rm -rf "$staging"
mkdir -p "$staging"
cp -r rtl model tb tests constraints signoff doc flow design.json "$staging"/
mkdir -p "$staging"/eco
cp eco/*.toml "$staging"/eco/

apply() {
  echo "applying $1"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
    -d "$staging" -i "$(realpath "$1")"
}

apply "$rtl_patch"
if [ -f "$bench_patch" ]; then
  apply "$bench_patch"
else
  echo "no $bench_patch: the copy keeps release 1.1's bench and model"
fi

rm -rf "$src"
mv "$staging" "$src"
echo "release 1.2 sources in $src"

# Release 1.2's design description and the shared part of its sign-off
# configuration, both read from the project's root
jq --arg src "$src/" '.files |= map($src + .) | .bench.files |= map($src + .) | .model = $src + .model' \
  design.json > "$(dirname "$src")/design.json"
awk '/^include =|^design =/ { next }
     /^\[files\]/ { files = 1; next }
     files && (NF == 0 || /^\[/) { files = 0; if (NF == 0) next }
     !files { print }' signoff/bpu.toml > "$(dirname "$src")/common.toml"
