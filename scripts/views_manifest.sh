#!/usr/bin/env bash
# ================================================================
#  views_manifest.sh  Checksums and sources of the hand-off views
# ================================================================

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: scripts/views_manifest.sh DIR VIEW=SOURCE[,SOURCE]..." >&2
  exit 2
fi

dir=$1
shift
manifest=$dir/MANIFEST.txt

commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain) ]]; then
  commit=$commit-dirty
fi

checksum() {
  sha256sum < "$1" | cut -d' ' -f1
}

# ----------------------------------------------------------------
#  Views
# ----------------------------------------------------------------

views=()
sources=()
lines=()
for pair in "$@"; do
  view=${pair%%=*}
  IFS=, read -ra from <<< "${pair#*=}"
  for file in "$dir/$view" "${from[@]}"; do
    if [[ ! -f $file ]]; then
      echo "views_manifest: $file is missing" >&2
      exit 1
    fi
  done
  views+=("$view")
  sources+=("${from[@]}")
  lines+=("$(printf '%-22s %s  %s' "$view" "$(checksum "$dir/$view")" "${from[*]}")")
done

# Every file in the folder is listed, so that no stale view passes unseen
for file in "$dir"/*; do
  name=$(basename "$file")
  if [[ -f $file && $name != MANIFEST.txt && " ${views[*]} " != *" $name "* ]]; then
    echo "views_manifest: $file is not listed" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------
#  Manifest
# ----------------------------------------------------------------

{
  echo "Hand-off views of nefta_pcu"
  echo "commit $commit"
  echo
  printf '%-22s %-64s  %s\n' view sha256 "written from"
  printf '%s\n' "${lines[@]}"
  echo
  printf '%-64s  %s\n' sha256 source
  printf '%s\n' "${sources[@]}" | sort -u | while read -r source; do
    printf '%s  %s\n' "$(checksum "$source")" "$source"
  done
} > "$manifest"
echo "views_manifest: wrote $manifest"
