#!/bin/bash
# Writes the excerpt of a make signoff log that runs/ keeps: the verdict block of the sign-off
# command with its fail and error lines, then the summary lines of the own checks.
# Usage: flow/reports/log_excerpt.sh LOG HEADER OUTPUT
set -e
if [ $# -ne 3 ] || [ ! -s "$1" ]; then
  echo "usage: $0 LOG HEADER OUTPUT, with a log that is not empty" >&2
  exit 1
fi
if ! grep -q '^SIGNOFF ' "$1"; then
  echo "$1 has no SIGNOFF verdict line" >&2
  exit 1
fi
{
  printf '%s\n\n' "$2 Written by flow/reports/log_excerpt.sh; lines cut at 200 characters." | fold -s -w 100
  grep -E '^(PASS  |FAIL  |ERROR |N/A   )|^SIGNOFF |^        (fail|error) ' "$1" | cut -c1-200
  echo
  awk '/^== /{p=1} p' "$1" | grep -E '^(== |PASS|FAIL|FAULT|BENCH|trigger (clock|latency|limit|bar)|mode |VDD grid worst|VSS grid worst|VDD pad paths|VSS pad paths|rail |VDD  |VSS  |STATUS read|ID read|chain [0-9]: [0-9]+ shifts|own checks|collar )' | cut -c1-200
} > "$3"
