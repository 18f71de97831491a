#!/bin/bash
set -euo pipefail
out=$(realpath -m "${1:?usage: make_copies.sh OUT_DIR}")
cd "$(dirname "$0")/../.."
mkdir -p "$out"

for patch in formal/mutants/patches/*.patch; do
  name=$(basename "$patch" .patch)
  source=$(sed -n 's|^--- a/\(rtl/[a-z0-9_]*\.sv\).*|\1|p' "$patch")
  module=$(basename "$source" .sv)
  cp "$source" "$out/$name.sv"
  patch --quiet --no-backup-if-mismatch "$out/$name.sv" "$patch"
  sed -i "s/^module $module\$/module ${module}_mutant/" "$out/$name.sv"

  # Exactly the patched lines and the module line differ from the source.
  changed=$(diff "$source" "$out/$name.sv" | grep -c '^>' || true)
  expected=$(( $(grep -c '^+[^+]' "$patch") + 1 ))
  if [ "$changed" != "$expected" ] || ! grep -q "^module ${module}_mutant\$" "$out/$name.sv"; then
    echo "COPY FAIL: $name changes $changed lines, its patch and module line $expected"
    exit 1
  fi

  # Enclosing unit
  # A patch whose header has a line "Unit: rtl/FILE.sv" also gets a renamed copy of that module,
  # which instantiates the mutated one.
  unit=$(sed -n 's|^Unit: \(rtl/[a-z0-9_]*\.sv\)$|\1|p' "$patch")
  if [ -n "$unit" ]; then
    parent=$(basename "$unit" .sv)
    sed -e "s/^module $parent\$/module ${parent}_mutant/" -e "s/^\( *\)$module #(\$/\1${module}_mutant #(/" \
      "$unit" >> "$out/$name.sv"
    if [ "$(grep -c "^module ${parent}_mutant\$\|^ *${module}_mutant #(\$" "$out/$name.sv")" != 2 ]; then
      echo "COPY FAIL: $name has no ${parent}_mutant that instantiates ${module}_mutant"
      exit 1
    fi
  fi
  echo "$name: $source as ${module}_mutant${unit:+, in ${parent}_mutant}"
done
