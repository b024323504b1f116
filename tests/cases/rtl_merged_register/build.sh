#!/bin/sh
# Netlists and linked databases of the case in build/rtl_case, run from the project's root
set -e

for variant in merged kept; do
  mkdir -p build/rtl_case/$variant
  VARIANT=$variant yosys -q -l build/rtl_case/$variant/synth.log -c tests/cases/rtl_merged_register/synth.tcl
  VARIANT=$variant openroad -no_splash -threads 1 -exit tests/cases/rtl_merged_register/odb.tcl > build/rtl_case/$variant/odb.log
done
