#!/usr/bin/env bash
# ============================================================================
# eco_apply.sh    Patched copy of the frozen sources for an ECO
# ============================================================================
#
# Usage: scripts/eco_apply.sh ECO_FOLDER OUT_FOLDER
#
# ECO_FOLDER/patches names the patches (patch -p1 from the repository root)
# in the order they are applied. OUT_FOLDER lies under build/ and is emptied
# first.
set -euo pipefail

fail() {
  echo "eco_apply: FAIL, $1" >&2
  exit 1
}

if [[ $# -ne 2 ]]; then
  echo "usage: scripts/eco_apply.sh ECO_FOLDER OUT_FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
eco=$(realpath -sm "$1")
out=$(realpath -sm "$2")
relative=$(realpath -sm --relative-to="$root" "$out")

# The sign-off command reads the paths of design.json from the repository
# root, so the copy must lie inside it. It is emptied, so only under build/.
if [[ $relative != build/?* ]]; then
  fail "$2 does not lie under the repository's build folder"
fi
if [[ ! -d $eco ]]; then
  fail "no ECO folder $1"
fi

sources=(design.json rtl tb model tests sim)
cases=tests/cases

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

if [[ ! -f $eco/patches ]]; then
  fail "$1/patches is missing"
fi
mapfile -t patches < <(sed -e 's/#.*//' "$eco/patches" | tr -s ' \t' '\n' | sed '/^$/d')
if [[ ${#patches[@]} -eq 0 ]]; then
  fail "$1/patches names no patch"
fi
for name in "${patches[@]}"; do
  if [[ ! -f $eco/$name ]]; then
    fail "patch $name listed in $1/patches is missing"
  fi
done

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# Tracked files only, so that caches and local scratch stay behind
rm -rf "$out"
mkdir -p "$out"
for source in "${sources[@]}"; do
  if [[ ! -e $root/$source ]]; then
    fail "source $source is missing from the repository"
  fi
done
(cd "$root" && git ls-files -z -- "${sources[@]}" | xargs -0 cp --parents -t "$out")
rm -f "$out/design.json"

# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------

# patch accepts a hunk at an offset without failing, so its report is read
# as well and any offset or fuzz fails the copy.
for name in "${patches[@]}"; do
  if ! report=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
                  --reject-file=- < "$eco/$name" 2>&1); then
    echo "$report" >&2
    fail "patch $name does not apply"
  fi
  echo "$report" | sed "s/^/$name: /"
  if grep -qiE 'offset|fuzz' <<< "$report"; then
    fail "patch $name applies only at an offset or with fuzz"
  fi
done

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Every case file is written again by the patched generator, at the design's
# generator count and at each count that has files of its own (NAME_gN).
find "$out/$cases" -type f -delete
if ! (cd "$out/model" && python3 make_cases.py); then
  fail "the patched case generator fails"
fi
for count in $(find "$root/$cases" -type f -name '*_g[0-9].*' | sed -E 's/.*_g([0-9])\..*/\1/' | sort -u); do
  names=$(find "$root/$cases" -type f -name "*_g$count.*" | sed -E "s|.*/(.*)_g$count\..*|\1|" | sort -u)
  if ! (cd "$out/model" && python3 make_cases.py --generators "$count" --only $names); then
    fail "the patched case generator fails at $count pulse generators"
  fi
done

compared=0
differ=0
while IFS= read -r -d '' file; do
  name=${file#"$root/$cases/"}
  compared=$((compared + 1))
  if [[ ! -f $out/$cases/$name ]]; then
    echo "eco_apply: $cases/$name is not written by the patched generator" >&2
    differ=$((differ + 1))
  elif ! cmp -s "$file" "$out/$cases/$name"; then
    echo "eco_apply: $cases/$name differs from the repository's" >&2
    cmp "$file" "$out/$cases/$name" >&2 || true
    differ=$((differ + 1))
  fi
done < <(find "$root/$cases" -type f -print0 | sort -z)
if [[ $compared -eq 0 ]]; then
  fail "the repository has no case files under $cases"
fi
if [[ $differ -ne 0 ]]; then
  fail "$differ of $compared case files differ from the repository's"
fi
for file in $(cd "$out/$cases" && find . -type f | sed 's|^\./||' | sort); do
  if [[ ! -f $root/$cases/$file ]]; then
    echo "eco_apply: new case file $cases/$file"
  fi
done
echo "eco_apply: $compared case files equal the repository's"

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# Each path into a copied folder is rewritten to the copy, relative to the
# repository root. Paths elsewhere (specification, flow) stay as they are.
(cd "$root" && python3 - "$relative" "${sources[@]}" <<'EOF'
import json
import os
import sys

prefix = sys.argv[1]
copied = set(sys.argv[2:])


def into_copy(value):
    if isinstance(value, dict):
        return {key: into_copy(item) for key, item in value.items()}
    if isinstance(value, list):
        return [into_copy(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in copied and os.path.exists(value):
        moved = os.path.join(prefix, value)
        if not os.path.exists(moved):
            sys.exit(f"eco_apply: FAIL, {value} is missing from the copy")
        return moved
    return value


with open("design.json") as handle:
    design = json.load(handle)
with open(os.path.join(prefix, "design.json"), "w") as handle:
    handle.write(json.dumps(into_copy(design), indent=2) + "\n")
EOF
)

echo "eco_apply: ${#patches[@]} patches applied in $relative, design at $relative/design.json"
