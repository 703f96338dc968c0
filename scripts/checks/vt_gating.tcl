# threshold flavours and clock-gated flops of one level's layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the clock pin's net traced back through buffers and inverters to a clock gate
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set cells 0
set flavours [dict create L 0 R 0 SL 0]
set flops 0
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    incr gated [behind_gate $inst]
  }
}

puts [format "VT %s cells %d L %d R %d SL %d flops %d gated %d" $::env(LEVEL) $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $flops $gated]
