#!/usr/bin/env bash
# usage: eco/same_views.sh COMMITTED_DIR BUILT_DIR [SED_SCRIPT]
# the abstract and the pin-order file of two releases, compared without their heading lines
# SED_SCRIPT edits the built copy first, for the check's bad input
set -euo pipefail

status=0
for view in rodeo_ktls.lef rodeo_ktls_pin_order.txt; do
  committed=$1/$view
  built=$2/$view
  if [[ ! -f $committed || ! -f $built ]]; then
    echo "FAIL $view: $committed or $built is missing"
    status=1
    continue
  fi
  edit=${3:-}
  if ! cmp -s <(tail -n +2 "$committed") <(tail -n +2 "$built" | if [[ -n $edit ]]; then sed -f "$edit"; else cat; fi); then
    echo "FAIL $view: $built differs from $committed below the heading"
    diff <(tail -n +2 "$committed") <(tail -n +2 "$built" | if [[ -n $edit ]]; then sed -f "$edit"; else cat; fi) | head -n 6 || true
    status=1
  else
    echo "pass $view: equal to $committed below the heading"
  fi
done
exit $status
