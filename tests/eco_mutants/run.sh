#!/bin/bash
# Bench of the patched copy on hand-made mutants of the dropped-write logic; fails if one survives
# Run from the checkout's root after make eco-src, with patches as arguments or none for every patch here.
# MUTANT_DESIGN and MUTANT_PERIOD_NS name a speed grade's design file and clock (grade/design.json, 0.769).
set -uo pipefail

source_dir=${ECO_SRC:-build/eco-src}
out_dir=${MUTANT_OUT:-build/eco-mutants}
design=${MUTANT_DESIGN:-eco/design.json}
period_ns=${MUTANT_PERIOD_NS:-0.833}
run_seconds=300

if [ ! -f "$source_dir/applied" ]; then
  echo "no patched copy in $source_dir (make eco-src)"
  exit 1
fi
if [ $# -gt 0 ]; then
  mutants=("$@")
else
  mutants=(tests/eco_mutants/*.patch)
fi

mkdir -p "$out_dir"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design \
  > "$out_dir/runs.txt" || exit 1
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $design) || exit 1

# Builds the bench on the RTL in $1/rtl, as sign-off builds it
build_bench() {
  local folder=$1
  local rtl_files
  rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design \
    | sed "s|$source_dir/rtl/|$folder/rtl/|g")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
    --x-initial unique --x-assign unique --top-module ldpc_decoder_tb \
    -Mdir "$folder/obj" -o bench $rtl_files $bench_files > "$folder/build.log" 2>&1
}

# Runs every run of the design file and prints each that fails, with its first failing line
failures() {
  local folder=$1
  local number=0
  local plusargs log result code
  while read -r plusargs; do
    number=$((number + 1))
    log="$folder/run$number.log"
    code=0
    timeout $run_seconds "$folder/obj/bench" $plusargs +period_ns=$period_ns > "$log" 2>&1 || code=$?
    result=$(grep -m 1 'BENCH FAIL' "$log" || grep -v '^- ' "$log" | tail -n 1)
    if [ $code -eq 124 ]; then
      echo "  $plusargs: no end within $run_seconds s"
    elif [ "$result" != "BENCH PASS" ] || [ $code -ne 0 ]; then
      echo "  $plusargs: exit $code, $result"
    fi
  done < "$out_dir/runs.txt"
}

# Unchanged copy first, on which every run must pass
baseline="$out_dir/baseline"
rm -rf "$baseline" && mkdir -p "$baseline" && cp -r "$source_dir/rtl" "$baseline/"
if ! build_bench "$baseline"; then
  rm -rf "$baseline/obj"
  echo "the bench does not build on $source_dir (see $baseline/build.log)"
  exit 1
fi
failure=$(failures "$baseline")
rm -rf "$baseline/obj"
if [ -n "$failure" ]; then
  echo "the unchanged copy fails:"
  echo "$failure"
  exit 1
fi
echo "unchanged copy: every run passes"

survivors=0
for patch_file in "${mutants[@]}"; do
  name=$(basename "$patch_file" .patch)
  folder="$out_dir/$name"
  rm -rf "$folder" && mkdir -p "$folder" && cp -r "$source_dir/rtl" "$folder/"
  if ! patch -p1 -s --no-backup-if-mismatch -d "$folder" < "$patch_file"; then
    echo "$name: does not apply"
    survivors=$((survivors + 1))
    continue
  fi
  if ! build_bench "$folder"; then
    rm -rf "$folder/obj"
    echo "$name: does not build (see $folder/build.log)"
    survivors=$((survivors + 1))
    continue
  fi
  failure=$(failures "$folder")
  rm -rf "$folder/obj"
  if [ -n "$failure" ]; then
    echo "$name: caught by $(echo "$failure" | wc -l) runs"
    echo "$failure"
  else
    echo "$name: SURVIVED"
    survivors=$((survivors + 1))
  fi
done

echo "${#mutants[@]} mutants, $survivors not caught"
[ $survivors -eq 0 ]
