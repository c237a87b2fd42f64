#!/bin/bash
# Stop a layout step whose constraints named nothing
#   tools/check_log.sh LOG
set -euo pipefail
log=$1

# laypnr warns STA-0101 for a query that matches nothing and STA-0110 for a command it refused
if grep -E "STA-0101|STA-0110|SDC-002" "$log" > "$log.unmatched"; then
  echo "$(basename "$log"): constraints that match nothing or were refused:"
  sort -u "$log.unmatched" | head -20
  exit 1
fi
rm -f "$log.unmatched"
