#!/usr/bin/env bash
# Each mutant names the line that it replaces by a key below and gives the new text, in which \n
# breaks the line. Another list of the same form can be given as the argument.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
base=${MUTANT_SOURCES:-$root}
work=${MUTANT_WORK:-$root/build/hold_mutants}
node=rtl/pcl_ring_node.sv
runs='test=hold,seed=8 test=hold_resets,seed=9'
make=${MAKE:-make}

export LINE_load="hold_copies <= frame_data[1] & ~frame_data[2] & ~frame_data[3];"
export LINE_write="assign control_write = write_accept & (register_address == CONTROL_ADDRESS);"
export LINE_enable="assign copy_enable = copy_request_sync & ~snapshot_acknowledge & ~hold_copies;"
export LINE_read="CONTROL_ADDRESS: read_value = {6'd0, hold_copies, status_copy[2]};"
export LINE_reset="hold_copies <= 1'b0;"
export LINE_id="localparam logic [7:0] ID_VALUE = 8'hC6;"

default_list() {
  cat <<'LIST'
bits-3-2-ignored   load    hold_copies <= frame_data[1];
bit-3-ignored      load    hold_copies <= frame_data[1] & ~frame_data[2];
bit-2-ignored      load    hold_copies <= frame_data[1] & ~frame_data[3];
from-bit-0         load    hold_copies <= frame_data[0] & ~frame_data[2] & ~frame_data[3];
every-write        write   assign control_write = write_accept;
busy-refused       write   assign control_write = answer & core_write & (register_address == CONTROL_ADDRESS);
busy-only          write   assign control_write = answer & core_write & core_running & (register_address == CONTROL_ADDRESS);
refused-only       write   assign control_write = answer & core_write & ~write_in_flight & (register_address == CONTROL_ADDRESS);
errors-address     write   assign control_write = write_accept & (register_address == ERRORS_ADDRESS);
hold-ignored       enable  assign copy_enable = copy_request_sync & ~snapshot_acknowledge;
hold-inverted      enable  assign copy_enable = copy_request_sync & ~snapshot_acknowledge & hold_copies;
read-stuck-0       read    CONTROL_ADDRESS: read_value = {6'd0, 1'b0, status_copy[2]};
read-from-errors   read    CONTROL_ADDRESS: read_value = {6'd0, core_reset_access, status_copy[2]};
read-from-status   read    CONTROL_ADDRESS: read_value = {6'd0, status_copy[1], status_copy[2]};
no-reset           reset   hold_copies <= hold_copies;
core-reset         load    hold_copies <= frame_data[1] & ~frame_data[2] & ~frame_data[3];\n    else if (!core_running)\n      hold_copies <= 1'b0;
id-c5              id      localparam logic [7:0] ID_VALUE = 8'hC5;
id-c7              id      localparam logic [7:0] ID_VALUE = 8'hC7;
id-c4              id      localparam logic [7:0] ID_VALUE = 8'hC4;
id-46              id      localparam logic [7:0] ID_VALUE = 8'h46;
LIST
}

if [ $# -gt 0 ]; then
  list=$(cat "$1") || exit 1
else
  list=$(default_list)
fi

if [ ! -f "$base/$node" ]; then
  echo "hold mutants: FAIL, $base/$node is missing"
  exit 1
fi

# every line that a mutant replaces must stand exactly once in the patched node
for key in load write enable read reset id; do
  original=LINE_$key
  found=$(grep -cF -- "${!original}" "$base/$node")
  if [ "$found" != 1 ]; then
    echo "hold mutants: FAIL, the $key line is found $found times in $base/$node: ${!original}"
    exit 1
  fi
done

# builds the bench from SOURCES into DIR, runs the hold runs, and prints caught or survived
judge() {
  local sources=$1 dir=$2 log=$2/runs.log
  mkdir -p "$dir"
  if ! "$make" -C "$root" --no-print-directory bench-build BENCH_SRC="$sources" \
       BENCH_DIR="$dir" SIM_THREADS="${SIM_THREADS:-2}" < /dev/null > "$dir/make.log" 2>&1; then
    rm -rf "$dir/obj"
    echo "error, no build ($dir/make.log)"
    return 2
  fi
  rm -rf "$dir/obj"
  "$make" -C "$root" --no-print-directory bench BENCH_SRC="$sources" BENCH_DIR="$dir" \
    BENCH_RUNS="$runs" < /dev/null > "$log" 2>&1
  local passed failed total
  total=$(echo $runs | wc -w)
  passed=$(grep -cE '^test=[^ ]+ +pass ' "$log")
  failed=$(grep -E '^test=[^ ]+ +FAIL ' "$log" | awk '{print $1}' | tr '\n' ' ')
  if [ -n "$failed" ]; then
    echo "caught by ${failed% }"
    return 0
  fi
  if [ "$passed" = "$total" ]; then
    echo "survived"
    return 1
  fi
  echo "error, no run result ($log)"
  return 2
}

status=0
mkdir -p "$work"

verdict=$(judge "$base" "$work/unchanged")
if [ "$verdict" != survived ]; then
  echo "hold mutants: FAIL, the unchanged sources did not pass: $verdict"
  exit 1
fi
echo "unchanged: both runs pass"

# Each mutant is written into a copy first, then up to HOLD_JOBS copies are built and run at once.
jobs=${HOLD_JOBS:-3}
count=0
caught=0
names=()
while read -r name key line; do
  case $name in ''|'#'*) continue ;; esac
  count=$((count + 1))
  copy=$work/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp -r "$base/rtl" "$base/tb" "$copy/" || exit 1
  if ! KEY=$key MUTANT=$line python3 - "$copy/$node" <<'PY'
import os, sys
path = sys.argv[1]
original = os.environ.get("LINE_" + os.environ["KEY"])
if original is None:
    sys.exit(1)
text = open(path).read()
mutant = os.environ["MUTANT"].replace("\\n", "\n")
if text.count(original) != 1 or mutant == original:
    sys.exit(1)
open(path, "w").write(text.replace(original, mutant))
PY
  then
    printf '%-18s error, key %s unknown or the mutant changes nothing\n' "$name" "$key"
    status=1
    continue
  fi
  names+=("$name")
done <<< "$list"

for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  copy=$work/$name
  ( verdict=$(judge "$copy" "$copy/bench"); echo $? > "$copy/status"; echo "$verdict" > "$copy/verdict" ) &
done
wait

for name in "${names[@]}"; do
  copy=$work/$name
  result=$(cat "$copy/status" 2>/dev/null || echo 2)
  printf '%-18s %s\n' "$name" "$(cat "$copy/verdict" 2>/dev/null || echo 'error, no verdict')"
  if [ "$result" -eq 0 ]; then
    caught=$((caught + 1))
  else
    status=1
  fi
done

if [ $count -eq 0 ]; then
  echo "hold mutants: FAIL, no mutant in the list"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "hold mutants: $caught of $count caught"
else
  echo "hold mutants: FAIL, $caught of $count caught"
fi
exit $status
