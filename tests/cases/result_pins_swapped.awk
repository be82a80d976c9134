# res_data[0] and res_data[1] trade places on the north edge
/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && /^ *- / { pin = $2 }
in_pins && /PLACED/ && (pin == "res_data[0]" || pin == "res_data[1]") {
    for (i = 1; i <= NF; i++) {
        if ($i == "PLACED" || $i == "FIXED") {
            x[pin] = $(i + 2)
            line[pin] = NR
        }
    }
}
{ text[NR] = $0 }
END {
    for (n = 1; n <= NR; n++) {
        out = text[n]
        if (n == line["res_data[0]"]) { sub("\\( " x["res_data[0]"] " ", "( " x["res_data[1]"] " ", out) }
        if (n == line["res_data[1]"]) { sub("\\( " x["res_data[1]"] " ", "( " x["res_data[0]"] " ", out) }
        print out
    }
}
