# ---------------------------------------------------------------------
# top_bump_pins.tcl  Top supply pins under the bump pads
# ---------------------------------------------------------------------

source $::env(PGE_FLOW_DIR)/floorplan.tcl
source $::env(PGE_SCRIPTS)/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =====================================================================
# Supply pins at the bumps
# =====================================================================

# M9 strap pieces of the pad's net under each pad. pdngen also makes
# pins where straps meet the die edge, and those go, so that supply enters
# at the bumps alone.
set m9   [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_pad_size / 2.0}]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
}
set pin_count 0
foreach site [bump_sites] {
    lassign $site name net_name x y
    set bterm [$block findBTerm $net_name]
    foreach strap_x [pad_straps $x $bump_x_origin $net_name] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 \
            [expr {round(($strap_x - $mesh_width / 2.0) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
            [expr {round(($strap_x + $mesh_width / 2.0) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
        $bpin setPlacementStatus FIRM
        incr pin_count
    }
}
puts "top_bump_pins: [llength [bump_sites]] bumps, $pin_count M9 supply pins"

# =====================================================================
# Clearance to signal pins
# =====================================================================

# The pins sit between the M5 strap pairs. A supply shape on a pin's layer
# that touches it means that the pin script and the grid disagree.
set die  [$block getDieArea]
set edge [expr {round(0.5 * $dbu)}]
set edge_shapes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M4 M5}} {
                continue
            }
            if {[$wire xMin] < [$die xMin] + $edge || [$wire xMax] > [$die xMax] - $edge
                || [$wire yMin] < [$die yMin] + $edge || [$wire yMax] > [$die yMax] - $edge} {
                lappend edge_shapes [list $net_name [$wire getTechLayer] \
                    [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set touching 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach shape $edge_shapes {
                lassign $shape net_name layer x_lo y_lo x_hi y_hi
                if {$layer eq [$box getTechLayer] && $x_lo < [$box xMax] && [$box xMin] < $x_hi
                    && $y_lo < [$box yMax] && [$box yMin] < $y_hi} {
                    puts "top_bump_pins: $net_name strap on [$layer getName] touches pin [$bterm getName]"
                    incr touching
                }
            }
        }
    }
}
if {$touching} {
    error "top_bump_pins: $touching signal pins touch supply straps"
}
