# Pin channel queries shared by the floorplan and placement

proc is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

# Registers that take a data macro's read data within three gates, by the macros they read
proc read_registers {data_rams} {
  set readers [dict create]
  foreach ram $data_rams {
    set frontier {}
    foreach iterm [$ram getITerms] {
      if {[string match "rd_out*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
    set seen [dict create]
    for {set depth 0} {$depth <= 3 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [dict exists $seen $inst]} continue
          dict set seen $inst 1
          if {[is_register $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict lappend readers $inst $ram
            }
          } elseif {$depth < 3} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $readers
}

# T registers of one pair, and the cells that drive only that pair's write data
proc channel_cells {pair readers} {
  set members {}
  dict for {inst rams} $readers {
    set inside 1
    foreach ram $rams {
      if {[lsearch -exact $pair $ram] < 0} { set inside 0 }
    }
    if {$inside} {
      lappend members $inst
    }
  }
  foreach ram $pair {
    foreach iterm [$ram getITerms] {
      if {![string match "wd_in*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [lsearch -exact $members $inst] >= 0} continue
      set private 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]] > 0} { set private 0 }
        foreach load [[$output getNet] getITerms] {
          if {$load eq $output} continue
          if {[lsearch -exact $pair [$load getInst]] < 0 || ![string match "wd_in*" [[$load getMTerm] getName]]} {
            set private 0
          }
        }
      }
      if {$private} {
        lappend members $inst
      }
    }
  }
  return $members
}
