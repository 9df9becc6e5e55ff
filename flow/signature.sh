#!/bin/sh
# Stage signature: flow/signature.sh FILE SETTINGS INPUT...

file=$1
settings=$2
shift 2

# A missing input fails the stage, never drops out of the hash.
mkdir -p "$(dirname "$file")"
{ echo "settings $settings" && sha1sum "$@"; } > "$file.new" || { rm -f "$file.new"; exit 1; }

if cmp -s "$file.new" "$file"; then
  rm "$file.new"
  exit 0
fi

# The inputs that changed are printed, so that a log says why a stage reran.
stage=$(basename "$file" .sig)
if [ -f "$file" ]; then
  changed=$(diff "$file" "$file.new" | sed -n 's/^> \(settings .*\)/\1/p; s/^> [0-9a-f]*  //p' | tr '\n' ' ')
  echo "$stage: changed ${changed% }"
else
  echo "$stage: no signature yet"
fi
mv "$file.new" "$file"
