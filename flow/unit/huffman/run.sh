#!/bin/sh
# Huffman decoder unit run
set -e
unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../../.." && pwd)
work=$root/build/unit_huffman
results=$work/results/ihp-sg13g2/huffman_unit/base

# Let repair resize buffers and inverters, which have no footprint in the
# kit's Liberty, so the platform's footprint rule would keep them at size 1.
overrides="MATCH_CELL_FOOTPRINT=0"

echo "Running synthesis, floorplan and placement"
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$unit/config.mk" $overrides place

echo "Repairing setup on the placed design"
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$unit/config.mk" $overrides do-3_6_place_repair_timing

export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
export UNIT_DIR=$unit
for stage in 3_place 3_6_place_repair_timing; do
    echo "Reporting setup of $stage"
    export PLACED_DB=$results/$stage.odb
    openroad -no_init -threads 4 -exit "$unit/report.tcl" > "$work/$stage.rpt"
    grep -E "worst slack|tns|Design area" "$work/$stage.rpt"
done
