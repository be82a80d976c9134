# hdr_valid moved from the west edge to the east edge
/^DIEAREA/ { die_right = $7 }
/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && /^ *- hdr_valid / { moving = 1 }
in_pins && /^ *- / && !/^ *- hdr_valid / { moving = 0 }
moving && /PLACED/ {
    for (i = 1; i <= NF; i++) {
        if ($i == "PLACED" || $i == "FIXED") {
            $(i + 2) = die_right
        }
    }
}
{ print }
