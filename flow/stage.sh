#!/usr/bin/env bash
# Content-keyed stage runner
#
# usage: flow/stage.sh NAME STAMPDIR "INPUT FILES" -- COMMAND...
# Runs COMMAND unless the hash of the input files' content and of the command
# matches the one recorded by the last successful run of NAME.
set -euo pipefail

name=$1; stampdir=$2; inputs=$3; shift 3
[ "$1" = "--" ] && shift

mkdir -p "$stampdir"
stamp="$stampdir/$name.sha256"

# hash inputs and the command line
key=$( { for f in $inputs; do
           [ -f "$f" ] || { echo "stage $name: missing input $f" >&2; exit 1; }
           sha256sum "$f"
         done; echo "$*"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

echo "stage $name: running"
rm -f "$stamp"
"$@"
echo "$key" > "$stamp"
