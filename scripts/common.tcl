# Shared procedures of the checks

set failures 0

proc check {ok message} {
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, and whether a regional gate lies on the way
proc clock_origin {iterm} {
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list none $gated]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}
}

proc finish {name} {
  if {$::failures} {
    puts "$name: $::failures checks failed"
    exit 1
  }
  puts "$name: all checks passed"
}
