#!/usr/bin/env bash
# Compares the stage databases of two build folders, stage by stage, by the DEF that each one writes.
# Usage: compare_builds.sh BUILD_1 BUILD_2 [LEVEL...]
# Prints one line a stage and level, and exits 1 if any DEF differs or any stage is missing from one folder only.
set -euo pipefail

first=$1
second=$2
shift 2
levels=("$@")
[[ ${#levels[@]} -gt 0 ]] || levels=(cabimas_a cabimas_b)
here=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-openroad}
scratch=${COMPARE_DIR:-${TMPDIR:-/tmp}/compare_builds.$$}
mkdir -p "$scratch"

stages=(1_scan 2_floorplan 3_pdn 4_gplace 4_place 5_cts 5_grt 5_route 6_route 6_eco 6_eco2 6_final)

# DEF of a stage database, written once and kept beside the others
stage_def() {
    local odb=$1 def=$2
    [[ -f $def ]] && return 0
    if ! STAGE_ODB=$odb STAGE_DEF=$def "$openroad" -no_init -exit "$here/stage_def.tcl" > "$def.log" 2>&1; then
        echo "cannot write the DEF of $odb (log $def.log)" >&2
        return 1
    fi
}

status=0
for level in "${levels[@]}"; do
    for stage in "${stages[@]}"; do
        odb_1=$first/$level/$stage.odb
        odb_2=$second/$level/$stage.odb
        if [[ ! -f $odb_1 && ! -f $odb_2 ]]; then
            continue
        fi
        if [[ ! -f $odb_1 || ! -f $odb_2 ]]; then
            echo "$level $stage: only in one build"
            status=1
            continue
        fi
        def_1=$scratch/1_${level}_$stage.def
        def_2=$scratch/2_${level}_$stage.def
        stage_def "$odb_1" "$def_1" & job_1=$!
        stage_def "$odb_2" "$def_2" & job_2=$!
        wait $job_1 && wait $job_2 || { status=1; continue; }
        sum_1=$(sha256sum < "$def_1" | cut -d' ' -f1)
        sum_2=$(sha256sum < "$def_2" | cut -d' ' -f1)
        if [[ $sum_1 == "$sum_2" ]]; then
            echo "$level $stage: same DEF ${sum_1:0:16}"
        else
            lines=$(diff "$def_1" "$def_2" | grep -c '^[<>]' || true)
            echo "$level $stage: DEF differs (${sum_1:0:16} ${sum_2:0:16}, $lines lines)"
            status=1
        fi
    done
done
exit $status
