#!/bin/bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 LIST SCRATCH [NAME ...]" >&2
  exit 2
fi

list=$1
scratch=$2
shift 2
repo=$(cd "$(dirname "$0")/.." && pwd)
seeds=${UNIT_SEEDS:-1 2 3}

if [ ! -f "$list" ]; then
  echo "no mutant list $list" >&2
  exit 2
fi

names=$(grep -v '^#' "$list" | awk 'NF { print $1 }' | awk '!seen[$0]++')
if [ $# -gt 0 ]; then
  names="$*"
fi

mkdir -p "$scratch"
summary=$scratch/summary.txt
: > "$summary"
status=0

# Run one bench on a tree and print caught, passes or error.
run_bench() {
  local tree=$1 bench=$2 log_prefix=$3
  local verdict=passes seconds start
  start=$(date +%s.%N)
  make -s -k -C "$repo" "unit-$bench-bench" UNIT_TREE="$tree" UNIT_BUILD="$tree/build" UNIT_SEEDS="$seeds" \
    > "$tree/build/$bench.make.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  for seed in $seeds; do
    log=$tree/build/${log_prefix}_s$seed.log
    if [ ! -f "$log" ]; then
      verdict=error
    elif grep -q '^BENCH FAIL' "$log"; then
      [ "$verdict" = error ] || verdict=caught
    elif ! grep -qx 'BENCH PASS' "$log"; then
      verdict=error
    fi
  done
  printf '%s %.1f' "$verdict" "$seconds"
}

for name in $names; do
  tree=$scratch/$name
  rm -rf "$tree"
  mkdir -p "$tree/build" "$tree/tb" "$tree/tests"
  cp -r "$repo/rtl" "$tree/rtl"
  cp -r "$repo/tb/unit" "$tree/tb/unit"
  cp -r "$repo/tests/models" "$tree/tests/models"

  # All edits of one file go into one sed call, so line numbers are those of
  # the original file.
  files=$(grep -v '^#' "$list" | awk -v name="$name" '$1 == name { print $2 }' | sort -u)
  if [ -z "$files" ]; then
    echo "$name: not in $list" >&2
    status=2
    continue
  fi
  applied=yes
  for file in $files; do
    args=()
    while IFS= read -r command; do
      args+=(-e "$command")
    done < <(grep -v '^#' "$list" | awk -v name="$name" -v file="$file" \
               '$1 == name && $2 == file { sub(/^[^ ]+ +[^ ]+ /, ""); print }')
    cp "$tree/$file" "$tree/build/original.sv"
    sed -i "${args[@]}" "$tree/$file"
    if cmp -s "$tree/$file" "$tree/build/original.sv"; then
      echo "$name: the edit of $file changed nothing" >&2
      applied=no
    fi
    diff -u "$tree/build/original.sv" "$tree/$file" >> "$tree/build/mutant.diff"
  done
  if [ $applied = no ]; then
    status=2
    printf '%-34s not applied\n' "$name" | tee -a "$summary"
    continue
  fi

  frame=$(run_bench "$tree" frame frame_ctrl)
  ingress=$(run_bench "$tree" ingress slice_ingress)
  printf '%-34s frame %-16s ingress %s\n' "$name" "$frame" "$ingress" | tee -a "$summary"
  case "$frame $ingress" in
    *error*) status=2 ;;
  esac
done

exit $status
