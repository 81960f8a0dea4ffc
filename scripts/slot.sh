#!/bin/bash
# Run a command while holding one of N slots (lock files in a folder), so
# that at most N commands given the same folder run at once. Used to keep the
# whole sign-off runs, whose DRC groups need much memory, to two at a time.
#   scripts/slot.sh N FOLDER COMMAND [ARGUMENT ...]
# Exits with the command's exit code; 75 is reserved for "slot taken".
set -u
if [ $# -lt 3 ] || ! [[ $1 =~ ^[1-9][0-9]*$ ]]; then
  echo "usage: slot.sh N FOLDER COMMAND [ARGUMENT ...]" >&2
  exit 2
fi
command -v flock > /dev/null || { echo "slot.sh: flock is missing" >&2; exit 2; }
slots=$1; folder=$2; shift 2
mkdir -p "$folder"
waited=0
while :; do
  for i in $(seq 1 "$slots"); do
    flock -n -E 75 "$folder/slot.$i" "$@"
    status=$?
    if [ $status -ne 75 ]; then
      exit $status
    fi
  done
  if [ $waited -eq 0 ]; then
    echo "slot.sh: all $slots slots in $folder are taken; waiting: $*" >&2
    waited=1
  fi
  sleep 20
done
