#!/usr/bin/env bash
# ----------------------------------------------------------------------
# listed_miss.sh  Pass a failed own check only if pending lists it
# ----------------------------------------------------------------------
set -euo pipefail

key=${1:?usage: tests/listed_miss.sh KEY [PENDING]}
pending=${2:-signoff/pending}

[[ -r $pending ]] || { echo "FAIL $key: $pending cannot be read"; exit 1; }

row=$(grep -E "^${key}[[:space:]]" "$pending" || true)
if [[ -z $row ]]; then
    echo "FAIL $key: the check failed and $pending does not list it"
    exit 1
fi

echo "LISTED MISS $key:$(sed -E "s/^${key}[[:space:]]+/ /" <<< "$row")"
