#!/usr/bin/env bash
# Content-keyed stage runner
#
# usage: flow/stage.sh NAME STAMPDIR "INPUT FILES" ["OUTPUT FILES"] -- COMMAND...
# Runs COMMAND unless the hash of the input files' content and of the command
# matches the one recorded by the last successful run of NAME and every output
# file is still there. File dates play no part.
set -euo pipefail

name=$1; stampdir=$2; inputs=$3; shift 3
outputs=
if [ "$1" != "--" ]; then outputs=$1; shift; fi
[ "$1" = "--" ] && shift

mkdir -p "$stampdir"
stamp="$stampdir/$name.sha256"

# hash inputs and the command line
key=$( { for f in $inputs; do
           [ -f "$f" ] || { echo "stage $name: missing input $f" >&2; exit 1; }
           sha256sum "$f"
         done; echo "$*"; } | sha256sum | cut -d' ' -f1 )

# keep the stage only when its key matches and its outputs exist
kept=no
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  kept=yes
  for f in $outputs; do [ -f "$f" ] || kept=no; done
fi
if [ $kept = yes ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

echo "stage $name: running"
rm -f "$stamp"
"$@"
echo "$key" > "$stamp"
