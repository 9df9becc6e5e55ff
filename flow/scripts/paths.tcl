# Names and path shape, shared by the closure report, case paths and speed budget (ps)

# Names
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc inst_name {pin} {
  get_full_name [$pin instance]
}

proc is_macro_master {master} {
  global macro_masters
  expr {$master in $macro_masters}
}

proc is_buffer_master {master} {
  regexp {^(BUF|HB)} $master
}

# Path shape
# Depth counts the cells that the data passes between the launch point and
# the capture pin. Buffers (BUF and HB masters) are counted apart from the
# logic, and hold cells again apart among the buffers.
proc path_depth {path_end} {
  global hold_pattern
  set logic 0
  set buffers 0
  set hold 0
  set hold_delay 0.0
  set points [$path_end points]
  set previous ""
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    if {[is_port $pin] || [get_property $pin direction] ne "output"} {
      set previous $point
      continue
    }
    set master [get_property [$pin instance] ref_name]
    if {[is_buffer_master $master]} {
      incr buffers
      if {[string match $hold_pattern [inst_name $pin]]} {
        incr hold
        set hold_delay [expr {$hold_delay + [$point arrival] - [$previous arrival]}]
      }
    } else {
      incr logic
    }
    set previous $point
  }
  list $logic $buffers $hold $hold_delay
}

