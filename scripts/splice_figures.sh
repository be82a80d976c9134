#!/bin/sh
# The splicer's figures under traffic: the splice run at seeds 1 to 8 with
# the claim monitor, one line a seed. Exits 1 if a run gives no figures.
# usage: splice_figures.sh OUT_DIR [SEEDS]
out=$1
seeds=${2:-"1 2 3 4 5 6 7 8"}
mkdir -p "$out"
status=0
for seed in $seeds; do
    log=$out/splice_$seed.log
    $SIMULATE -f tb/bench.f sim/splice_monitor.sv --timescale 1ns/1ps --top pleat_umq_tb --top splice_monitor \
        --seed "$seed" +seed="$seed" +test=splice > "$log" 2>&1
    verdict=$(tail -n 2 "$log" | grep -o 'BENCH [A-Z]*' | head -n 1)
    share=$(grep '^SPLICE claims' "$log" | sed 's/^SPLICE //')
    head_steps=$(grep '^FIGURE splice_traffic_tombstones_per_search' "$log" | cut -d' ' -f3)
    inner_steps=$(grep '^FIGURE inner_splice_traffic_tombstones_per_search' "$log" | cut -d' ' -f3)
    if [ -z "$verdict" ] || [ -z "$share" ] || [ -z "$head_steps" ] || [ -z "$inner_steps" ]; then
        echo "seed $seed: figures missing in $log"
        status=1
        continue
    fi
    echo "seed $seed: $verdict; $share; tombstones per chain search $head_steps (head splices) $inner_steps (inner splices)"
done
exit $status
