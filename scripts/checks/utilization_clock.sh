#!/usr/bin/env bash
# Utilization and clock figures of one level's database at both corners

set -u
level=${1:-}
database=${2:-}
spef=${3:-}
work=${CHECKS_DIR:-build/checks}
limit=${FIGURES_SECONDS:-1800}
halo=${FIGURES_HALO:-10}
minimum_advance=${FIGURES_MIN_ADVANCE:-0.87}
report=$work/${level}_utilization_clock.txt
here=$(dirname "$0")

fail() {
  echo "FAIL utilization and clocks $level: $*"
  exit 1
}

case $level in
  audio_part|audio_shuffle) ;;
  *) fail "usage: utilization_clock.sh audio_part|audio_shuffle DATABASE [SPEF]" ;;
esac
[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: utilization_clock.sh LEVEL DATABASE [SPEF]"
command -v openroad > /dev/null || fail "openroad not found"
for file in "$database" $spef "constraints/$level.func.sdc" "${FLOW_HOME:=/opt/orfs/flow}/platforms/ihp-sg13g2/setRC.tcl"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

# One session per corner
declare -A tree arrival
for corner in slow fast; do
  log=$work/${level}_utilization_clock_$corner.log
  part_lib=${FIGURES_PART_VIEWS:-build/audio_part}/audio_part_$corner.lib
  [ $level = audio_shuffle ] && { [ -s "$part_lib" ] || fail "missing $part_lib"; }
  FIGURES_CORNER=$corner FIGURES_LEVEL=$level FIGURES_DB=$database FIGURES_SPEF=$spef FIGURES_HALO=$halo \
    FIGURES_PART_LIB=$part_lib FIGURES_THREADS=${FIGURES_THREADS:-3} FLOW_HOME=$FLOW_HOME \
    timeout "$limit" openroad -no_init -no_splash -exit "$here/utilization_clock.tcl" > "$log" 2>&1
  code=$?
  [ $code -eq 124 ] && fail "$corner session timed out after $limit s"
  grep -q '^SESSION DONE' "$log" && [ $code -eq 0 ] \
    || { grep -E '^\[?(ERROR|Error)' "$log" | head -5; fail "$corner session failed (exit $code), see $log"; }
  read -r _ _ cells _ core _ blocked _ macros < <(grep '^AREA ' "$log")
  read -r _ buffers sinks < <(grep '^TREE ' "$log")
  tree[$corner]="$buffers $sinks"
  while read -r _ group count low mean high; do
    arrival[$corner,$group]="$count $low $mean $high"
  done < <(grep '^ARRIVAL ' "$log")
  [ -n "${arrival[$corner,registers]:-}" ] || fail "no register clock arrivals at $corner, see $log"
done
for value in "$cells" "$core" "$blocked"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "unparsed area figure '$value'"
done

# Table, also kept as the report
read -r buffers sinks <<< "${tree[slow]}"
has_tree=$(( buffers * 100 >= sinks ))
{
  echo "$level  $database${spef:+  $spef}"
  awk -v cells="$cells" -v core="$core" -v blocked="$blocked" -v macros="$macros" -v halo="$halo" 'BEGIN {
    printf "utilization %.1f%% (%d um2 of standard cells over %d um2, the core of %d um2 less %d um2 of %d macros with %s um halos and hard blockages)\n",
      100 * cells / (core - blocked), cells, core - blocked, core, blocked, macros, halo }'
  if [ $has_tree -eq 0 ]; then
    echo "no clock tree: $buffers buffers and inverters on the clock nets for $sinks register clock pins"
  else
    printf '%-6s %-10s %6s %9s %9s %9s %9s\n' corner sinks pins min_ns mean_ns max_ns skew_ns
    for corner in slow fast; do
      for group in registers srams partitions; do
        [ -n "${arrival[$corner,$group]:-}" ] || continue
        read -r count low mean high <<< "${arrival[$corner,$group]}"
        printf '%-6s %-10s %6d %9.3f %9.3f %9.3f %9.3f\n' $corner $group $count "$low" "$mean" "$high" \
          "$(awk -v a="$low" -v b="$high" 'BEGIN { print b - a }')"
      done
    done
    for corner in slow fast; do
      if [ -n "${arrival[$corner,srams]:-}" ]; then
        read -r _ _ register_mean _ <<< "${arrival[$corner,registers]}"
        read -r _ _ sram_mean _ <<< "${arrival[$corner,srams]}"
        printf 'SRAM clock advance at %s: %.3f ns (mean register arrival less mean SRAM arrival)\n' $corner \
          "$(awk -v a="$register_mean" -v b="$sram_mean" 'BEGIN { print a - b }')"
      fi
    done
  fi
} | tee "$report"

# Verdict
utilization=$(awk '/^utilization/ { print $2 }' "$report")
[ $has_tree -eq 1 ] || fail "utilization $utilization, no clock tree in $database ($buffers buffers for $sinks register clock pins)"
read -r _ low _ high <<< "${arrival[slow,registers]}"
skew=$(awk -v a="$low" -v b="$high" 'BEGIN { printf "%.3f", b - a }')
advance=$(awk '/^SRAM clock advance at slow/ { print $6 }' "$report")
summary="utilization $utilization, register skew $skew ns at slow${advance:+, SRAM clock advance $advance ns at slow}"
if [ -n "$advance" ] && awk -v a="$advance" -v b="$minimum_advance" 'BEGIN { exit !(a < b) }'; then
  fail "$summary, below $minimum_advance ns"
fi
echo "PASS utilization and clocks $level: $summary"
