#!/bin/sh
# stamp.sh KEY FILE...: KEY gets the hash of the files' contents, and its
# time changes only when that hash does
key=$1
shift
mkdir -p "$(dirname "$key")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
sum=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$sum" ]; then
  echo "$sum" > "$key"
fi
