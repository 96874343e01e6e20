#!/usr/bin/env bash
# Strict antenna check of a GDS.
#
# The kit's antenna deck counts a protection diode, or a driver's
# diffusion, for the whole net once anything joins it, even where only a
# higher metal joins it to the gate. The strict reading counts a layer's
# metal unless a diode or driver is joined to the gate by that layer and
# the ones below, and sets no diode flag, so every gate is judged against
# the cumulative limit without a diode (Ant.b, 200). The strict copy of the
# deck is made at run time from the kit's own, in the output folder, and
# its three edits are checked before it runs.
#
# Usage: antenna_check.sh GDS TOPCELL OUT_DIR [DEF LEF...]
# ANTENNA_THREADS sets KLayout's threads (4 by default).
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [DEF LEF...]" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
shift 3
here=$(dirname "$(realpath "$0")")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}

[ -f "$gds" ] || { echo "antenna: FAIL: no GDS $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "antenna: FAIL: no deck $decks/antenna.drc"; exit 1; }
command -v klayout > /dev/null || { echo "antenna: FAIL: no klayout"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# 1. No diode flag: every gate is judged without a diode.
# 2. Each layer's ratio evaluation also sees the diffusion joined so far.
# 3. A layer's metal counts only where no diffusion is joined yet.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "antenna: FAIL: the kit's deck no longer takes the edit: $edit"
    exit 1
  fi
done

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
     -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/klayout.log" \
     > "$out/klayout.out" 2>&1; then
  tail -n 20 "$out/klayout.out"
  echo "antenna: FAIL: klayout stopped"
  exit 1
fi
# The deck's last rule must have run and the report must be there.
if ! grep -q "Executing rule Ant.i" "$out/klayout.out" || [ ! -s "$out/antenna.lyrdb" ]; then
  tail -n 20 "$out/klayout.out"
  echo "antenna: FAIL: the deck did not finish"
  exit 1
fi
echo "antenna: deck ran in $(( $(date +%s) - start )) s on $gds"

args=()
if [ $# -gt 0 ]; then
  args=(--def "$1" --lef "${@:2}")
fi
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "${args[@]}" | tee "$out/antenna.rpt"
exit "${PIPESTATUS[0]}"
