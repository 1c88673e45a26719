#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# config_section.sh  Settings of a config.mk by ruled title
# ---------------------------------------------------------------------------
# Usage: config_section.sh CONFIG TITLE
#        config_section.sh CONFIG -x TITLE...
# The first form prints the settings from the title to the next ruled title,
# without comments and blank lines, and fails when the title is missing, so
# that a stage's hash never rests on an empty section. The second prints the
# settings of the file outside the sections named. Comments and blank lines
# are left out of both, so that a comment never reruns a stage.
set -euo pipefail

config=$1
shift

if [ "$1" = "-x" ]; then
  shift
  titles=$(printf '%s\n' "$@")
  awk -v titles="$titles" '
    BEGIN { count = split(titles, list, "\n"); for (i = 1; i <= count; i++) skip[list[i]] = 1 }
    previous ~ /^# -+$/ && /^# / { outside = (substr($0, 3) in skip) }
    !outside && !/^[ \t]*(#|$)/ { print }
    { previous = $0 }
  ' "$config"
  exit 0
fi

title=$1
if ! awk -v title="$title" '
  previous ~ /^# -+$/ && /^# / { inside = (substr($0, 3) == title); if (inside) found = 1 }
  inside && !/^[ \t]*(#|$)/ { print }
  { previous = $0 }
  END { exit !found }
' "$config"; then
  echo "config_section.sh: $config has no section '$title'" >&2
  exit 1
fi
