# modes and corners
# every repair sees the functional and the scan shift constraints at the slow and the fast corner, because the shift
# mode alone times the reset pins straight to the registers and the two clocks together for hold
foreach {mode sdc} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
  set_mode $mode
  if {![info exists ::scenes($mode)]} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    set ::scenes($mode) 1
  }
  read_sdc -mode $mode $sdc
}
set_mode func
