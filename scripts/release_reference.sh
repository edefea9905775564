#!/bin/bash
# Reference copy of a release's RTL and ECO RTL patch for the port trace comparisons
# Usage: release_reference.sh [--check] RELEASE COMMIT [ROOT], from the top of the repository
set -euo pipefail

script=scripts/release_reference.sh

check=0
if [ "${1:-}" = --check ]; then
    check=1
    shift
fi
[ $# -ge 2 ] || { echo "usage: $script [--check] RELEASE COMMIT [ROOT]" >&2; exit 1; }
release=$1
commit=$2
root=${3:-.}

[[ $release =~ ^[0-9]+(\.[0-9]+)*$ ]] \
    || { echo "release-reference: release $release is not a dotted number" >&2; exit 1; }
git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
    || { echo "release-reference: commit $commit is not in this repository" >&2; exit 1; }

# Release 1.1 goes to rtl/release_1_1/ and eco/release_1_1_rtl.patch
name=release_${release//./_}
rtl_dir=rtl/$name
patch_file=eco/${name}_rtl.patch

# A check writes a fresh copy aside and compares the one under ROOT with it
out=$root
if [ $check -eq 1 ]; then
    out=$(mktemp -d)
    trap 'rm -rf "$out"' EXIT
fi

# The release's RTL, as its design.json lists it
files=$(git show "$commit:design.json" | python3 -c \
    "import json, sys; print('\n'.join(json.load(sys.stdin)['files']))")
[ -n "$files" ] || { echo "release-reference: no RTL files in $commit:design.json" >&2; exit 1; }

rm -rf "${out:?}/$rtl_dir"
for file in $files; do
    case $file in
        rtl/*) ;;
        *) echo "release-reference: $file is not under rtl/" >&2; exit 1;;
    esac
    copy=$out/$rtl_dir/${file#rtl/}
    mkdir -p "$(dirname "$copy")"
    { echo "// Generated copy of release $release's $file ($commit) by $script"
      git show "$commit:$file"
    } > "$copy"
done

# The ECO's RTL patch of the release. The patch program skips text before the first diff.
mkdir -p "$out/eco"
{ echo "Generated copy of release $release's eco/rtl.patch ($commit) by $script"
  git show "$commit:eco/rtl.patch"
} > "$out/$patch_file"

if [ $check -eq 1 ]; then
    diff -r "$out/$rtl_dir" "$root/$rtl_dir" > /dev/null \
        && cmp -s "$out/$patch_file" "$root/$patch_file" \
        || { echo "release-reference: FAIL $root differs from release $release ($commit)"; exit 1; }
    echo "release-reference: $(echo "$files" | wc -l) RTL files and the ECO patch are release $release's ($commit)"
fi
