#!/usr/bin/env bash
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT
while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
        printf 'setting %s\n' "$2" >>"$next"
        shift 2
        continue
    fi
    [ -f "$1" ] || { echo "stamp.sh: missing input $1" >&2; exit 1; }
    sha256sum "$1" >>"$next"
    shift
done
# Keep the old stamp and its date when no content changed, so make redoes nothing
if cmp -s "$next" "$stamp"; then
    exit 0
fi
mv "$next" "$stamp"
trap - EXIT
echo "stamp: inputs of $stamp changed"
