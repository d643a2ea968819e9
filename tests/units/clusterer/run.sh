#!/bin/bash
# Clusterer unit runs against the model
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${CFR_UNITS_DIR:-$root/build/units}/clusterer
mkdir -p "$work"
export PYTHONPATH=$root/model

for offset in 0 32; do
    for run in "directed 1" "random 1" "random 2"; do
        set -- $run
        stem=$work/$1_${offset}_$2
        python3 "$here/make_vectors.py" "$offset" "$1" "$2" "$stem"
        "$root/tools/unit_sim.sh" tb_clusterer "$2" -G WINDOW_OFFSET="$offset" -G STEM=\""$stem"\" \
            "$root/rtl/cfr_clock_gate.sv" "$root/tests/units/solver/icg_model.sv" \
            "$root/rtl/cfr_clusterer.sv" "$here/tb_clusterer.sv"
    done
done
echo "clusterer: all runs passed"
