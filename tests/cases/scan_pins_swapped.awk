# scan_en moved from the head of the scan pins to the east end of the south edge
/^DIEAREA/ { die_right = $7 }
/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && /^ *- scan_en / { moving = 1 }
in_pins && /^ *- / && !/^ *- scan_en / { moving = 0 }
moving && /PLACED/ {
    for (i = 1; i <= NF; i++) {
        if ($i == "PLACED" || $i == "FIXED") {
            $(i + 2) = int(die_right * 0.99)
        }
    }
}
{ print }
