#!/bin/sh
# The splicer's figures under traffic: the splice and workload runs at seeds
# 1 to 8 side by side with the claim monitor, one line a run. Exits 1 if a run fails,
# drops a claim at a full claim queue or gives no figures.
# usage: splice_figures.sh OUT_DIR [SEEDS]
out=$1
seeds=${2:-"1 2 3 4 5 6 7 8"}
mkdir -p "$out"
status=0
for seed in $seeds; do
    for run in splice workload; do
        $SIMULATE -f tb/bench.f sim/splice_monitor.sv --timescale 1ns/1ps --top pleat_umq_tb --top splice_monitor \
            --seed "$seed" +seed="$seed" +test=$run > "$out/${run}_$seed.log" 2>&1 &
    done
done
wait
for seed in $seeds; do
    for run in splice workload; do
        log=$out/${run}_$seed.log
        verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -n 1)
        claims=$(grep '^SPLICE claims' "$log" | sed 's/^SPLICE //')
        rewrites=$(grep '^SPLICE rewrites' "$log" | sed 's/^SPLICE //')
        if [ $run = splice ]; then
            head_steps=$(grep '^FIGURE splice_traffic_tombstones_per_search' "$log" | cut -d' ' -f3)
            inner_steps=$(grep '^FIGURE inner_splice_traffic_tombstones_per_search' "$log" | cut -d' ' -f3)
            steps="$head_steps (head splices) $inner_steps (inner splices)"
        else
            head_steps=$(grep '^FIGURE tombstones_stepped_per_search' "$log" | cut -d' ' -f3)
            inner_steps=-
            steps=$head_steps
        fi
        if [ -z "$verdict" ] || [ -z "$claims" ] || [ -z "$rewrites" ] || [ -z "$head_steps" ] || [ -z "$inner_steps" ]; then
            echo "$run seed $seed: figures missing in $log"
            status=1
            continue
        fi
        [ "$verdict" = "BENCH PASS" ] || status=1
        echo "$claims" | grep -q 'dropped at a full queue 0 ' || status=1
        echo "$run seed $seed: $verdict; $claims; $rewrites; tombstones per chain search $steps"
    done
done
exit $status
