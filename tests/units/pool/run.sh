#!/bin/bash
# Pool unit runs against the model, at the largest and smallest pool
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${CFR_UNITS_DIR:-$root/build/units}/pool
mkdir -p "$work"
export PYTHONPATH=$root/model

for run in "1 8" "2 8" "3 4" "4 5"; do
    set -- $run
    stem=$work/pool_$2_$1
    python3 "$here/make_vectors.py" "$1" "$stem" "$2"
    "$root/tools/unit_sim.sh" tb_pool "$1" -G POOL_SIZE="$2" -G STEM=\""$stem"\" \
        "$root/rtl/cfr_pkg.sv" "$root/rtl/cfr_clock_gate.sv" "$root/tests/units/solver/icg_model.sv" \
        "$root/rtl/cfr_pool.sv" "$root/rtl/cfr_pool_generator.sv" "$root/rtl/cfr_pool_tap.sv" \
        "$here/tb_pool.sv"
done
# Check the tap products against the reference, and that a wrong reference fails
tap_files=("$root/rtl/cfr_clock_gate.sv" "$root/tests/units/solver/icg_model.sv" "$root/rtl/cfr_pool_tap.sv" "$here/tb_tap.sv")
echo "running the tap products"
"$root/tools/unit_sim.sh" tb_tap 5 "${tap_files[@]}"
echo "running the tap products against a wrong reference, which must fail"
if "$root/tools/unit_sim.sh" tb_tap 6 -G BAD=1 "${tap_files[@]}" > "$work/tap_bad.log" 2>&1; then
    echo "FAIL tap: a wrong reference passed"
    exit 1
fi
grep -q "FAIL tap: 1 of" "$work/tap_bad.log"
echo "tap: the wrong reference failed as it must"
echo "pool: all runs passed"
