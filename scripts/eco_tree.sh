#!/usr/bin/env bash
# usage: scripts/eco_tree.sh TREE PATCH...
# copies the tracked files into TREE, applies the patches, and rewrites only the files whose content changed,
# so that content-signed stages in TREE are not redone; TREE/build points at the ECO's own build folder
set -euo pipefail

tree=$1
shift
stage=$tree.stage

rm -rf "$stage"
mkdir -p "$stage" "$tree" "$(dirname "$tree")/build"
git ls-files -z --cached --others --exclude-standard | xargs -0 cp -P --parents -t "$stage"

for patch in "$@"; do
  if ! patch -p1 -s -N -r - -d "$stage" < "$patch"; then
    echo "eco_tree: FAIL $patch does not apply to the frozen tree"
    exit 1
  fi
done

rsync -rlc --delete --exclude /build "$stage"/ "$tree"/
rm -rf "$stage"
ln -sfn ../build "$tree/build"
echo "eco_tree: $tree holds the frozen tree with $# patches applied"
