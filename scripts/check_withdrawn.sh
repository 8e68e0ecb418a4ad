#!/usr/bin/env bash
# Usage: scripts/check_withdrawn.sh FILE_OR_FOLDER...
set -uo pipefail

pattern='RM_IHPSG13_1P_1024x[0-9]+'

if [[ $# -eq 0 ]]; then
    echo "check_withdrawn: name the netlists, LEF, GDS or folders to search" >&2
    exit 2
fi
for target in "$@"; do
    if [[ ! -e $target ]]; then
        echo "check_withdrawn: $target does not exist" >&2
        exit 2
    fi
done

found=0
checked=0
while IFS= read -r -d '' file; do
    checked=$((checked + 1))
    if [[ $(basename "$file") =~ $pattern ]]; then
        echo "withdrawn macro file: $file"
        found=1
        continue
    fi
    # search binary files too, because GDS and databases keep cell names as plain bytes
    case $file in
        *.gz) names=$(zcat "$file" | grep -a -o -E "$pattern" | sort -u) ;;
        *)    names=$(grep -a -o -E "$pattern" "$file" | sort -u) ;;
    esac
    if [[ -n $names ]]; then
        echo "withdrawn macro in $file: $(echo $names)"
        found=1
    fi
done < <(find -L "$@" -type f -print0)

if [[ $checked -eq 0 ]]; then
    echo "check_withdrawn: no file to search in $*" >&2
    exit 2
fi
if [[ $found -ne 0 ]]; then
    echo "FAIL: withdrawn 1024-word single-port macros found"
    exit 1
fi
echo "PASS: no withdrawn macro in $checked files"
