#!/usr/bin/env bash
set -euo pipefail

source_dir="$FLOW_HOME/platforms/asap7"
target="${1:?usage: setup_platform.sh TARGET_DIR}"
withdrawn="fakeram_256x128"

[ -d "$source_dir" ] || { echo "setup_platform: $source_dir not found" >&2; exit 1; }

staging="$target.staging"
rm -rf "$staging"
mkdir -p "$staging"

(cd "$source_dir" && find . -type d) | while read -r folder; do
    mkdir -p "$staging/$folder"
done

# The memory release withdraws fakeram_256x128. Its views are left out,
# text files that name it are copied without those lines, and every other
# file is linked.
(cd "$source_dir" && find . \( -type f -o -type l \) -print) | while read -r file; do
    file="${file#./}"
    case "$(basename "$file")" in
        "$withdrawn"*) continue ;;
    esac
    if grep -Iq "$withdrawn" "$source_dir/$file" 2>/dev/null; then
        grep -v "$withdrawn" "$source_dir/$file" > "$staging/$file"
        echo "setup_platform: dropped $withdrawn lines from $file"
    else
        ln -s "$source_dir/$file" "$staging/$file"
    fi
done

# nothing in the copy may name the shape, compressed Liberty included
leftover=$(grep -Rla "$withdrawn" "$staging" || true)
leftover+=$(find -L "$staging" -name "$withdrawn*" -print)
for archive in $(find -L "$staging" -name '*.gz'); do
    if zgrep -q "$withdrawn" "$archive"; then leftover+=" $archive"; fi
done
if [ -n "$leftover" ]; then
    echo "setup_platform: $withdrawn still referenced in: $leftover" >&2
    exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "setup_platform: $target ready ($(find "$target" -type l | wc -l) links, $(find "$target" -type f | wc -l) copies)"
