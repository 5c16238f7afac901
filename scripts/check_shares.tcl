set slvt_limit 0.35
set gated_limit 0.90
set lane_copies 16
set failures 0

proc judge {ok message} {
  global failures
  if {$ok} {
    puts "  pass: $message"
  } else {
    incr failures
    puts "  FAIL: $message"
  }
}

proc percent {part whole} {
  format %.1f%% [expr {100.0 * $part / $whole}]
}

proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return filler
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DHL|DLL)} $name]} {
    return latch
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    return flop
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return unknown_clocked
  }
  return logic
}

# follow the clock pin's net back through buffers and inverters to an ICG
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# counts: cells slvt flops gated unknown
proc count_block {block} {
  set counts [dict create cells 0 slvt 0 flops 0 gated 0 unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $master]
    if {$kind in {macro filler}} {
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {$kind eq "unknown_clocked"} {
      dict lappend counts unknown [$master getName]
    }
    if {$kind eq "flop"} {
      dict incr counts flops
      if {[behind_gate $inst]} {
        dict incr counts gated
      }
    }
  }
  return $counts
}

proc report_level {label counts} {
  global slvt_limit gated_limit
  set cells [dict get $counts cells]
  set flops [dict get $counts flops]
  set unknown [lsort -unique [dict get $counts unknown]]
  judge [expr {[llength $unknown] == 0}] "$label: every clocked cell classified ([llength $unknown] unknown: [lrange $unknown 0 4])"
  if {$cells == 0 || $flops == 0} {
    judge 0 "$label: $cells standard cells and $flops flops found"
    return
  }
  set slvt [dict get $counts slvt]
  set gated [dict get $counts gated]
  judge [expr {$slvt <= $slvt_limit * $cells}] \
    "$label: SLVT $slvt of $cells standard cells ([percent $slvt $cells], at most [percent $slvt_limit 1])"
  judge [expr {$gated >= $gated_limit * $flops}] \
    "$label: flops behind a clock gate $gated of $flops ([percent $gated $flops], at least [percent $gated_limit 1])"
}

# both levels from TOP_DB and LANE_DB, or one level from DB and LEVEL
if {[info exists ::env(TOP_DB)] && [info exists ::env(LANE_DB)]} {
  set top_block [open_block $::env(TOP_DB)]
  set top [count_block $top_block]
  set lane [count_block [open_block $::env(LANE_DB)]]
  report_level rast_top $top
  report_level rast_lane $lane

  set lanes 0
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_lane"} {
      incr lanes
    }
  }
  judge [expr {$lanes == $lane_copies}] "rast_top holds $lanes rast_lane copies (expected $lane_copies)"

  set combined [dict create unknown [concat [dict get $top unknown] [dict get $lane unknown]]]
  foreach key {cells slvt flops gated} {
    dict set combined $key [expr {[dict get $top $key] + $lanes * [dict get $lane $key]}]
  }
  report_level "rast_top with $lanes lanes" $combined
} elseif {[info exists ::env(DB)] && [info exists ::env(LEVEL)]} {
  report_level $::env(LEVEL) [count_block [open_block $::env(DB)]]
} else {
  puts "  FAIL: set DB and LEVEL, or TOP_DB and LANE_DB"
  exit 1
}

if {$failures > 0} {
  puts "check_shares: $failures failed"
  exit 1
}
puts "check_shares: passed"
