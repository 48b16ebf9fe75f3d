#!/usr/bin/env bash
# Runs one flow stage unless its inputs' content is unchanged since it last passed.
#
#   scripts/stage.sh STAMP_DIR NAME "INPUT FILES" "OUTPUT FILES" "PREVIOUS STAGES" COMMAND...
#
# The stage's key is the SHA-256 of its name, its command line, the content of each
# input file (a missing one counts as its name alone), the keys of the stages
# before it, and the versions of OpenROAD, Yosys and the sign-off command. The
# stage is kept when STAMP_DIR/NAME holds the same key and every output exists;
# otherwise the command runs, and the key is written only when it passes. A kept
# stage prints one line that says so. Dates play no part, so a result that
# survived from an earlier session is kept, and a clean build starts empty.
set -euo pipefail

if [ $# -lt 6 ]; then
  echo "usage: stage.sh STAMP_DIR NAME INPUTS OUTPUTS PREVIOUS COMMAND..." >&2
  exit 2
fi
stamp_dir=$1
name=$2
inputs=$3
outputs=$4
previous=$5
shift 5

# make -n: show the stage's commands and keep every key as it is
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
  exec "$@"
fi

mkdir -p "$stamp_dir"
key_file=$(mktemp)
trap 'rm -f "$key_file"' EXIT
{
  echo "stage $name"
  echo "command $*"
  echo "overrides ${STAGE_OVERRIDES:-}"
  for file in $inputs; do
    if [ -f "$file" ]; then
      echo "input $file $(sha256sum < "$file" | cut -d' ' -f1)"
    else
      echo "input $file missing"
    fi
  done
  for stage in $previous; do
    if [ ! -s "$stamp_dir/$stage" ]; then
      echo "stage.sh: $name needs stage $stage, which has no key in $stamp_dir" >&2
      exit 1
    fi
    echo "previous $stage $(cat "$stamp_dir/$stage")"
  done
  echo "openroad $(openroad -version 2>/dev/null | head -1)"
  echo "yosys $(yosys -V 2>/dev/null | head -1)"
  echo "signoff $(signoff --version 2>/dev/null | head -1)"
} > "$key_file"
key=$(sha256sum < "$key_file" | cut -d' ' -f1)

kept=1
if [ ! -s "$stamp_dir/$name" ] || [ "$(cat "$stamp_dir/$name")" != "$key" ]; then
  kept=0
fi
for file in $outputs; do
  if [ ! -s "$file" ]; then
    kept=0
  fi
done
if [ $kept -eq 1 ]; then
  echo "stage $name: inputs unchanged since it passed (key ${key:0:12}), kept"
  exit 0
fi

rm -f "$stamp_dir/$name"
"$@"
for file in $outputs; do
  if [ ! -s "$file" ]; then
    echo "stage.sh: $name passed but wrote no $file" >&2
    exit 1
  fi
done
echo "$key" > "$stamp_dir/$name"
cp "$key_file" "$stamp_dir/$name.inputs"
echo "stage $name: passed (key ${key:0:12})"
