#!/usr/bin/env bash
# Four-state Icarus run of the RTL from a minimum-length reset

set -u
level=${1:-}
rtl=${2:-rtl}
work=${CHECKS_DIR:-build/checks}/four_state_$level
limit=${FOUR_STATE_SECONDS:-600}
bench=$(dirname "$0")/../../tb/four_state_tb.sv

fail() {
  echo "FAIL four-state $level: $*"
  exit 1
}

case $level in
  audio_part)
    sources=("$rtl"/common/*_pkg.sv "$rtl"/common/clock_gate.sv "$rtl"/common/sram_1p_512x64.sv "$rtl"/part/*.sv)
    define=()
    ;;
  audio_shuffle)
    sources=("$rtl"/common/*_pkg.sv $(ls "$rtl"/common/*.sv | grep -v '_pkg\.sv$') "$rtl"/part/*.sv "$rtl"/top/*.sv)
    define=(-DTOP_LEVEL)
    ;;
  *)
    fail "usage: four_state.sh audio_part|audio_shuffle [RTL_FOLDER]"
    ;;
esac

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "${sources[@]}" "$bench"; do
  [ -s "$file" ] || fail "missing $file"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}"; do
  [ -s "$file" ] || fail "no model $file"
done
mkdir -p "$work" || fail "cannot make $work"

iverilog -g2012 "${define[@]}" -s four_state_tb -o "$work/four_state.vvp" \
  "${sources[@]}" "${models[@]}" "$bench" > "$work/build.log" 2>&1 \
  || { grep -v 'sorry:' "$work/build.log" | tail -20; fail "Icarus could not build the bench, see $work/build.log"; }

start=$(date +%s)
timeout "$limit" vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
[ $code -eq 124 ] && fail "simulation timed out after $limit s"
grep -E '^(unknown|ready) ' "$work/sim.log"
[ $code -eq 0 ] || fail "simulator exit code $code, see $work/sim.log"
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$work/sim.log" | tail -1)
figures=$(grep '^ready ' "$work/sim.log" | tail -1)
case $verdict in
  "FOUR-STATE PASS")
    echo "PASS four-state $level: $figures, $seconds s"
    exit 0
    ;;
  "")
    fail "no verdict from the bench, see $work/sim.log"
    ;;
  *)
    reason=${verdict#FOUR-STATE FAIL}
    fail "${reason:+${reason# }, }${figures:-no figures}, $seconds s"
    ;;
esac
