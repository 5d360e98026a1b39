#!/bin/sh
# builds and runs one unit test of the engine top in the simulator
# usage: tests/unit/engine/run.sh TEST [plusargs]; BUILD and WALKER may be set, and SEED
# starts every register from a random value
set -e
test_name=${1:?test name}
shift
root=$(cd "$(dirname "$0")/../../.." && pwd)

if [ "$test_name" = all ]; then
  status=0
  mkdir -p "$root/build/unit_engine"
  for test in tb_merge tb_crossing tb_engine tb_reset_load tb_reset_edges tb_reset_events; do
    log="$root/build/unit_engine/$test.log"
    if BUILD= "$0" "$test" "$@" > "$log" 2>&1 && grep -q "^PASS $test" "$log"; then
      grep "^PASS $test" "$log"
    else
      echo "FAIL $test, see $log"
      status=1
    fi
  done
  exit $status
fi

build=${BUILD:-$root/build/unit_engine/$test_name}
walker=${WALKER:-$root/rtl/dtt_walker.sv}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# the package comes first, and a stand-in may take the walker's place
sources="$root/rtl/dtt_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/dtt_pkg.sv$' | tr '\n' ' ')"
if [ "$walker" != "$root/rtl/dtt_walker.sv" ]; then
  sources="$(echo $sources | tr ' ' '\n' | grep -v '/dtt_walker.sv$' | tr '\n' ' ') $walker"
fi

start=""
if [ -n "$SEED" ]; then
  start="+verilator+rand+reset+2 +verilator+seed+$SEED"
fi

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module "$test_name" -Mdir "$build/obj" -o "$test_name" \
  "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_256x32.sv" \
  $sources "$root/tests/unit/engine/$test_name.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
# from the project's root, where a bench finds the cases
cd "$root"
"$build/obj/$test_name" $start "$@"
