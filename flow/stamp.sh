#!/bin/bash
# Content stamp: stamp.sh OUT FILE... [-- WORD...]
# OUT is rewritten only when the hashes of the files or the words change, so
# make rebuilds on content and not on dates. Files are named without their
# folders; a word may still hold a path.
set -euo pipefail

out=$1
shift
mkdir -p "$(dirname "$out")"
next=$(mktemp "$out.XXXXXX")
trap 'rm -f "$next"' ERR

words=0
for arg in "$@"; do
  if [ "$arg" = "--" ]; then
    words=1
  elif [ $words = 1 ]; then
    echo "word $arg" >> "$next"
  else
    # the file's name without its folder, so that a build folder serves a
    # checkout in another place
    hash=$(sha256sum < "$arg")
    echo "${hash%% *}  $(basename "$arg")" >> "$next"
  fi
done

if cmp -s "$next" "$out"; then
  rm "$next"
else
  mv "$next" "$out"
fi
