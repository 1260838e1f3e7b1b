#!/bin/sh
# usage: stamp.sh STAMP INPUT..., an input being a file or =TEXT
set -eu
stamp=$1
shift
for input in "$@"; do
  case $input in
    =*) ;;
    *) [ -f "$input" ] || { echo "stamp: $stamp: no input $input" >&2; exit 1; } ;;
  esac
done
digest=$(
  for input in "$@"; do
    case $input in
      =*) printf '%s\n' "$input" ;;
      *) sha256sum "$input" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
# rewritten only when the content changes, so that make redoes a stage for new content and not for a new date
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" > "$stamp"
fi
