#!/bin/sh
# usage: stamp.sh STAMP TEXT FILE...
# Rewrites STAMP only when TEXT or the content of a file changes, so make
# redoes a stage for new content and never for a new date.
stamp=$1
text=$2
shift 2
next=$( { echo "$text"; sha256sum "$@" 2>/dev/null; } )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$next" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$next" > "$stamp"
fi
