#!/bin/sh
# usage: edit_copies.sh SED_SCRIPT FOLDER FILE...
# Prints the files in order, each one that the sed script changes replaced by its edited copy in FOLDER.
set -eu
script=$1
folder=$2
shift 2
mkdir -p "$folder"
changed=0
for file in "$@"; do
  copy=$folder/$(printf '%s' "$file" | tr / _)
  sed -f "$script" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    printf '%s\n' "$file"
  else
    printf '%s\n' "$copy"
    changed=$((changed + 1))
  fi
done
[ $changed -gt 0 ] || { echo "edit_copies: $script changes none of the files" >&2; exit 1; }
