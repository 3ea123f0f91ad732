# One fault in a copy of a placed partition, for the floorplan check to catch
#
# FAULT: turned_macro (a register file in MY), east_pin (lane_term_valid on the east edge) or
# broken_chain (the first scan flop's scan input left open). DB_IN is read and DB_OUT written.

read_db $::env(DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set fault $::env(FAULT)

switch -- $fault {
  turned_macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        puts "fault: [$inst getName] turned to [$inst getOrient]"
        break
      }
    }
  }
  east_pin {
    set bterm [$block findBTerm lane_term_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set y [$box yMin]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
    puts "fault: lane_term_valid moved to the east edge on [$layer getName]"
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} {
          puts "fault: scan input of [$inst getName] left open (net [[$si getNet] getName])"
          $si disconnect
          break
        }
      }
    }
  }
  default {
    puts "fault: unknown fault $fault"
    exit 1
  }
}
write_db $::env(DB_OUT)
