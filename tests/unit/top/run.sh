#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
mkdir -p "$build"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_engine -Mdir "$build" \
  "$root/models/hif_sram_fault_pkg.sv" \
  "$root/models/fakeram7_256x256.sv" \
  "$root/rtl/common/hif_clock_gate.sv" \
  "$root/rtl/macros/hif_tm_bank.sv" \
  "$root/rtl/top/hif_ingest.sv" \
  "$root/rtl/top/hif_seq_exponent.sv" \
  "$root/rtl/top/hif_sequencer.sv" \
  "$root/rtl/top/hif_tm_write.sv" \
  "$root/rtl/top/hif_tm.sv" \
  "$root/rtl/top/hif_top_part_port.sv" \
  "$root/tests/unit/common/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/top/tb_engine_pkg.sv" \
  "$root/tests/unit/top/tb_partition_stub.sv" \
  "$root/tests/unit/top/tb_engine.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

"$build/Vtb_engine" $PLUSARGS
