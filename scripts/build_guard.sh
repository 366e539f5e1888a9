#!/usr/bin/env bash
# Takes the build folder's lock for a make of the layout or sign-off rules and holds it while that make runs.
# Prints OK, or BUSY with the holder's process and goals.
set -u
lock_file=$1
owner=$2
goals=${3:-}

mkdir -p "$(dirname "$lock_file")"
exec 9>>"$lock_file"
if ! flock -n 9; then
  holder=$(cat "$lock_file.owner" 2>/dev/null || echo "unknown")
  echo "BUSY $holder"
  exit 0
fi
echo "$owner $goals" > "$lock_file.owner"

# The watcher keeps the lock's file open until the make ends; the kernel then releases the lock.
(
  while kill -0 "$owner" 2>/dev/null; do
    sleep 0.2
  done
) </dev/null >/dev/null 2>&1 &
echo OK
