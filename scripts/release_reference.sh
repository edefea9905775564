#!/bin/bash
# Reference copy of release 1.0.1's RTL for the port trace comparison
# Usage: release_reference.sh [--check] [ROOT], from the top of the repository
set -euo pipefail

release=8d5ab9e
script=scripts/release_reference.sh

check=0
if [ "${1:-}" = --check ]; then
    check=1
    shift
fi
root=${1:-.}

git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || { echo "release-reference: commit $release is not in this repository" >&2; exit 1; }

# A check writes a fresh copy aside and compares the one under ROOT with it
out=$root
if [ $check -eq 1 ]; then
    out=$(mktemp -d)
    trap 'rm -rf "$out"' EXIT
fi

# The release's RTL, as its design.json lists it
files=$(git show "$release:design.json" | python3 -c \
    "import json, sys; print('\n'.join(json.load(sys.stdin)['files']))")
[ -n "$files" ] || { echo "release-reference: no RTL files in $release:design.json" >&2; exit 1; }

rm -rf "$out/rtl/release_1_0_1"
for file in $files; do
    case $file in
        rtl/*) ;;
        *) echo "release-reference: $file is not under rtl/" >&2; exit 1;;
    esac
    copy=$out/rtl/release_1_0_1/${file#rtl/}
    mkdir -p "$(dirname "$copy")"
    { echo "// Generated copy of release 1.0.1's $file ($release) by $script"
      git show "$release:$file"
    } > "$copy"
done

# The ECO's RTL patch of the release. The patch program skips text before the first diff.
mkdir -p "$out/eco"
{ echo "Generated copy of release 1.0.1's eco/rtl.patch ($release) by $script"
  git show "$release:eco/rtl.patch"
} > "$out/eco/release_1_0_1_rtl.patch"

if [ $check -eq 1 ]; then
    diff -r "$out/rtl/release_1_0_1" "$root/rtl/release_1_0_1" > /dev/null \
        && cmp -s "$out/eco/release_1_0_1_rtl.patch" "$root/eco/release_1_0_1_rtl.patch" \
        || { echo "release-reference: FAIL $root differs from release 1.0.1 ($release)"; exit 1; }
    echo "release-reference: $(echo "$files" | wc -l) RTL files and the ECO patch are release 1.0.1's"
fi
