#!/usr/bin/env bash
# Usage: stage_key.sh KEY SECTIONS FILE...
# Writes a hash of the stage's inputs to KEY, and touches KEY only when the hash changes, so that
# make reruns a stage for a change of content and never for a fresh checkout's dates.
set -euo pipefail

key=$1
sections=$2
shift 2

new=$(mktemp)
{
    printf '%s\n' "${STAGE_SETTINGS:-}"
    awk -v keep="^($sections)\$" '/^# [A-Z][A-Z ]*$/ { section = substr($0, 3) } section ~ keep' flow/config.mk
    for file in "$@"; do
        printf '== %s\n' "$file"
        cat "$file"
    done
} | sha256sum >"$new"

mkdir -p "$(dirname "$key")"
if cmp -s "$new" "$key"; then
    rm -f "$new"
else
    mv "$new" "$key"
    echo "inputs of $(basename "$key" .key) changed"
fi
