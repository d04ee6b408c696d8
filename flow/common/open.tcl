source [file dirname [info script]]/settings.tcl
set ::env(CORE_PERIOD_PS) $layout_period_ps

set_thread_count $::env(THREADS)
suppress_message STA 1212

# TIMING VIEWS
# A session for one corner names it in CORNER; the views of a block are written that way.
if {[info exists ::env(CORNER)]} {
    set corners [dict filter $view_corners key $::env(CORNER)]
}
define_corners {*}[dict keys $corners]
dict for {corner letters} $corners {
    foreach tag $vt_tags {
        foreach lib [cell_libs $tag $letters] {
            read_liberty -corner $corner $lib
        }
    }
    foreach name $macro_names {
        read_liberty -corner $corner [macro_lib $name]
    }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef [cell_lef $tag]
    }
    foreach name $macro_names {
        read_lef [macro_lef $name]
    }
    read_verilog $::env(INPUT_NETLIST)
    link_design $::env(DESIGN)
}
if {$::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
}

# PARASITICS AND CELL CHOICE
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
