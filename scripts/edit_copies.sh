#!/bin/sh
# usage: edit_copies.sh SED_SCRIPT FOLDER FILE...
set -eu
script=$1
folder=$2
shift 2
mkdir -p "$folder"
changed=0

# each file in order, or its edited copy where the script changes it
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
