source flow/common/settings.tcl
set ::env(CORE_PERIOD_PS) $layout_period_ps

set platform $platform_dir
set build build/fathom_nx
set top_macros {fakeram_256x64 fakeregfile_128x64}

set_thread_count 6

# PHYSICAL VIEWS
read_lef $tech_lef
foreach tag [list $logic_vt $quiet_vt] {
  read_lef [cell_lef $tag]
}
foreach name $top_macros {
  read_lef [macro_lef $name]
}
read_lef $::env(SLICE_LEF)

# TIMING VIEWS
define_corners slow fast
foreach {corner kit_corner} $corners {
  foreach tag [list $logic_vt $quiet_vt] {
    foreach lib [cell_libs $tag $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach name $top_macros {
    read_liberty -corner $corner [macro_lib $name]
  }
}
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
read_liberty -corner fast $::env(SLICE_LIB_FAST)

proc apply_dont_use {} {
  set_dont_use $::dont_use
}

proc set_parasitic_rc {} {
  source $::platform/setRC.tcl
  # Clock nets are planned on M5, which has under half the resistance of the platform's single clock figure.
  set_wire_rc -clock -layer M5
}
