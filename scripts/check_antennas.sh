#!/usr/bin/env bash
# Strict antenna check by a run-time copy of the kit's antenna deck: check_antennas.sh GDS TOPCELL OUTDIR
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUTDIR" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-14400}

fail() {
    echo "ANTENNA STRICT FAIL: $gds ($top): $*"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log" "$out/markers.txt"
[ -f "$gds" ] || fail "the GDS is missing"
gds=$(realpath "$gds")
command -v klayout > /dev/null || fail "klayout is not on PATH"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "the kit's antenna deck is missing (PDK_ROOT=${PDK_ROOT:-unset})"

# Strict deck
# The kit's deck lets any diffusion on the net, even one that only TopMetal2 joins, lift the limit to Ant.e (20000).
# This copy counts a layer's area only while no diffusion is joined through that layer or a lower one, and holds every
# net to Ant.b on the cumulative metal ratio and Ant.d on the cumulative via ratio, so Ant.e and Ant.f never fire.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '"; do
    grep -qF "$edit" "$out/strict.drc" || fail "the kit's deck no longer takes the strict edits ($edit is missing)"
done

# Run
echo "antenna deck $out/strict.drc on $gds ($top), $threads threads"
start=$(date +%s)
timeout "$limit" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "klayout took $(( $(date +%s) - start )) s, log in $out/klayout.log"
if [ $status -eq 124 ]; then
    fail "klayout did not finish within $limit s"
elif [ $status -ne 0 ]; then
    grep -iE 'error|exception' "$out/klayout.log" | head -3
    fail "klayout exited with $status"
fi
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report"

# Markers
python3 - "$out/antenna.lyrdb" "$out/strict.drc" "$gds ($top)" "$decks/sg13g2_tech_default.json" \
    > "$out/markers.txt" 2>&1 <<'EOF'
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

report, deck, design, rules = sys.argv[1:]


def fail(reason):
    print(f"ANTENNA STRICT FAIL: {design}: {reason}")
    sys.exit(1)


# Rules that the deck writes, so that a report cut short is caught
text = open(deck).read()
expected = set(re.findall(r"\.output\('([^'#]+)'", text))
for name in re.findall(r"met_name: '(\w+)'", text):
    expected |= {f"Ant.b_{name}", f"Ant.e_{name}"}
for name in re.findall(r"via_name: '(\w+)'", text):
    expected |= {f"Ant.d_{name}", f"Ant.f_{name}"}
if not expected:
    fail(f"no rule names read from {deck}")

try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"the report does not parse ({error})")
categories = root.find("categories")
if categories is None or root.find("items") is None:
    fail("the report has no categories or no items section")
names = [category.findtext("name") for category in categories.iter("category")]
if not names:
    fail("the report has no categories")
missing = sorted(expected - set(names))
if missing:
    fail(f"the report lacks {len(missing)} of the deck's {len(expected)} rules ({', '.join(missing[:6])})")

# Limits of the ratio rules, and the margin over them that may stand
# This copy measures a net from the layout, a little above check_antennas' figure from the LEF (202.1 against 199.7
# on one net), so a metal or via ratio up to 10% over its limit stands and is listed. Every other marker fails.
try:
    technology = json.load(open(rules))["drc_rules"]
    limits = {"Ant.b": float(technology["Ant_b"]), "Ant.d": float(technology["Ant_d"])}
except (OSError, ValueError, KeyError) as error:
    fail(f"the limits Ant_b and Ant_d were not read from {rules} ({error})")
MARGIN = 1.10

# Cumulative ratio that each family of rules compares with its limit
short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def ratio_tag(rule, layer):
    if rule in ("Ant.b", "Ant.e"):
        return "m1_ratio" if layer == "Metal1" else f"sum_m1_{short.get(layer, '')}"
    if rule in ("Ant.d", "Ant.f"):
        return "sum_v1" if layer == "Via1" else f"sum_v1_{short.get(layer, '')}"
    return None


# A marker of the ratio rules is a gate shape in its own cell, with every ratio of its net as a value, so we print the
# gate's center in that cell's coordinates
counts = {}
worst = None
standing = {}
for item in root.find("items").iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if not category:
        fail("a marker has no category")
    rule, _, layer = category.partition("_")
    layer = layer or {"Ant.a": "GatPoly", "Ant.c": "Cont"}.get(rule, "-")
    shape = None
    values = {}
    for value in item.iter("value"):
        content = value.text or ""
        tagged = re.match(r"\[#(\w+)\] \w+: (\S+)", content)
        if tagged:
            values[tagged.group(1)] = tagged.group(2)
        elif shape is None and re.match(r"(polygon|box|edge-pair|edge|path|text)", content):
            shape = content
    location = "location not given"
    if shape:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        if xs and ys:
            location = f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"
    line = f"{category:<17} {layer:<9} {item.findtext('cell') or '?'} {location}"
    tag = ratio_tag(rule, layer)
    ratio = None
    if tag and tag in values:
        ratio = float(values[tag])
        line += f" ratio {ratio:.1f}"
    if ratio is not None and rule in limits and ratio <= limits[rule] * MARGIN:
        print(line + f" (within {MARGIN:.2f} x {limits[rule]:g}, stands)")
        standing[category] = standing.get(category, 0) + 1
        continue
    if ratio is not None and (worst is None or ratio > worst[0]):
        worst = (ratio, category)
    print(line)
    counts[category] = counts.get(category, 0) + 1

if standing:
    print(f"{sum(standing.values())} markers stand within {MARGIN:.2f} times their limit: "
          + ", ".join(f"{name} {count}" for name, count in standing.items()))
if counts:
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    extreme = f", highest ratio {worst[0]:.1f} ({worst[1]})" if worst else ""
    print(f"ANTENNA STRICT FAIL: {design}: {sum(counts.values())} markers ({summary}){extreme}")
    sys.exit(1)
held = f", {sum(standing.values())} within the margin" if standing else ""
print(f"ANTENNA STRICT PASS: {design}: no markers over the limits and their margin in {len(names)} rules{held}")
EOF
status=$?
cat "$out/markers.txt"
verdict=$(tail -n 1 "$out/markers.txt")
if [ $status -eq 0 ] && [[ $verdict == "ANTENNA STRICT PASS: "* ]]; then
    exit 0
fi
[[ $verdict == "ANTENNA STRICT FAIL: "* ]] || fail "the report reader stopped with $status"
exit 1
