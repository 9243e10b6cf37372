# registers that drive or take an SRAM's data, address and enables, through buffers and inverters at most
proc registers_at {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    set front [list $net]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $sram} continue
          set master [[$inst getMaster] getName]
          if {[$inst findITerm CLK] ne "NULL" && ![string match *gcp* $master]} {
            dict set found [$inst getName] $inst
          } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
            foreach pin [$inst getITerms] {
              if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] ni {POWER GROUND}} { lappend next [$pin getNet] }
            }
          }
        }
      }
      set front $next
    }
  }
  dict values $found
}
