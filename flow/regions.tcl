# REGION MEMBERSHIP
# A cell added after placement joins no region, and the legalizer then moves
# one that lies in a region out to the 8 um strips between the staging
# regions, where the bank logic already crowds. Each joins the region that it
# lies in instead.
# Hold repair puts the first buffer of an input at its pin, in the die margin
# outside the core. Such a cell is taken into the core first, or it joins no
# region and has no free site within reach (DPL-0036 on 37 hold buffers of the
# sw0_* inputs, which the west region and the boundary strip enclose).
proc join_regions {block} {
  set core [$block getCoreArea]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [$region getBoundaries]
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
    puts "[$group getName]: $joined cells joined"
  }
}

# PCS PIN NETS
# The partition meets hold at its PCS inputs by its own input delay, counted
# from the pin. At the top those paths run from the pin through one buffer to
# the partition, and hold repair on them put about 1,750 buffers under each
# partition, more than its strip holds (DPL-0036). Their nets are kept from
# repair, and the top's hold at those pins stands as the partition's.
# The scan inputs share the strip but are not PCS data, and their hold at the
# partition pin (-48.8 ps reported for run top-gr-2) is the top's to repair, so their
# buffers are left out.
proc keep_pcs_nets {block} {
  set kept 0
  foreach group [$block getGroups] {
    if {![string match pcs_* [$group getName]]} continue
    foreach inst [$group getInsts] {
      set scan 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          if {[string match scan_* [$bterm getName]]} {
            set scan 1
          }
        }
      }
      if {$scan} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "PCS pin nets kept from repair: $kept"
}
