#!/usr/bin/env bash
# The late ECO leaves the top's own layout as it is: its database and
# netlist are the frozen top's, byte for byte, and the ECO partition's
# abstract has the frozen partition's outline, pins and obstructions.
# Stands in for the sign-off's frozen check of the ECO top, which refuses a
# start equal to the final layout and reads a DEF start's core from its rows.
#   eco_top_same.sh FROZEN_TOP_DIR ECO_TOP_DIR FROZEN_PART_LEF ECO_PART_LEF

set -u
frozen=${1:-}
eco=${2:-}
frozen_lef=${3:-}
eco_lef=${4:-}

fail() {
  echo "FAIL ECO top unchanged: $*"
  exit 1
}

[ -n "$eco_lef" ] || fail "usage: eco_top_same.sh FROZEN_TOP_DIR ECO_TOP_DIR FROZEN_PART_LEF ECO_PART_LEF"
for file in "$frozen/6_final.odb" "$frozen/6_final.v" "$eco/6_final.odb" "$eco/6_final.v" "$frozen_lef" "$eco_lef"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done
for name in 6_final.odb 6_final.v; do
  cmp -s "$frozen/$name" "$eco/$name" || fail "$eco/$name differs from $frozen/$name"
done
# The abstracts, comments aside
if ! diff -q <(grep -v '^ *#' "$frozen_lef") <(grep -v '^ *#' "$eco_lef") > /dev/null; then
  fail "the ECO partition's abstract differs from the frozen one: $(diff <(grep -v '^ *#' "$frozen_lef") <(grep -v '^ *#' "$eco_lef") | head -3 | tr '\n' ' ')"
fi
pins=$(grep -c '^ *PIN ' "$eco_lef")
[ "$pins" -gt 0 ] || fail "no PIN in $eco_lef"
echo "PASS ECO top unchanged: database and netlist equal the frozen top's; the ECO partition's abstract equals the frozen one ($pins pins)"
