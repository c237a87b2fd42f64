#!/bin/bash
# Unit benches of the ingress, registers, crossing bus and clocks
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/infra
seeds=${SEEDS:-8}
threads=${THREADS:-4}
mkdir -p "$build"

common="rtl/nrx_pkg.sv rtl/nrx_sync.sv rtl/nrx_reset_sync.sv rtl/nrx_clock_gate.sv rtl/nrx_crg.sv tests/unit/infra/icg_model.sv"
declare -A sources=(
  [txrd]="rtl/nrx_txrd.sv"
  [crg]=""
  [ing]="rtl/nrx_regfile_64x64.sv rtl/macros/fakeregfile_64x64.v rtl/nrx_ing.sv"
  [regs]="rtl/nrx_regs.sv"
)
declare -A runs=([txrd]=1 [crg]=1 [ing]=$seeds [regs]=$seeds)

passed=0
failed=0
for bench in txrd crg ing regs; do
  # build the bench
  echo "infra: building tb_$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      -Mdir "$build/$bench" --top-module "tb_$bench" -o tb \
      "tests/unit/infra/tb_$bench.sv" $common ${sources[$bench]} > "$build/$bench.build.log" 2>&1; then
    tail -20 "$build/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  # run it over its seeds
  for seed in $(seq 1 "${runs[$bench]}"); do
    log="$build/$bench.$seed.log"
    if "$build/$bench/tb" +seed="$seed" > "$log" 2>&1 && grep -q "^1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
      echo "infra: tb_$bench seed $seed passed ($(grep -E "^(ing|regs|crg|txrd): [0-9a-z]" "$log" | tail -1))"
    else
      failed=$((failed + 1))
      echo "infra: tb_$bench seed $seed FAILED"
      grep -E "ps:|Fatal" "$log" | head -10
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
