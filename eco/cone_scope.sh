#!/usr/bin/env bash
# usage: eco/cone_scope.sh REPORT
# every changed endpoint, added cell and removed cell of the cone lies in the fetch port or the register block
set -euo pipefail

report=$1
if ! grep -q '^cells added ' "$report"; then
  echo "FAIL cone scope: $report has no total"
  exit 1
fi
outside=$(grep -E '^  (changed endpoint|added|removed) ' "$report" | grep -v -E '^  (changed endpoint|added|removed) u_(fetch_port|regs)/' || true)
if [[ -n $outside ]]; then
  echo "FAIL cone scope: cells beyond the fetch port and the register block"
  echo "$outside" | head -n 5
  exit 1
fi
echo "pass cone scope: $(tail -n 1 "$report") in the fetch port and the register block"
