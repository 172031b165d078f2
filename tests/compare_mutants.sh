#!/usr/bin/env bash
# A mutant of the node address compare is caught when one of the runs two_nodes and no_node fails.
# Another list of mutants, a name and the new line on each line, can be given as the argument.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
# A patched copy of the sources (MUTANT_SOURCES, with rtl/ and tb/) can stand in for the
# repository's, with a work folder of its own (MUTANT_WORK).
sources=${MUTANT_SOURCES:-$root}
work=${MUTANT_WORK:-$root/build/compare_mutants}
node=rtl/pcl_ring_node.sv
original='addressed <= in_data == node_address;'
runs='test=two_nodes,seed=6 test=no_node,seed=7'
make=${MAKE:-make}

default_list() {
  cat <<'EOF'
bit-7-ignored     addressed <= in_data[6:0] == node_address[6:0];
bit-0-ignored     addressed <= in_data[7:1] == node_address[7:1];
bit-4-ignored     addressed <= {in_data[7:5], in_data[3:0]} == {node_address[7:5], node_address[3:0]};
bit-2-inverted    addressed <= in_data == (node_address ^ 8'h04);
strap-rotated     addressed <= in_data == {node_address[6:0], node_address[7]};
constant-01       addressed <= in_data == 8'h01;
not-equal         addressed <= in_data != node_address;
stuck-1           addressed <= 1'b1;
stuck-0           addressed <= 1'b0;
EOF
}

if [ $# -gt 0 ]; then
  list=$(cat "$1") || exit 1
else
  list=$(default_list)
fi

if [ "$(grep -cF "$original" "$sources/$node" 2>/dev/null)" != 1 ]; then
  echo "compare mutants: FAIL, $sources/$node is missing or does not hold the compare once"
  exit 1
fi

# runs the two runs on a bench built from SOURCES into DIR, and prints caught or survived
judge() {
  local sources=$1 dir=$2 log=$2/runs.log
  mkdir -p "$dir"
  if ! "$make" -C "$root" --no-print-directory bench-build BENCH_SRC="$sources" \
       BENCH_DIR="$dir" < /dev/null > "$dir/make.log" 2>&1; then
    echo "error, no build ($dir/make.log)"
    return 2
  fi
  "$make" -C "$root" --no-print-directory bench BENCH_SRC="$sources" BENCH_DIR="$dir" \
    BENCH_RUNS="$runs" < /dev/null > "$log" 2>&1
  local passed failed
  passed=$(grep -cE '^test=[^ ]+ +pass ' "$log")
  failed=$(grep -E '^test=[^ ]+ +FAIL ' "$log" | awk '{print $1}' | tr '\n' ' ')
  if [ -n "$failed" ]; then
    echo "caught by ${failed% }"
    return 0
  fi
  if [ "$passed" = 2 ]; then
    echo "survived"
    return 1
  fi
  echo "error, no run result ($log)"
  return 2
}

status=0
mkdir -p "$work"

# the unchanged bench is the one that make bench builds, or one of the copy's own
if [ "$sources" = "$root" ]; then
  verdict=$(judge "$root" "$root/build/bench")
else
  verdict=$(judge "$sources" "$work/unchanged")
fi
if [ "$verdict" != survived ]; then
  echo "compare mutants: FAIL, the unchanged bench did not pass: $verdict"
  exit 1
fi
echo "unchanged: both runs pass"

count=0
while read -r name line; do
  case $name in ''|'#'*) continue ;; esac
  count=$((count + 1))
  copy=$work/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp -r "$sources/rtl" "$sources/tb" "$copy/" || exit 1
  if ! ORIGINAL=$original MUTANT=$line python3 - "$copy/$node" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
mutant = text.replace(os.environ["ORIGINAL"], os.environ["MUTANT"], 1)
if mutant == text:
    sys.exit(1)
open(path, "w").write(mutant)
EOF
  then
    printf '%-18s error, the mutant changes nothing\n' "$name"
    status=1
    continue
  fi
  verdict=$(judge "$copy" "$copy/bench")
  result=$?
  printf '%-18s %s\n' "$name" "$verdict"
  [ $result -eq 0 ] || status=1
  rm -rf "$copy/bench/obj"
done <<< "$list"

if [ $count -eq 0 ]; then
  echo "compare mutants: FAIL, no mutant in the list"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "compare mutants: $count of $count caught"
else
  echo "compare mutants: FAIL"
fi
exit $status
