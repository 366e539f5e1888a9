source flow/settings.tcl

foreach name {SPOIL_FROM SPOIL SPOIL_DB} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $env(SPOIL_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

switch $env(SPOIL) {
  macro {
    # MACRO OUTSIDE THE CORE
    # The first macro moves one halo height north, past the core edge it is flush with, and stays fixed.
    set moved ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} {
      error "no macro in $env(SPOIL_FROM)"
    }
    lassign [$moved getLocation] x y
    set status [$moved getPlacementStatus]
    $moved setPlacementStatus PLACED
    $moved setLocation $x [expr {$y + round($macro_halo_y * $dbu)}]
    $moved setPlacementStatus $status
    puts [format "moving %s %.2f um north, out of the core" [plain [$moved getName]] $macro_halo_y]
  }
  supply {
    # SUPPLY PIN ON GROUND
    # The VDD pin of the first logic cell is moved onto VSS. The global connection leaves a pin that is
    # already on a net as it is.
    set ground [$block findNet VSS]
    set victim ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$inst findITerm VDD] ne "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set victim $inst
        break
      }
    }
    if {$victim eq "" || $ground eq "NULL"} {
      error "no logic cell with a VDD pin, or no VSS net"
    }
    set pin [$victim findITerm VDD]
    $pin disconnect
    $pin connect $ground
    puts "moving [plain [$victim getName]]/VDD onto VSS"
  }
  default {
    error "SPOIL must be macro or supply, not $env(SPOIL)"
  }
}

file mkdir [file dirname $env(SPOIL_DB)]
write_db $env(SPOIL_DB)
