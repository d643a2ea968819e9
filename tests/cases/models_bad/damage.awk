# Damage one model
# Drop every arc of m_axis_tdata[0], and add 25 ps to each setup value of s_axis_tdata[5].
/^ *pin\("/ {
    pin = $0
    sub(/^ *pin\("/, "", pin)
    sub(/"\).*$/, "", pin)
    shifting = 0
}

# Skip the timing groups of the dropped output
pin == "m_axis_tdata[0]" && /^ *timing\(\) *\{/ {
    skipping = 1
    depth = 0
}
skipping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth <= 0) {
        skipping = 0
    }
    next
}

# Shift the setup tables of the input
/^ *timing\(\) *\{/ {
    shifting = 0
}
pin == "s_axis_tdata[5]" && /timing_type : setup_rising;/ {
    shifting = 1
}
shifting && match($0, /"[-0-9.,]+"/) {
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    shifted = ""
    for (i = 1; i <= count; i++) {
        shifted = shifted (i > 1 ? "," : "") sprintf("%.2f", values[i] + 25)
    }
    $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
}
{ print }
