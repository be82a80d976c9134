# every row a quarter longer, which stretches the core east and drops utilization to about 38%
/^ROW / {
    for (i = 1; i <= NF; i++) {
        if ($i == "DO") {
            $(i + 1) = int($(i + 1) * 5 / 4)
        }
    }
}
{ print }
