#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

commit=56539e3
target=tests/release_2_0_proof/baseline

mkdir -p "$target"
rm -f "$target"/*.v
for file in $(git ls-tree --name-only "$commit" rtl_2_0/); do
  git show "$commit:$file" > "$target/$(basename "$file")"
done
