#!/usr/bin/env bash
# Order buffer depth run of the chip testbench in Verilator, at ORDER_DEPTH 2 and 8
set -euo pipefail
ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
BUILD="${BUILD:-$ROOT/build/unit-order}"
KIT="$PDK_ROOT/ihp-sg13g2/libs.ref"
PAD_MODELS="${PAD_MODELS:-$ROOT/build/models/io_models.v}"
PYTHON="${PYTHON_EXE:-python3}"

mode=rtl
case "${1:-}" in
  "") ;;
  --mutant) mode=mutant ;;
  *) echo "usage: $0 [--mutant]"; exit 2 ;;
esac

# Round-start sample inverted
# With --mutant the run must fail on the ORDER_FORCED check at every depth.
ORDER_BUFFER="$ROOT/rtl/order_buffer.sv"
if [[ $mode == mutant ]]; then
  mkdir -p "$BUILD/mutant"
  ORDER_BUFFER="$BUILD/mutant/order_buffer.sv"
  sed 's/end else if (head_sample) begin/end else if (!(head_sample)) begin/' \
    "$ROOT/rtl/order_buffer.sv" > "$ORDER_BUFFER"
  changed=$(diff "$ROOT/rtl/order_buffer.sv" "$ORDER_BUFFER" | grep -c '^>' || true)
  if [[ $changed -ne 1 ]]; then
    echo "FAIL order_depth mutant: $changed lines changed in the copy of order_buffer.sv, expected 1"
    exit 1
  fi
fi

RTL=$(ls "$ROOT"/rtl/*.sv | grep -v -e '/tdc_corner.sv$' -e '/katydid_top.sv$' -e '/order_buffer.sv$')
failed=0

for depth in 2 8; do
  out="$BUILD/$mode-$depth"
  mkdir -p "$out"

  # Chip top and vectors for this depth
  sed "s/katydid_core u_core (/katydid_core #(.ORDER_DEPTH($depth)) u_core (/" \
    "$ROOT/rtl/katydid_top.sv" > "$out/katydid_top.sv"
  if ! grep -q "#(.ORDER_DEPTH($depth)) u_core" "$out/katydid_top.sv"; then
    echo "FAIL order_depth: no core instance to set ORDER_DEPTH on in katydid_top.sv"
    exit 1
  fi

  # The committed vectors must be those that the model writes now
  "$PYTHON" "$ROOT/tests/unit/make_order_depth.py" --depth "$depth" --out "$out/order_depth_$depth.hex" \
    || { echo "FAIL order_depth $depth: vectors"; exit 1; }
  if ! cmp -s "$out/order_depth_$depth.hex" "$ROOT/tests/cases/order_depth_$depth.hex"; then
    echo "FAIL order_depth $depth: tests/cases/order_depth_$depth.hex differs from the model's vectors"
    exit 1
  fi

  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    -DFUNCTIONAL --top-module katydid_tb --Mdir "$out/obj" -o katydid_tb \
    "$ROOT/tb/katydid_tb.sv" "$ROOT/corner/tdc_corner_model.sv" $RTL "$ORDER_BUFFER" "$out/katydid_top.sv" \
    "$PAD_MODELS" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL order_depth $depth: build"; exit 1; }

  # The bench reads tests/cases/ from its working directory
  (cd "$ROOT" && "$out/obj/katydid_tb" +test=order_depth_$depth) > "$out/run.log" 2>&1 || true
  cat "$out/run.log"

  if [[ $mode == rtl ]]; then
    if grep -q '^BENCH PASS' "$out/run.log"; then
      echo "PASS order_depth at ORDER_DEPTH $depth"
    else
      echo "FAIL order_depth at ORDER_DEPTH $depth"
      failed=1
    fi
  else
    if grep -q '^BENCH FAIL slice [0-5] sent [0-9]* records ahead of an older one, ORDER_FORCED rose by' "$out/run.log"; then
      echo "PASS order_depth mutant caught at ORDER_DEPTH $depth"
    else
      echo "FAIL order_depth mutant not caught by the ORDER_FORCED check at ORDER_DEPTH $depth"
      failed=1
    fi
  fi
done

exit $failed
