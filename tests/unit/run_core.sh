#!/usr/bin/env bash
# Core smoke test in Verilator on the kit's pad, cell and SRAM models
set -euo pipefail
ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
BUILD="${BUILD:-$ROOT/build/core/smoke}"
KIT="$PDK_ROOT/ihp-sg13g2/libs.ref"
PAD_MODELS="${PAD_MODELS:-$ROOT/build/models/io_models.v}"
mkdir -p "$BUILD"

RTL=$(ls "$ROOT"/rtl/*.sv | grep -v '/tdc_corner.sv$')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module core_smoke_tb --Mdir "$BUILD/obj" -o core_smoke \
  "$ROOT/tests/unit/core_smoke_tb.sv" "$ROOT/corner/tdc_corner_model.sv" $RTL \
  "$PAD_MODELS" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

"$BUILD/obj/core_smoke" | tee "$BUILD/run.log"
grep -q '^PASS' "$BUILD/run.log"
