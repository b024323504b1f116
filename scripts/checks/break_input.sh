#!/usr/bin/env bash
# Deliberately broken inputs, on which each check must report FAIL

set -eu
kind=${1:-}

case $kind in
  # RTL copy with one ready flop of the level left without reset
  rtl)
    case $2 in
      audio_part) file=part/audio_part.sv line="rx_ready <= '0;" ;;
      audio_shuffle) file=top/reset_sync.sv line="clear_done <= 1'b0;" ;;
      *) echo "level must be audio_part or audio_shuffle"; exit 1 ;;
    esac
    out=$3
    rm -rf "$out"
    cp -r rtl "$out"
    grep -v -x -F "      $line" "rtl/$file" > "$out/$file" || true
    removed=$(diff "rtl/$file" "$out/$file" | grep -c '^<' || true)
    [ "$removed" -eq 1 ] || { echo "expected to remove one reset line from $file, removed $removed"; exit 1; }
    ;;
  # Netlist copy with a chain cut at the 1000th scan flop
  chain)
    awk '
      /^ *sg13g2_sdf/ { flop++ }
      flop == 1000 && !cut && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cut = 1 }
      { print }
      END { if (!cut) exit 1 }
    ' "$2" > "$3"
    ;;
  # SDC copy with a 4 ns clock
  sdc)
    sed 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 4.0/' "$2" > "$3"
    grep -q 'period 4.0 ' "$3"
    ;;
  *)
    echo "usage: break_input.sh rtl LEVEL FOLDER | chain NETLIST OUTPUT | sdc SDC OUTPUT"
    exit 1
    ;;
esac
