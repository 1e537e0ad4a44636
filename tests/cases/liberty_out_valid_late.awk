# ==============================================================================
#  liberty_out_valid_late.awk    block Liberty with out_valid 0.1 ns late
# ==============================================================================

/^    (pin|bus)\(/ {
    inside = ($0 ~ /pin\("out_valid"\)/)
}
/timing_type :/ {
    clocked = inside && ($0 ~ /rising_edge/)
}
/^ *[a-z_]+\([a-z_0-9]+\) *\{/ {
    delay = clocked && ($0 ~ /^ *cell_(rise|fall)\(/)
}
delay && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    shifted = ""
    for (item = 1; item <= count; item++) {
        shifted = shifted (item > 1 ? ", " : "") sprintf("%.5f", numbers[item] + 0.1)
    }
    sub(/"[^"]*"/, "\"" shifted "\"")
    delay = 0
}
{
    print
}
