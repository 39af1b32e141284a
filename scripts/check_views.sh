#!/usr/bin/env bash
# Hand-off views against the final database: check_views.sh [--self-test] DATABASE VIEWS_DIR [SPEF_SLOW SPEF_FAST]
# The SPEF files default to the database's siblings (6_final_slow.spef, 6_final_fast.spef). With --self-test the check
# runs on damaged copies of the views and must fail on each damage.
set -uo pipefail
cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = --self-test ]; then
    self_test=1
    shift
fi
if [ $# -ne 2 ] && [ $# -ne 4 ]; then
    echo "usage: $0 [--self-test] DATABASE.odb VIEWS_DIR [SPEF_SLOW SPEF_FAST]" >&2
    exit 2
fi
database=$1
views=$2
spef_slow=${3:-${database%.odb}_slow.spef}
spef_fast=${4:-${database%.odb}_fast.spef}
top=${DESIGN_TOP:-cabimas_srv}
level=$(basename "$(dirname "$database")")
out=${VIEWS_CHECK_OUT:-build/checks/views-$level}
threads=${VIEWS_THREADS:-1}
script=scripts/check_views.tcl

# One session of the check script; a session that ends without its last line counts as a failure
run_step() {
    local work=$1 name=$2 tool=$3
    shift 3
    local command=("$tool" -no_init -exit)
    if [ "$tool" = openroad ]; then
        command+=(-threads "$threads")
    fi
    env -u CORNER "$@" VIEWS_WORK="$work" VIEWS_TOP="$top" VIEWS_DB="$database" "${command[@]}" $script > "$work/$name.log" 2>&1
    if ! grep -q "^step .* finished$" "$work/$name.log"; then
        {
            echo "FAIL $name session did not finish, see $work/$name.log"
            grep -E 'Error|ERROR' "$work/$name.log" | head -3 | sed 's/^/       /'
        } >> "$work/report_$name.txt"
    fi
}

# The check on one views folder; prints every item and the verdict, and returns 1 on a failure
check() {
    local views=$1 work=$2
    rm -rf "$work"
    mkdir -p "$work"
    echo "views     $views"
    echo "database  $database"
    echo "SPEF      $spef_slow, $spef_fast"

    run_step "$work" sdc sta VIEWS_STEP=sdc
    if [ ! -f "$work/check.sdc" ]; then
        cat "$work/report_sdc.txt" 2>/dev/null
        echo "VIEWS CHECK FAILED (no SDC)"
        return 1
    fi
    run_step "$work" flat_slow openroad VIEWS_STEP=flat CORNER=slow VIEWS_SPEF="$spef_slow" &
    local flat_slow=$!
    run_step "$work" flat_fast openroad VIEWS_STEP=flat CORNER=fast VIEWS_SPEF="$spef_fast" &
    local flat_fast=$!
    run_step "$work" abstract openroad VIEWS_STEP=abstract VIEWS_DIR="$views"
    wait $flat_slow $flat_fast
    run_step "$work" model_slow sta VIEWS_STEP=model CORNER=slow VIEWS_DIR="$views"
    run_step "$work" model_fast sta VIEWS_STEP=model CORNER=fast VIEWS_DIR="$views"

    local failures=0
    for name in abstract flat_slow flat_fast model_slow model_fast; do
        if [ -f "$work/report_$name.txt" ]; then
            cat "$work/report_$name.txt"
            failures=$((failures + $(grep -c '^FAIL ' "$work/report_$name.txt")))
        else
            echo "FAIL $name wrote no report, see $work/$name.log"
            failures=$((failures + 1))
        fi
    done
    if [ $failures -ne 0 ]; then
        echo "VIEWS CHECK FAILED ($failures)"
        return 1
    fi
    echo "VIEWS CHECK PASSED"
    return 0
}

if [ $self_test -eq 0 ]; then
    check "$views" "$out"
    exit $?
fi

# Damaged copies: met_valid's pin 0.48 um up the west edge, trj_valid's gate area 25% larger, act_valid's diffusion
# area left out, clk_reg's partial metal area on Metal4 20% larger, met_data[0]'s partial cut area on Via2 left out,
# met_valid's slow setup check 10% longer, the fast view cut short
damaged=$out/damaged_views
rm -rf "$damaged"
mkdir -p "$damaged"
for file in "$views/$top.lef" "$views/${top}_slow.lib" "$views/${top}_fast.lib"; do
    if [ ! -f "$file" ]; then
        echo "VIEWS SELF-TEST FAILED: $file is missing"
        exit 1
    fi
done
python3 - "$views" "$damaged" "$top" <<'EOF'
import os
import re
import sys

views, damaged, top = sys.argv[1:]


def damage(name, pattern, edit):
    source = f"{damaged}/{name}" if os.path.exists(f"{damaged}/{name}") else f"{views}/{name}"
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(pattern, edit, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"VIEWS SELF-TEST FAILED: nothing to damage in {name}")
    with open(f"{damaged}/{name}", "w") as handle:
        handle.write(text)


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x1:g} {y1 + 0.48:g} {x2:g} {y2 + 0.48:g} ;"


