NF == 3 && $1 ~ /^[0-9]+$/ && $3 ~ /^(sg13g2|RM)_/ {
    kind = "logic"
    if ($3 ~ /^RM_/) kind = "macro"
    else if ($3 ~ /^sg13g2_s?df/) kind = "flop"
    else if ($3 ~ /^sg13g2_dl[hl]/) kind = "latch"
    else if ($3 ~ /^sg13g2_tie/) kind = "tie"
    else if ($3 ~ /^sg13g2_(buf|dlygate)/) kind = "buffer"
    else if ($3 ~ /^sg13g2_s?lgcp/) kind = "clock_gate"
    count[kind] += $1
    area[kind] += $2
    total_count += $1
    total_area += $2
}

END {
    printf "%-12s %8s %14s\n", "kind", "cells", "area_um2"
    split("logic flop latch tie buffer clock_gate macro", order, " ")
    for (i = 1; i <= 7; i++) {
        printf "%-12s %8d %14.1f\n", order[i], count[order[i]], area[order[i]]
    }
    printf "%-12s %8d %14.1f\n", "total", total_count, total_area
}
