#!/bin/sh
# Build tree of a grade: links to the committed files, with the grade's own files in their place
set -eu
grade=$1
tree=$2
root=$(pwd)

rm -rf "$tree.new"
mkdir -p "$tree.new"
for entry in Makefile design.json constraints eco flow model rtl runs scripts signoff tb tests; do
    cp -as "$root/$entry" "$tree.new/"
done

# grade files
(cd "$grade" && find . -type f ! -name README.md) | while read -r file; do
    mkdir -p "$(dirname "$tree.new/$file")"
    ln -sfn "$root/$grade/${file#./}" "$tree.new/$file"
done

# The grade's files reach the 800 MHz ones through base, and its results land beside the tree.
ln -s "$root" "$tree.new/base"
ln -s .. "$tree.new/build"

# A run may be working in the tree, so it is replaced only when a link changes.
listing() {
    (cd "$1" && find . \( -type l -o -type f \) -printf '%p %l\n' | sort)
}
if [ -d "$tree" ] && [ "$(listing "$tree")" = "$(listing "$tree.new")" ]; then
    rm -rf "$tree.new"
else
    rm -rf "$tree"
    mv "$tree.new" "$tree"
fi
