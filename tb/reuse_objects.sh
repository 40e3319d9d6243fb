#!/bin/sh
# usage: tb/reuse_objects.sh STAGE OBJ [SEED_ROOT SEED_OBJ]
set -eu
stage=$1
obj=$2
seed_root=${3:-}
seed_obj=${4:-}
root=$(pwd -P)

# The makefile holds the compiler flags and the source list. If it changed,
# no object can be trusted, so the directory starts empty or from the seed.
if ! cmp -s "$stage/Vtb_top.mk" "$obj/Vtb_top.mk"; then
    rm -rf "$obj"
    seeded=no
    if [ -n "$seed_obj" ] && [ -f "$seed_obj/Vtb_top.mk" ]; then
        # A seed is another tree's build of the same testbench: its makefile
        # may differ only in the tree's own path, and its C++ sources must match
        sed -e "s#$seed_root#ROOT#g" -e '/^VM_USER_DIR/,/^$/d' "$seed_obj/Vtb_top.mk" > "$stage/seed.cmp"
        sed -e "s#$root#ROOT#g" -e '/^VM_USER_DIR/,/^$/d' "$stage/Vtb_top.mk" > "$stage/own.cmp"
        seeded=yes
        cmp -s "$stage/seed.cmp" "$stage/own.cmp" || seeded=no
        for source in tb/*.cpp model/src/*.cpp model/include/*.h; do
            cmp -s "$source" "$seed_root/$source" || seeded=no
        done
        rm -f "$stage/seed.cmp" "$stage/own.cmp"
    fi
    if [ "$seeded" = yes ]; then
        cp -a "$seed_obj" "$obj"
        rm -f "$obj/tb_top"
        echo "reuse_objects: $obj starts from $seed_obj"
    fi
    mkdir -p "$obj"
fi

# Verilator writes every file anew. A file with the same text keeps its older
# copy, so make recompiles only the files that changed and what includes them.
changed=0
for file in "$stage"/*; do
    name=${file##*/}
    if ! cmp -s "$file" "$obj/$name"; then
        cp "$file" "$obj/$name"
        changed=$((changed + 1))
    fi
done

# The runtime objects depend on the makefile, which differs from the seed's
# only in the tree's path, so it keeps the seed's time
if [ "${seeded:-no}" = yes ]; then
    touch -r "$seed_obj/Vtb_top.mk" "$obj/Vtb_top.mk"
fi
echo "reuse_objects: $changed of $(ls "$stage" | wc -l) generated files changed"
