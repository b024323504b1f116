#!/usr/bin/env bash
# Flat timing of audio_shuffle with the four partitions linked, per mode and corner

set -u
work=${FLAT_DIR:-${CHECKS_DIR:-build/checks}/flat_timing}
limit=${FLAT_SECONDS:-3600}
here=$(dirname "$0")
no_spef=0
ideal=0
declare -A sdc=([func]=constraints/audio_shuffle.func.sdc [shift]=constraints/audio_shuffle.shift.sdc)

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

# Netlists before routing are timed without wire parasitics (--no-spef), and
# before the clock tree with ideal clocks (--ideal). Both give an estimate.
while [ $# -gt 0 ]; do
  case $1 in
    --no-spef) no_spef=1 ;;
    --ideal) ideal=1 ;;
    --sdc)
      [[ ${2:-} =~ ^(func|shift)=(.+)$ ]] || fail "--sdc takes MODE=FILE"
      sdc[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
      shift
      ;;
    -*) fail "usage: flat_timing.sh [--no-spef] [--ideal] [--sdc MODE=FILE] TOP_NETLIST PART_NETLIST [TOP_SPEF PART_SPEF]" ;;
    *) break ;;
  esac
  shift
done

top_netlist=${1:-}
part_netlist=${2:-}
top_spef=${3:-}
part_spef=${4:-}
if [ $no_spef -eq 1 ]; then
  [ $# -eq 2 ] || fail "usage: flat_timing.sh --no-spef TOP_NETLIST PART_NETLIST"
  top_spef=
  part_spef=
else
  [ $# -eq 4 ] || fail "usage: flat_timing.sh TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF"
fi

command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
for file in "$top_netlist" "$part_netlist" $top_spef $part_spef "${sdc[func]}" "${sdc[shift]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"

case $no_spef$ideal in
  00) kind="SPEF of both levels, propagated clocks" ;;
  01) kind="estimate with SPEF and ideal clocks" ;;
  10) kind="estimate without SPEF, propagated clocks" ;;
  11) kind="estimate without SPEF, ideal clocks" ;;
esac

# One session per mode and corner
printf '%-6s %-5s %10s %10s %10s %10s\n' mode corner setup_wns setup_tns hold_wns hold_tns
worst_setup=
worst_hold=
crossings=()
for mode in func shift; do
  for corner in slow fast; do
    log=$work/${mode}_$corner.log
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_IDEAL=$ideal FLAT_SDC=${sdc[$mode]} \
      FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef \
      FLAT_REPORT=$work/${mode}_$corner \
      timeout "$limit" sta -threads "${FLAT_THREADS:-3}" -no_init -no_splash -exit "$here/flat_timing.tcl" > "$log" 2>&1
    code=$?
    [ $code -eq 124 ] && fail "$mode $corner timed out after $limit s"
    grep -q '^SESSION DONE' "$log" && [ $code -eq 0 ] \
      || { grep -E '^Error|^Warning' "$log" | head -5; fail "$mode $corner session failed (exit $code), see $log"; }
    grep -q '^Error' "$log" && fail "$mode $corner reported an error, see $log"

    read -r _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns < <(grep '^FIGURES ' "$log")
    for value in "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"; do
      [[ $value =~ ^-?[0-9.]+(e[-+]?[0-9]+)?$ ]] || fail "$mode $corner: unparsed figure '$value' in $log"
    done
    printf '%-6s %-5s %10.3f %10.3f %10.3f %10.3f   %d s\n' $mode $corner \
      "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" $(( $(date +%s) - start ))
    if [ -z "$worst_setup" ] || awk -v a="$setup_wns" -v b="${worst_setup%% *}" 'BEGIN { exit !(a < b) }'; then
      worst_setup="$setup_wns $mode $corner"
    fi
    if [ -z "$worst_hold" ] || awk -v a="$hold_wns" -v b="${worst_hold%% *}" 'BEGIN { exit !(a < b) }'; then
      worst_hold="$hold_wns $mode $corner"
    fi
    while read -r line; do
      crossings+=("$mode $corner ${line#CROSSING }")
    done < <(grep '^CROSSING ' "$log")
  done
done

echo "worst paths across a partition boundary (slack in ns):"
printf '  %s\n' "${crossings[@]}"

# Top side of the partition ports, the worst of the four partitions (ns)
if [ $no_spef$ideal = 00 ]; then
  echo "top side of the partition ports, func slow (input: arrival after the reference clock; output: time needed before the next edge):"
  grep '^PORT \(input\|output\) ' "$work/func_slow.log" | awk '
    {
      name = $3; sub(/^u_part[0-9]+\//, "", name); sub(/\[[0-9]+\]$/, "", name)
      key = $2 " " name
    }
    $4 == "untimed" { untimed[key] = 1; next }
    {
      if (!(key in worst) || $4 > worst[key]) { worst[key] = $4; where[key] = $3 }
    }
    END {
      for (key in worst) printf "  %-8s %-14s %7.3f  %s\n", substr(key, 1, index(key, " ") - 1), substr(key, index(key, " ") + 1), worst[key], where[key]
      for (key in untimed) if (!(key in worst)) printf "  %-8s %-14s untimed\n", substr(key, 1, index(key, " ") - 1), substr(key, index(key, " ") + 1)
    }' | sort
fi

read -r setup_value setup_where <<< "$worst_setup"
read -r hold_value hold_where <<< "$worst_hold"
summary=$(printf 'setup WNS %.3f ns (%s), hold WNS %.3f ns (%s), %s' \
  "$setup_value" "$setup_where" "$hold_value" "$hold_where" "$kind")
if awk -v a="$setup_value" -v b="$hold_value" 'BEGIN { exit !(a >= 0 && b >= 0) }'; then
  echo "PASS flat timing: $summary"
  exit 0
fi
fail "$summary"
