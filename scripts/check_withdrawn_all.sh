#!/bin/sh

build=${1:-build}
variant=${2:-}
files=""
if [ -z "$variant" ]; then
    for level in alpm_partition alpm_top; do
        for name in synth.v place.v place.def spares.v spares.def final.v final.def final.gds; do
            files="$files $build/$level/$name"
        done
    done
    partition=$build/alpm_partition
else
    # a derivative's partition has every stage of its own, and its top only the final files
    partition=$build/alpm_partition_$variant
    for name in synth.v place.v place.def spares.v spares.def final.v final.def final.gds; do
        files="$files $partition/$name"
    done
    for name in final.v final.def final.gds alpm_top.lef; do
        files="$files $build/alpm_top_$variant/$name"
    done
fi
for view in alpm_partition.lef alpm_partition_slow.lib alpm_partition_typical.lib alpm_partition_fast.lib; do
    files="$files $partition/$view"
done

# one line a file, then the existing check over all of them for its verdict
for file in $files; do
    if [ ! -r "$file" ]; then
        echo "check_withdrawn_all: $file missing FAIL"
    elif sh scripts/check_withdrawn_macro.sh "$file" > /dev/null 2>&1; then
        echo "check_withdrawn_all: $file 0 lines name fakeram_256x128 PASS"
    else
        echo "check_withdrawn_all: $file names fakeram_256x128 FAIL"
    fi
done
sh scripts/check_withdrawn_macro.sh $files
