# ---------------------------------------------------------------------
# scan_swap.tcl  Swap flip-flops for mux-D scan flip-flops
# ---------------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, except
# the reset synchronizer's flops. SE and SI are held low by one tie cell
# until scan_stitch.tcl connects them after global placement.
#
# odb swapMaster refuses masters with a different pin count, and
# scan_replace crashes on this platform, so each flop is replaced by a new
# instance on the same nets, which then takes over the old name.

set block [ord::get_db_block]
set db    [ord::get_db]
set level [$block getName]

# =====================================================================
# Reset synchronizer flops by level
# =====================================================================

set synchronizer_patterns {
    pge_top   {*u_reset_sync*}
    pge_slice {}
}
if {![dict exists $synchronizer_patterns $level]} {
    error "scan_swap: no scan settings for design $level"
}
set synchronizer_pattern [dict get $synchronizer_patterns $level]

if {[$block findNet scan_hold] ne "NULL"} {
    error "scan_swap: net scan_hold exists, so the flops of $level are already swapped"
}

proc master_of {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "scan_swap: library cell $name is not loaded"
    }
    return $master
}

# New instance on the old nets, under the old name
proc replace_master {block inst master} {
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}__scan" 0 [$inst getModule]]
    if {$twin eq "NULL"} {
        error "scan_swap: could not create the scan twin of $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set target [$twin findITerm $pin]
        if {$target eq "NULL"} {
            error "scan_swap: [$master getName] has no pin $pin for $name"
        }
        set modnet [$iterm getModNet]
        $iterm disconnect
        $target connect $net
        if {$modnet ne "NULL"} {
            $target connect $modnet
        }
    }
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    if {![$twin rename $name]} {
        error "scan_swap: could not rename the scan twin of $name"
    }
    return $twin
}

# =====================================================================
# Classify sequential cells
# =====================================================================

set plain {}
set kept  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {[string match ICG* $cell]} {
        continue
    }
    if {$synchronizer_pattern ne "" && [string match $synchronizer_pattern [$inst getName]]} {
        lappend kept $inst
        continue
    }
    if {[string match SDF* $cell]} {
        error "scan_swap: [$inst getName] is already a scan flop ($cell)"
    }
    if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_[A-Z]+$} $cell]} {
        error "scan_swap: [$inst getName] is a $cell, which has no scan twin"
    }
    lappend plain $inst
}
if {![llength $plain]} {
    error "scan_swap: no flip-flop to swap in $level"
}
if {$synchronizer_pattern ne "" && ![llength $kept]} {
    error "scan_swap: no instance of $level matches the synchronizer pattern $synchronizer_pattern"
}

# =====================================================================
# Hold SE and SI low
# =====================================================================

regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $plain 0] getMaster] getName] -> flavor
set hold_net [odb::dbNet_create $block scan_hold]
set hold_tie [odb::dbInst_create $block [master_of $db TIELOx1_ASAP7_75t_$flavor] scan_hold_tie]
[$hold_tie findITerm L] connect $hold_net

# =====================================================================
# Swap
# =====================================================================

foreach inst $plain {
    set cell [[$inst getMaster] getName]
    regsub {^DFFHQN} $cell SDFH scan_cell
    set twin [replace_master $block $inst [master_of $db $scan_cell]]
    [$twin findITerm SE] connect $hold_net
    [$twin findITerm SI] connect $hold_net
}

puts "scan_swap: $level has [llength $plain] scan flops, [llength $kept] synchronizer flops left plain"
