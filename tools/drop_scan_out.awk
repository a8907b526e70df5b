/^module rfpm[ (]/ {
    header = 1
    text = ""
}

header {
    text = text $0 "\n"
    if (!/;/) {
        next
    }
    header = 0
    gsub(/[ \t\n]*\\?scan_out[ \t\n]*,/, "", text)
    gsub(/,[ \t\n]*\\?scan_out[ \t\n]*\)/, ")", text)
    printf "%s", text
    next
}

/^[ \t]*output[ \t]*(\[[0-9]+:[0-9]+\])?[ \t]*\\?scan_out[ \t]*;/ {
    sub(/output/, "wire")
    declared++
}

{
    print
}

END {
    if (declared != 1) {
        print "drop_scan_out: scan_out is declared " declared + 0 " times as an output of rfpm" > "/dev/stderr"
        exit 1
    }
}
