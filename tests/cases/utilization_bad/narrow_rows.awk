# Narrow the core to 60% of its width
# Each row keeps 60% of its sites and moves west in proportion, so the same cells and macros stand on a smaller core.
/^ROW / {
    $4 = int($4 * 0.6 / 54) * 54
    for (i = 1; i < NF; i++) {
        if ($i == "DO") {
            $(i + 1) = int($(i + 1) * 0.6)
        }
    }
}
{ print }