def enlarge(match):
    return f"{match.group(1)}{float(match.group(2)) * 1.25:g}"


def raise_partial(match):
    return f"{match.group(1)}{float(match.group(2)) * 1.2:g}{match.group(3)}"


def lengthen(match):
    return f'{match.group(1)}{float(match.group(2)) * 1.1:.5f}"'


damage(f"{top}.lef", r"(  PIN met_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", move)
damage(f"{top}.lef", r"(  PIN trj_valid\n(?:(?!  END ).)*?ANTENNAGATEAREA )([\d.]+)", enlarge)
damage(f"{top}.lef", r"(  PIN act_valid\n(?:(?!  END ).)*?)    ANTENNADIFFAREA [^\n]*\n", lambda match: match.group(1))
damage(f"{top}.lef", r"(  PIN clk_reg\n(?:(?!  END ).)*?ANTENNAPARTIALMETALAREA )([\d.]+)( LAYER Metal4 ;)",
       raise_partial)
damage(f"{top}.lef", r"(  PIN met_data\[0\]\n(?:(?!  END ).)*?)    ANTENNAPARTIALCUTAREA [\d.]+ LAYER Via2 ;\n",
       lambda match: match.group(1))
damage(f"{top}_slow.lib", r'(pin\("met_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)"',
       lengthen)
with open(f"{views}/{top}_fast.lib") as handle:
    text = handle.read()
with open(f"{damaged}/{top}_fast.lib", "w") as handle:
    handle.write(text[: len(text) // 2])
EOF
if [ ! -f "$damaged/${top}_fast.lib" ]; then
    exit 1
fi

check "$damaged" "$out/damaged"
status=$?
echo
missed=""
[ $status -eq 1 ] || missed="$missed exit-status"
grep -q '^FAIL signal pins' "$out/damaged/report_abstract.txt" && grep -q '^ *met_valid:' "$out/damaged/report_abstract.txt" \
    || missed="$missed moved-pin"
grep -qE '^FAIL antenna +trj_valid .*ANTENNAGATEAREA' "$out/damaged/report_abstract.txt" || missed="$missed gate-area"
grep -qE '^FAIL antenna +act_valid .*no ANTENNADIFFAREA' "$out/damaged/report_abstract.txt" || missed="$missed diffusion-area"
grep -qE '^FAIL partial +clk_reg .*ANTENNAPARTIALMETALAREA [0-9.]+ on Metal4, database' "$out/damaged/report_abstract.txt" \
    || missed="$missed partial-metal-area"
grep -qE '^FAIL partial +met_data\[0\] .*no ANTENNAPARTIALCUTAREA on Via2' "$out/damaged/report_abstract.txt" \
    || missed="$missed partial-cut-area"
grep -qE '^FAIL slow +met_valid ' "$out/damaged/report_model_slow.txt" || missed="$missed setup-table"
grep -q '^FAIL fast timing view read' "$out/damaged/report_model_fast.txt" || missed="$missed cut-view"
if [ -n "$missed" ]; then
    echo "VIEWS SELF-TEST FAILED: not caught:$missed"
    exit 1
fi
echo "VIEWS SELF-TEST PASSED: moved pin, larger gate area, missing diffusion area, larger partial metal area, missing"\
    "partial cut area, longer setup check and cut timing view each failed the check"
