# ----------------------------------------------------------------------------
# path_class.tcl: endpoint class of a hold path
# ----------------------------------------------------------------------------

proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    if {[string first / $start] < 0} {
        return input_port
    }
    if {[string first / $end] < 0} {
        return output_port
    }
    if {[get_property [get_cells -of_objects $end_pin] ref_name] eq $::env(MACRO)} {
        return sram_pin
    }
    if {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]} {
        return cross_clock
    }
    if {[get_property $end_pin lib_pin_name] eq "SI"} {
        return scan_chain
    }
    return internal
}
