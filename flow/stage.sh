#!/bin/sh
# Runs one stage of the flow unless it is up to date.
#   flow/stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# The stamp holds the MD5 sums of the input files and of the command's
# text. The command runs when the stamp is missing or differs, or OUTPUT is
# missing; the stamp is written only when the command succeeds and OUTPUT
# exists, so a failed or stopped stage runs again. Inputs are judged by
# content, not by date: a checkout laid anew over an old build folder
# keeps the stages whose inputs did not change.
set -eu
stamp=$1
output=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift
for f in $inputs; do
  if [ ! -f "$f" ]; then
    echo "stage.sh: input $f of $stamp is missing" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
trap 'rm -f "$new"' EXIT
# shellcheck disable=SC2086
md5sum $inputs > "$new"
printf '%s\n' "$*" | md5sum | sed 's/-$/(command)/' >> "$new"
if [ -f "$output" ] && [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  echo "stage.sh: $output is up to date"
  exit 0
fi
rm -f "$stamp"
sh -c "$*"
if [ ! -f "$output" ]; then
  echo "stage.sh: the command did not write $output" >&2
  exit 1
fi
cp "$new" "$stamp"
