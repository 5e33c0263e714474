#!/bin/sh
# rewrites STAMP only when the hash of the named files and words differs, so that
# make redoes a stage when its inputs change in content, not in date
stamp=$1
shift
new=$(for item in "$@"; do
    if [ -f "$item" ]; then md5sum "$item"; else echo "word $item"; fi
done | md5sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$new" > "$stamp"
fi
