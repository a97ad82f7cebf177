#!/bin/sh
# Content stamp of a stage's inputs
# Usage: stamp.sh STAMP FILE... [NAME=VALUE]...
# The stamp is rewritten only when a hash or a setting differs, so make reruns a stage
# when the content of its inputs changes and never for a newer file date alone. The new
# stamp is written to a file of this process's own, so that two makes on one flow folder
# do not mix their writes.
stamp=$1
shift
for item in "$@"; do
    case $item in
        *=*) echo "$item" ;;
        *) sha256sum "$item" || exit 1 ;;
    esac
done > "$stamp.new.$$" || { rm -f "$stamp.new.$$"; exit 1; }
if cmp -s "$stamp.new.$$" "$stamp"; then
    rm -f "$stamp.new.$$"
else
    mv "$stamp.new.$$" "$stamp" || exit 1
    echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
