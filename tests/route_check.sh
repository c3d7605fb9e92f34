#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_check.sh  Router violations and slack of the finished layout
# ----------------------------------------------------------------------
# usage: tests/route_check.sh FINISH_LOG [PENDING]
# A router violation fails unless the pending list names route_drc, and a
# negative setup or hold slack fails unless it names route_slack.
set -euo pipefail

log=${1:?usage: tests/route_check.sh FINISH_LOG [PENDING] [KEY_PREFIX]}
pending=${2:-signoff/pending}
prefix=${3:-}
[[ -f $log ]] || { echo "ROUTE CHECK FAIL: no log $log"; exit 1; }

figure() {
  local value
  value=$(grep -E "^$1" "$log" | tail -1 | awk '{print $NF}')
  [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "ROUTE CHECK FAIL: no figure '$1' in $log" >&2; return 1; }
  echo "$value"
}

violations=$(figure "router violations after fill:")
setup=$(figure "worst slack max")
hold=$(figure "worst slack min")
echo "router violations $violations, worst setup slack $setup ps, worst hold slack $hold ps"

status=0
judge() {
  local key=$1 failed=$2 what=$3
  if (( failed )); then
    if tests/listed_miss.sh "$key" "$pending" > /dev/null; then
      echo "LISTED MISS $key: $what"
    else
      echo "ROUTE CHECK FAIL: $what"
      status=1
    fi
  fi
}
judge "${prefix}route_drc" "$(( violations > 0 ))" "$violations router violations"
judge "${prefix}route_slack" "$(awk -v s="$setup" -v h="$hold" 'BEGIN { print (s < 0 || h < 0) ? 1 : 0 }')" "setup $setup ps, hold $hold ps"

(( status == 0 )) && echo "ROUTE CHECK PASS"
exit $status
