#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# stamp.sh  Content hash of a stage's inputs
# ---------------------------------------------------------------------------
# Usage: stamp.sh STAMP [-u UPSTREAM_STAMP]... [-t TEXT]... FILE...
# STAMP is rewritten only when the hash changes, so make sees a new date only
# when some input's content changed.
set -euo pipefail

stamp=$1
shift
upstream=()
texts=()
while [ $# -gt 0 ]; do
  case $1 in
    -u) upstream+=("$2"); shift 2 ;;
    -t) texts+=("$2"); shift 2 ;;
    *) break ;;
  esac
done

for file in "${upstream[@]}" "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: input $file is missing" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
{
  for file in "${upstream[@]}"; do cat "$file"; done
  for text in "${texts[@]}"; do printf '%s\n' "$text"; done
  sha256sum "$@"
} | sha256sum | cut -d' ' -f1 > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp.sh: $stamp changed"
fi
