set scan_exclude_pattern {^(u_clkctrl_|u_rst_)}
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

# A synchronizer first stage takes an asynchronous port, or a register of another domain, and feeds
# exactly one register of its own domain. Held crossing data also comes from another domain, but it
# feeds logic, and it is scanned.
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

# reset synchronizers and synchronizer first stages stay plain
set plain [dict create]
dict for {inst clock} $domain {
  set name [plain_name $inst]
  set source [data_source [$inst findITerm D]]
  if {$clock eq "" || [regexp $scan_exclude_pattern $name]} {
    dict set plain $inst unscanned
  } elseif {[lindex $source 0] eq "tie"} {
    dict set plain $inst reset_sync
  } elseif {[lindex $source 0] eq "port" && [lindex $source 1] in $async_ports} {
    dict set plain $inst sync_first
  } elseif {[regexp {\.stage1(\$|\[|$)} $name]} {
    dict set plain $inst sync_first
  } elseif {[lindex $source 0] eq "register" && [value_or $domain [lindex $source 1] $clock] ne $clock
            && [feeds_one_register $inst]} {
    dict set plain $inst sync_first
  }
}
dict for {inst clock} $domain {
  set source [data_source [$inst findITerm D]]
  if {[lindex $source 0] eq "register" && [dict exists $plain [lindex $source 1]]
      && [dict get $plain [lindex $source 1]] eq "reset_sync"} {
    dict set plain $inst reset_sync
  }
}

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
if {[llength $missing] > 0} {
  puts "scan: no scan twin for [lsort -unique $missing]"
}
