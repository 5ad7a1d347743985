#!/usr/bin/env bash
# Content stamp for make
# Writes the combined hash of the listed files and settings to STAMP only when it changes,
# so make redoes a stage on a change of content, never on a change of date alone.
set -euo pipefail
stamp=$1; shift
mkdir -p "$(dirname "$stamp")"
new=$(for item in "$@"; do
        if [ -f "$item" ]; then sha256sum "$item"; else echo "setting $item"; fi
      done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
