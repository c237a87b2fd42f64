#!/bin/bash
# Stop a layout step whose constraints named nothing
#   tools/check_log.sh LOG
set -euo pipefail
log=$1

# laypnr warns with "not found" (STA-0349 and its kin) for a name that matches nothing, STA-0471 for an
# exception left without objects, STA-0101 for a missing library cell and STA-0110 for a refused command
if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing|nothing is named|there is no)|STA-0110|SDC-002" "$log" \
    > "$log.unmatched"; then
  echo "$(basename "$log"): constraints that match nothing or were refused:"
  sort -u "$log.unmatched" | head -20
  exit 1
fi
rm -f "$log.unmatched"
