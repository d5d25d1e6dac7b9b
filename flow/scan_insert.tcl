# Clock controllers and reset synchronizers stay off the chains, as does the first stage of every
# two-flop synchronizer. A flop that captures held crossing data is an ordinary flop and is scanned.
set controller_pattern {^u_clkctrl_(smp|core)\.}
set reset_sync_pattern {^u_rst_(smp|core|cfg)\.}
set first_stage_pattern {\.stage1(\$|\[|$)}
set async_ports {rst_smp_n rst_core_n rst_cfg_n}

# Follow a clock pin back to its port through buffers, clock gates and the functional
# input of the clock muxes, which is what the tree carries in function and capture.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {__mux2i?_} { set input A0 }
      {__s?dlclkp_} { set input CLK }
      {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# source of a data pin through buffers: a register, a port, a tie cell or other logic
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return {none}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__conb_} $master]} {
      return {tie}
    }
    if {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    }
    if {![regexp {__(buf|clkbuf|dlygate)} $master]} {
      return {logic}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {logic}
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_en_port] getNet]

# domains of every register
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  dict set domain $inst [clock_domain $clock_pin]
}

# A register that takes an asynchronous port, or a register of another domain, and feeds exactly one
# register of its own domain looks like a synchronizer first stage. Such a register outside the
# wrappers is reported, because the synchronizers are found by name.
proc feeds_one_register {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Q]]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]}
}

set plain [dict create]
set untraced {}
set lookalikes {}
dict for {inst clock} $domain {
  set name [plain_name $inst]
  if {[regexp $controller_pattern $name]} {
    dict set plain $inst clock_controller
  } elseif {[regexp $reset_sync_pattern $name]} {
    dict set plain $inst reset_sync
  } elseif {[regexp $first_stage_pattern $name]} {
    dict set plain $inst sync_first
  } elseif {$clock eq ""} {
    lappend untraced $name
  } else {
    set source [data_source [$inst findITerm D]]
    if {([lindex $source 0] eq "port" && [lindex $source 1] in $async_ports)
        || ([lindex $source 0] eq "register" && [value_or $domain [lindex $source 1] $clock] ne $clock
            && [feeds_one_register $inst])} {
      lappend lookalikes $name
    }
  }
}
if {[llength $untraced] > 0} {
  error "scan: no clock port found for [llength $untraced] flops, such as [lindex $untraced 0]"
}

set plain_file [open $result_dir/scan_plain.txt w]
puts $plain_file "# flop reason"
foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [dict keys $plain]] {
  puts $plain_file "[plain_name $inst] [dict get $plain $inst]"
}
foreach name [lsort $lookalikes] {
  puts $plain_file "# scanned, but shaped like a synchronizer first stage: $name"
}
close $plain_file

# swap to scan flops; the masters differ in pin count, so each flop is made anew under its own name
proc replace_master {inst master} {
  global block
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$new findITerm $pin] connect $net
  }
  return $new
}

set swapped 0
set missing {}
dict for {inst clock} $domain {
  if {[dict exists $plain $inst]} {
    continue
  }
  set name [[$inst getMaster] getName]
  set scan_name [scan_twin $name]
  set scan_master [$db findMaster $scan_name]
  if {$scan_name eq "" || $scan_master eq "NULL"} {
    lappend missing $name
    continue
  }
  set inst [replace_master $inst $scan_master]
  [$inst findITerm SCE] connect $scan_enable_net
  odb::dbStringProperty_create $inst scan_domain $clock
  incr swapped
}
global_connect

set counts [dict create]
dict for {inst reason} $plain {
  dict incr counts $reason
}
puts "scan: $swapped flops swapped, left plain: $counts"
if {[llength $lookalikes] > 0} {
  puts "scan: [llength $lookalikes] scanned flops are shaped like a synchronizer first stage, listed in scan_plain.txt"
}
if {[llength $missing] > 0} {
  error "scan: no scan twin for [lsort -unique $missing]"
}
