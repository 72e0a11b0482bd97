#!/usr/bin/env bash
# Write the excerpt of a sign-off log that runs/ keeps: a header line, then
# every verdict, fail, open, note, figures and SIGNOFF line, each cut at 200
# characters. Usage: runs/excerpt.sh LOG HEADER > runs/signoff_LEVEL.txt

set -euo pipefail
[ $# -eq 2 ] || { echo "usage: runs/excerpt.sh LOG HEADER" >&2; exit 2; }
log=$1
grep -q '^SIGNOFF ' "$log" || { echo "excerpt: $log has no verdict line" >&2; exit 1; }
printf '%s (written by runs/excerpt.sh from the run'"'"'s log)\n\n' "$2"
# A lock folder outside the repository is named by its role, not its path
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:|signoff [0-9])|^        (fail|open|note|pass)' "$log" \
  | sed -E 's#(\.\./)+[A-Za-z_]+/lock#[the lock folder beside the checkout]#g' | cut -c1-200
