#!/usr/bin/env bash
set -euo pipefail

# BUILD AREA
repository=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repository/build/rtl_control}
threads=${THREADS:-4}
rtl=$repository/rtl
tests=$repository/tests/unit_control
cells=$repository/tests/unit/cells
mkdir -p "$build"

verilate() {
  local top=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" -O2 \
    --top-module "$top" -Mdir "$build/obj_$top" "$@" > "$build/$top.build.log" 2>&1 \
    || { echo "FAIL $top: build, see $build/$top.build.log"; exit 1; }
}

run() {
  local top=$1
  shift
  timeout 1800 "$build/obj_$top/V$top" "$@" > "$build/$top.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$build/$top.log" || true
  grep -q "^PASS $top" "$build/$top.log" || { echo "FAIL $top, see $build/$top.log"; exit 1; }
}

# ALLOCATOR
python3 "$tests/allocator_vectors.py" "$build/allocator_vectors.txt"
verilate allocator_test "$rtl/prp_allocator.sv" "$tests/allocator_test.sv"
run allocator_test "+vectors=$build/allocator_vectors.txt"

# RING NODE AND REGISTER BRIDGE
verilate ring_test "$rtl/prp_ring_node.sv" "$rtl/prp_csr.sv" "$rtl/prp_sync.sv" "$tests/ring_test.sv"
run ring_test

# WHOLE TOP
verilate top_smoke_test "$rtl"/*.sv "$rtl"/models/*.sv "$cells"/*.sv "$tests/top_smoke_test.sv"
run top_smoke_test
