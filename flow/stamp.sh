#!/bin/sh
# Content stamp of a stage
set -eu

stamp=$1
shift

# list the checksums of every input and of STAMP_VARS
mkdir -p "$(dirname "$stamp")"
new="$stamp.new.$$"
{
  for input in "$@"; do
    if [ ! -f "$input" ]; then
      echo "stamp: missing input $input" >&2
      rm -f "$new"
      exit 1
    fi
    sha256sum "$input"
  done
  printf 'variables %s\n' "${STAMP_VARS:-}"
} >"$new"

# Replace the stamp only when the list differs, so that its date moves on new
# content alone and make reruns the stage for nothing else.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
