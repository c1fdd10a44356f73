#!/bin/sh
# Usage: stamp.sh STAMP TEXT FILE...
# The stamp is rewritten only when the hash of the text and the files' contents changes,
# so a stage is redone on new content and never on a new date alone.
set -e
stamp=$1
text=$2
shift 2

# The files are hashed outside the pipe, so that a missing one stops the stage.
hashes=$(sha256sum "$@")
new=$(printf '%s\n%s\n' "$text" "$hashes" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$new" > "$stamp"
fi
