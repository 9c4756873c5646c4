#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# commit_stage.sh
# Staged outputs of a flow stage moved into place
# ------------------------------------------------------------------------------
# Usage: commit_stage.sh STAGING TARGET LEVEL
set -euo pipefail

staging=$1
target=$2
level=$3
name=$(basename "$target")

if [ ! -f "$staging/$name" ]; then
    echo "commit_stage: the stage wrote no $staging/$name" >&2
    exit 1
fi

# Each move is a rename within one file system, so every file is replaced
# whole. The target goes last: a stop before it leaves the target older
# than its hash, and make runs the stage again.
shopt -s nullglob
for file in "$staging"/reports/*; do
    mv -f "$file" "$level/reports/"
done
for file in "$staging"/*; do
    case $file in
        "$staging/reports" | "$staging/$name") ;;
        *.log) mv -f "$file" "$level/logs/" ;;
        *)     mv -f "$file" "$(dirname "$target")/" ;;
    esac
done
mv -f "$staging/$name" "$target"
rm -rf "$staging"
