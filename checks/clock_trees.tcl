# Insertion delay, skew and clock slew of every tree, for one mode and corner (ps)

source checks/load_layout.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_sdc constraints/flm_$mode.sdc
set_propagated_clock [all_clocks]
set sdc_files [list constraints/flm_$mode.sdc constraints/flm_common.sdc]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
  lappend sdc_files $::env(CHECK_CASE)
}

set max_insertion 380
set max_skew 60

# Clock slew limit
# Only a set_max_transition with -clock_path sets one, and constraints
# without one fail. A line that names -clock_path but gives no plain
# number is refused rather than skipped.
set max_slew {}
foreach sdc $sdc_files {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
      fail "cannot read the clock slew limit in $sdc: $line"
    }
    set max_slew [expr {$max_slew eq "" ? $value : min($max_slew, $value)}]
  }
  close $file
}

# Sinks
# Register clock pins and the macros' clock pins. Clock gates and muxes are
# part of the trees, not sinks. Spare flip-flops keep their clock pins on
# their group's tie cell until a fix uses them, so those are left out, and
# a spare flip-flop that an ECO clocked counts as a sink.
set block_db [ord::get_db_block]
set sinks {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {([$master isBlock] && $pin in {clk wclk rclk})
        || (![$master isBlock] && [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]] && $pin eq "CLK")} {
      if {[$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
      }
      if {[string match ${spare_prefix}_* [$inst getName]]
          && [string match ${spare_prefix}_*_low [[$iterm getNet] getName]]} {
        continue
      }
      lappend sinks $iterm
    }
  }
}

# Domains
# Each sink's tree is followed back to its root: the core_clk port, or the
# output of an rx or cfg clock mux. This names the domain in both modes,
# and the nets passed on the way are the tree whose pins the slew limit covers.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc net_domain {net} {
  global net_domains
  set name [$net getName]
  if {[info exists net_domains($name)]} {
    return $net_domains($name)
  }
  set domain unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "core_clk"} {
      set domain core
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^u_rx_clk_mux(\d)\.} [$inst getName] -> module]} {
      set domain rx$module
    } elseif {[string match u_cfg_clk_mux.* [$inst getName]]} {
      set domain cfg
    } else {
      set input [clock_input $inst]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set domain [net_domain [$input getNet]]
      }
    }
  }
  set net_domains($name) $domain
  return $domain
}

foreach iterm $sinks {
  set domain [net_domain [$iterm getNet]]
  lappend domain_sinks($domain) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {[info exists domain_sinks(unknown)]} {
  fail "[llength $domain_sinks(unknown)] clock pins reach no clock root, such as [lindex $domain_sinks(unknown) 0]"
}
foreach domain {core rx0 rx1 rx2 rx3 cfg} {
  if {![info exists domain_sinks($domain)]} {
    fail "no clock pins found in the $domain domain"
  }
}

# Insertion and skew
# Insertion is the latest late arrival of the rising edge at a sink, counted
# from the clock port. Skew is the spread of the sinks' arrivals midway
# between early and late, which takes the derates out of it.
proc arrival {name property} {
  set value [get_property [get_pins $name] $property]
  if {$value eq "" || ![string is double $value]} {
    fail "no clock arrival at $name"
  }
  return $value
}

# In shift mode one clock reaches every sink through all six trees, so the
# shift clock is judged as one domain too.
if {$mode eq "shift"} {
  set domain_sinks(shift_clk) [concat {*}[lmap domain [array names domain_sinks] { set domain_sinks($domain) }]]
}

set failed 0
set worst_insertion 0
set worst_skew 0
foreach domain [lsort [array names domain_sinks]] {
  set latest -1e9
  set middle_latest -1e9
  set middle_earliest 1e9
  set register_middles {}
  foreach name $domain_sinks($domain) {
    set late [arrival $name arrival_max_rise]
    set middle [expr {($late + [arrival $name arrival_min_rise]) / 2}]
    if {[string match */CLK $name]} {
      lappend register_middles $middle
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$middle < $middle_earliest} {
      set middle_earliest $middle
      set earliest_pin $name
    }
    set middle_latest [expr {max($middle_latest, $middle)}]
  }
  set skew [expr {$middle_latest - $middle_earliest}]
  set register_skew [expr {[tcl::mathfunc::max {*}$register_middles] - [tcl::mathfunc::min {*}$register_middles]}]
  puts [format "%s %s %-9s sinks %5d insertion %6.1f skew %5.1f (registers alone %5.1f, latest %s, earliest %s)" \
    $mode $corner $domain [llength $domain_sinks($domain)] $latest $skew $register_skew $latest_pin $earliest_pin]
  set worst_insertion [expr {max($worst_insertion, $latest)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}
puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $mode $corner $worst_insertion]
puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $mode $corner $worst_skew]
if {$worst_insertion > $max_insertion || $worst_skew > $max_skew} {
  puts "FAIL clock trees $mode $corner: insertion at most $max_insertion ps, skew at most $max_skew ps"
  set failed 1
} else {
  puts "PASS clock trees $mode $corner: insertion at most $max_insertion ps, skew at most $max_skew ps"
}

# Clock slew
# Every pin of every tree net is read, from the port to the sinks. The
# trees stop at the clock muxes, so the nets that feed each mux input are
# followed back through buffers to their port as well.
proc feed_nets {net} {
  global feeds
  if {[info exists feeds([$net getName])]} {
    return $feeds([$net getName])
  }
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^(core_clk|cfg_clk|rx_clk\d)$} [$bterm getName]]} {
      set reached 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set input [clock_input $inst]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [feed_nets [$input getNet]]} {
        set reached 1
      }
    }
  }
  set feeds([$net getName]) $reached
  return $reached
}

set slew_nets [array names net_domains]
foreach mux [concat [lmap module {0 1 2 3} { string cat u_rx_clk_mux $module .u_mux }] u_cfg_clk_mux.u_mux] {
  set inst [$block_db findInst $mux]
  if {$inst eq "NULL"} {
    fail "no clock mux $mux"
  }
  set fed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [feed_nets [$iterm getNet]]} {
      incr fed
    }
  }
  if {$fed != 2} {
    fail "$mux has $fed inputs fed from a clock port, not 2"
  }
}
foreach name [array names feeds] {
  if {$feeds($name)} {
    lappend slew_nets $name
  }
}

set worst_slew 0
set worst_pin none
foreach name [lsort -unique $slew_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew eq "" || ![string is double $slew]} {
        fail "no slew at [get_full_name $pin]"
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $mode $corner $worst_slew]
if {$max_slew eq ""} {
  puts "FAIL clock slew $mode $corner at $worst_pin: no clock-path limit in [join $sdc_files {, }]"
  set failed 1
} elseif {$worst_slew > $max_slew} {
  puts "FAIL clock slew $mode $corner at $worst_pin: at most $max_slew ps"
  set failed 1
} else {
  puts "PASS clock slew $mode $corner: at most $max_slew ps"
}
exit $failed
