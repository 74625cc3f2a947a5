#!/bin/bash
# Stage key: a hash of the stage's input files and settings, rewritten only
# when it changes, so that make redoes a stage on new content, not new dates.
# Usage: stage_key.sh KEY_FILE [FILE..] -- [SETTING..]
set -euo pipefail

key_file=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift

new_key=$(
    for file in "${files[@]}"; do
        if [ ! -f "$file" ]; then
            echo "stage_key: missing input $file" >&2
            exit 1
        fi
        printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    printf 'setting %s\n' "$@"
)

mkdir -p "$(dirname "$key_file")"
if [ ! -f "$key_file" ] || [ "$new_key" != "$(cat "$key_file")" ]; then
    printf '%s\n' "$new_key" > "$key_file"
    echo "stage_key: $(basename "$key_file" .key) inputs changed"
fi
