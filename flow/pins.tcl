set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

proc ports {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }
}

# clock and reset at the southwest corner, where the clock spine ends
set corner_pins [concat [ports core_clk] [ports core_rst_n]]
set_io_pin_constraint -pin_names $corner_pins -region bottom:0-6

# header ingress on the west edge
set_io_pin_constraint -pin_names [ports hdr_*] -region left:*

# receive request on the south half of the east edge, match result on the north half
set_io_pin_constraint -pin_names [ports req_*] -region right:0-$middle_y
set_io_pin_constraint -pin_names [ports res_*] -region right:$middle_y-$die_height

# register port on the west half of the south edge
set_io_pin_constraint -pin_names [ports csr_*] -region bottom:6-$middle_x

# scan on the east half of the south edge, in chain order
set scan_pins [ports scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins {*}[ports "scan_in\\\[$chain\\\]"] {*}[ports "scan_out\\\[$chain\\\]"]
}
set_io_pin_constraint -pin_names $scan_pins -region bottom:$middle_x-$die_width
set_io_pin_constraint -pin_names $scan_pins -group -order
