# ---------------------------------------------------------------------
# layout_rects.tcl  Writes a placed design's boxes for the picture
# ---------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(RECTS) w]

proc write_box {out tag box} {
    global dbu
    puts $out [format "%s %.3f %.3f %.3f %.3f" $tag \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Outline and instances. With PICTURE_GROUPS set, standard cells are tagged by
# the top-level module that holds them, the first part of their name.
set groups [expr {[info exists ::env(PICTURE_GROUPS)] && $::env(PICTURE_GROUPS)}]
write_box $out DIE [$block getDieArea]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        write_box $out MACRO [$inst getBBox]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        write_box $out TAP [$inst getBBox]
    } elseif {$groups} {
        set group [lindex [split [$inst getName] "/."] 0]
        if {![string match u_* $group]} {
            set group other
        }
        write_box $out CELL:$group [$inst getBBox]
    } else {
        write_box $out CELL [$inst getBBox]
    }
}

# Keep-out and routing blockages
foreach blockage [$block getBlockages] {
    write_box $out PBLK [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
    write_box $out OBS [$obstruction getBBox]
}

# Ports
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            write_box $out PIN $box
        }
    }
}

# Supply straps above the rails, unless STRAPS is 0
set straps [expr {![info exists ::env(STRAPS)] || $::env(STRAPS)}]
foreach net [expr {$straps ? [$block getNets] : {}}] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] in {M1 M2}} {
                continue
            }
            write_box $out [$net getName] $box
        }
    }
}
close $out
exit
