#!/bin/bash
# Repair rounds on a level's routed database, each on the parasitics
# extracted from the round before, until a round no longer gains.
#   eco_loop.sh LEVEL_DIR NAME  (environment as for the level's ECO stage;
#   ECO_ROUNDS, default 3, bounds the rounds)
set -euo pipefail
dir=$1
name=$2
rounds=${ECO_ROUNDS:-3}
openroad=${OPENROAD:-openroad}

run() {
  local label=$1 log=$2
  shift 2
  echo "$label started"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "$label done in $(( $(date +%s) - start )) s"
  else
    tail -30 "$log"
    echo "$label failed, see $log"
    exit 1
  fi
}

figure() {
  local value
  value=$(awk -v key="$1" '$1 == key {print $2}' "$2")
  if [ -z "$value" ]; then
    echo "no $1 in $2" >&2
    exit 1
  fi
  echo "$value"
}

# A round gains when it leaves fewer misses (slew, capacitance and fanout
# misses and endpoints failing setup or hold, each of which fails the
# sign-off), or as many with its worst setup slack 5 ps better or its total
# 2% better. Run P6's first round took the misses from 33 to 6 and its
# worst slack from +0.020 to -0.002 ns, which a rule on slack first threw
# away.
gains() {
  awk -v wns="$1" -v tns="$2" -v misses="$3" -v best_wns="$4" -v best_tns="$5" -v best_misses="$6" 'BEGIN {
    if (misses < best_misses) exit 0
    if (misses > best_misses) exit 1
    if (wns > best_wns + 0.005) exit 0
    if (tns > best_tns - 0.02 * best_tns && tns > best_tns + 0.001 && wns >= best_wns - 0.005) exit 0
    exit 1
  }'
}

db=$dir/6_2_route.odb
best=
for round in $(seq 0 "$rounds"); do
  tag=eco_$round
  ECO_IN=$db ECO_TAG=$tag run "extract-$name $round" "$dir/logs/6_3_extract_$round.log" \
    "$openroad" -no_init -no_splash -exit flow/scripts/extract.tcl
  report=$dir/reports/${tag}_timing.txt
  wns=$(figure wns_slow_ns "$report")
  tns=$(figure tns_slow_ns "$report")
  hold=$(figure whs_fast_ns "$report")
  electrical=$(figure electrical_violations "$report")
  setup=$(figure setup_violations "$report")
  hold_count=$(figure hold_violations "$report")
  misses=$((electrical + setup + hold_count))
  echo "eco-$name round $round: setup WNS $wns ns, TNS $tns ns, hold WNS $hold ns, $electrical electrical misses," \
       "$setup setup and $hold_count hold endpoints failing (extracted, slow and fast)"
  if [ -n "$best" ] && ! gains "$wns" "$tns" "$misses" "$best_wns" "$best_tns" "$best_misses"; then
    echo "eco-$name round $round gained nothing; the database of the round before is kept"
    break
  fi
  best=$db
  best_wns=$wns
  best_tns=$tns
  best_misses=$misses
  if [ "$round" -eq "$rounds" ]; then
    break
  fi
  next=$dir/6_3_eco_$((round + 1)).odb
  log=$dir/logs/6_3_eco_$((round + 1)).log

  # A repair round that stops on a tool error writes no database and the
  # best one so far is kept. In run T9 the third round's setup repair
  # stopped with RSZ-0074 (no tree from the global routes of an arbiter net)
  # after two rounds that had gained.
  rm -f "$next"
  echo "eco-$name $((round + 1)) started"
  start=$(date +%s)
  if ! ECO_IN=$db ECO_TAG=$tag ECO_OUT=$next "$openroad" -no_init -no_splash -exit flow/scripts/eco.tcl > "$log" 2>&1; then
    grep -E '^\[ERROR|^Error' "$log" | tail -3
    if [ -f "$next" ] || ! grep -q '^\[ERROR RSZ' "$log"; then
      echo "eco-$name $((round + 1)) failed, see $log"
      exit 1
    fi
    echo "eco-$name round $((round + 1)) stopped on a repair error; the database of round $round is kept"
    break
  fi
  echo "eco-$name $((round + 1)) done in $(( $(date +%s) - start )) s"
  db=$next
done
cp "$best" "$dir/6_3_eco.odb"
echo "eco-$name: $best kept as $dir/6_3_eco.odb"
