#!/bin/bash
# Solver unit runs against the model: run.sh [SEED ...]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${CFR_UNITS_DIR:-$root/build/units}/solver

for seed in ${@:-1 2 3 4}; do
    mkdir -p "$work/$seed"
    echo "solver: seed $seed, 3000 clusters"
    python3 "$here/gen_vectors.py" "$seed" 3000 "$work/$seed"
    "$root/tools/unit_sim.sh" tb_solver "$seed" +dir="$work/$seed" +xpad +flush \
        "$root/rtl/cfr_tables_pkg.sv" "$root/rtl/cfr_clock_gate.sv" "$here/icg_model.sv" \
        "$root/rtl/cfr_complex_mac.sv" "$root/rtl/cfr_solver_sine.sv" "$root/rtl/cfr_solver_excess.sv" \
        "$root/rtl/cfr_solver.sv" "$here/tb_solver.sv"
done
echo "solver: all runs passed"
