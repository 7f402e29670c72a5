#!/usr/bin/env bash
# Placed cells by class at both levels

set -u
build=${CELL_CLASSES_BUILD:?}
out=${CELL_CLASSES_OUT:?}
threads=${THREADS:-4}
stages=${CELL_CLASSES_STAGES:-1_floorplan 2_pdn 3_gplace 4_place 5_cts 6_route 6_eco 7_finish}
platform=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef

rm -rf "$out"
mkdir -p "$out"
status=0
for level in ${CELL_CLASSES_LEVELS:-trg_lane lluta_trg}; do
  # Read the level's macros, and the partition's routed view at a top
  if ! macros=$(tclsh scripts/level_macros.tcl $level); then
    echo "cell-classes: FAIL no macros for $level"
    status=1
    continue
  fi
  lefs="$platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef"
  for macro in $macros; do
    lefs="$lefs $sram/$macro.lef"
  done
  if [ $level != trg_lane ]; then
    lefs="$lefs $build/trg_lane/final/views/trg_lane.lef"
  fi
  echo "cell-classes: $level: reading $(echo $stages | wc -w) stages of $build/$level"

  # Write each stage's cells, one session a stage
  # A stage folder below another, such as change/NAME, gives its tables a
  # name with _ for /.
  export CLASSES_LEVEL=$level CLASSES_LEFS="$(echo $lefs)" CLASSES_FAULT=${CELL_CLASSES_FAULT:-}
  for stage in $stages; do echo "$stage ${stage//\//_}"; done | xargs -P "$threads" -L 1 sh -c \
    "CLASSES_STAGE=\$0 CLASSES_DEF=$build/$level/\$0/$level.def CLASSES_OUT=$out/$level.\$1.tsv \
     openroad -no_init -no_splash -threads 1 -exit scripts/cell_classes.tcl > $out/$level.\$1.log 2>&1"
  for stage in $stages; do
    grep -h '^cell-classes:' "$out/$level.${stage//\//_}.log"
  done

  # Classify them against the synthesized netlist
  arguments=()
  for stage in $stages; do
    arguments+=(--stage "$stage=$out/$level.${stage//\//_}.tsv")
  done
  python3 scripts/cell_classes.py --level $level --netlist "$build/synth/$level/synth.v" "${arguments[@]}" \
    --out "$out" || status=1
done
if [ $status -eq 0 ]; then
  echo "cell-classes: PASS"
else
  echo "cell-classes: FAIL"
fi
exit $status
