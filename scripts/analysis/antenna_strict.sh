#!/bin/bash
# Runs a stricter copy of the kit's antenna deck on a merged GDS and sorts the gates that it flags by
# level, cell and input net. The kit's deck counts a driver that only a higher metal joins; this copy
# counts a driver only where a lower metal joins it. An analysis, not a sign-off check: it prints
# figures and gives no verdict (scripts/checks/antenna_strict.py judges its output). Usage:
# antenna_strict.sh GDS TOPCELL TOP_ODB SITE_ODB OUT_DIR, with ANTENNA_THREADS klayout threads (4); with -
# for both databases the instance tables must already stand in OUT_DIR.
set -euo pipefail
if [ $# -ne 5 ]; then
  echo "usage: $0 GDS TOPCELL TOP_ODB SITE_ODB OUT_DIR" >&2
  exit 2
fi
gds=$1 top=$2 top_db=$3 site_db=$4 out=$5
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: $deck_dir/antenna.drc not found" >&2; exit 1; }
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -q 'area(d) > 0.16 ? 0 :' "$out/strict.drc" || { echo "antenna_strict: the deck was not rewritten" >&2; exit 1; }
rm -f "$out/antenna.lyrdb" "$out/strict.log"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$out/strict.log" 2>&1
# With - for both databases the instance tables already stand in OUT_DIR
for level in top site; do
  db=$top_db; [ $level = site ] && db=$site_db
  if [ "$db" = - ]; then
    [ -s "$out/${level}_insts.tsv" ] || { echo "antenna_strict: no $out/${level}_insts.tsv" >&2; exit 1; }
    continue
  fi
  DB=$db OUT=$out/${level}_insts.tsv openroad -no_init -no_splash -threads 1 -exit "$here/dump_insts.tcl" > "$out/dump_$level.log" 2>&1
done
python3 "$here/antenna_classify.py" "$out/antenna.lyrdb" "$out/top_insts.tsv" "$out/site_insts.tsv" | tee "$out/classified.txt"
