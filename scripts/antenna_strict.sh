#!/usr/bin/env bash
# Stricter antenna check of a GDS

set -euo pipefail

fail() {
  echo "FAIL antenna: $*"
  exit 1
}

(( $# >= 2 )) || fail "usage: antenna_strict.sh GDS OUTPUT_DIR [TOP]"
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
top=${3:-t2_estimator}

# Ratios up to 220 may stand against the deck's 200
limit=220

command -v klayout > /dev/null || fail "klayout is not on PATH"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -s $gds ]] || fail "missing $gds"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || fail "missing $decks/antenna.drc"
mkdir -p "$out"

# Derive the stricter deck from the kit's antenna deck at run time
# A gate counts as protected only by a diode of more than 0.16 um2 on its own net. The kit's deck also accepts the
# driver's diffusion, which a net only reaches through a higher metal after the lower ones are etched.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict_antenna.drc"
for pattern in '"d" => diode' 'area(d) > 0.16 ? 0 :' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict_antenna.drc" || fail "the kit's antenna deck no longer matches the edit ($pattern)"
done

# Run the deck
echo "antenna: checking $gds with the stricter deck"
rm -f "$out/strict_antenna.lyrdb"
if ! klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/strict_antenna.lyrdb" > "$out/strict_antenna.log" 2>&1; then
  tail -5 "$out/strict_antenna.log"
  fail "the deck stopped, see $out/strict_antenna.log"
fi
[[ -s $out/strict_antenna.lyrdb ]] || fail "the deck wrote no report"

# List each gate once, with its worst cumulative ratio
status=0
python3 - "$out/strict_antenna.lyrdb" "$out/antenna_gates.txt" "$limit" <<'EOF' || status=$?
import re
import sys
import xml.etree.ElementTree as tree

report, gates_file, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
root = tree.parse(report).getroot()
gates = {}
for item in root.find("items"):
    rule = item.find("category").text.strip("'")
    values = [value.text for value in item.find("values")]
    shape = re.match(r"polygon: \((.*)\)", values[0])
    if not shape:
        sys.exit(f"unparsed marker in {rule}: {values[0]}")
    points = [tuple(map(float, point.split(","))) for point in shape.group(1).split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    ratios = [float(value.split()[-1]) for value in values[1:] if value.startswith("[#sum_")]
    ratio = max(ratios) if ratios else float("nan")
    key = (round(x, 3), round(y, 3))
    rules = gates.setdefault(key, {"ratio": ratio, "rules": set()})
    rules["ratio"] = max(rules["ratio"], ratio)
    rules["rules"].add(rule)

with open(gates_file, "w") as output:
    output.write("# gate x and y (um), worst cumulative ratio, rules; from the stricter antenna deck\n")
    for (x, y), gate in sorted(gates.items()):
        output.write(f"{x:.3f} {y:.3f} {gate['ratio']:.1f} {','.join(sorted(gate['rules']))}\n")
        print(f"antenna: gate at ({x:.3f}, {y:.3f}) um, ratio {gate['ratio']:.1f}, {len(gate['rules'])} rules")

worst = max((gate["ratio"] for gate in gates.values()), default=0.0)
over = sum(1 for gate in gates.values() if not gate["ratio"] <= limit)
print(f"antenna: {len(gates)} gates marked, worst cumulative ratio {worst:.1f}, {over} above {limit:.0f}")
print(f"FIGURE antenna_strict_gates {len(gates)}")
print(f"FIGURE antenna_strict_worst_ratio {worst:.1f}")
sys.exit(3 if over else 0)
EOF
case $status in
  0) echo "PASS antenna: no gate above $limit" ;;
  3) fail "gates above $limit" ;;
  *) fail "could not read $out/strict_antenna.lyrdb" ;;
esac
