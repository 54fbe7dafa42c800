#!/bin/sh
# ----------------------------------------------------------------------------
# platform.sh : run-time ASAP7 platform without the 256x128 macro
# ----------------------------------------------------------------------------
set -eu

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn="fakeram_256x128"

if [ ! -d "$source_dir" ]; then
    echo "platform: $source_dir not found" >&2
    exit 1
fi

# Fresh copy
rm -rf "$target_dir.partial"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir.partial"
chmod -R u+w "$target_dir.partial"

# Withdrawn macro views
find "$target_dir.partial" -name "*$withdrawn*" -print | sed 's/^/platform: removed /'
find "$target_dir.partial" -name "*$withdrawn*" -exec rm -rf {} +

# Remaining references, also inside compressed Liberty and binary GDS
left=$(grep -rlaF "$withdrawn" "$target_dir.partial" || true)
for file in $(find "$target_dir.partial" -name '*.gz'); do
    if gzip -dc "$file" | grep -qaF "$withdrawn"; then
        left="$left $file"
    fi
done
if [ -n "$(echo $left)" ]; then
    echo "platform: $withdrawn is still named in:" $left >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.partial" "$target_dir"
echo "platform: $target_dir is ready"
