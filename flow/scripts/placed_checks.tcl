# ---------------------------------------------------------------------
# placed_checks.tcl  Constraint, macro and supply checks after placement
# ---------------------------------------------------------------------

# Every finding is printed, and the run then stops with an error. The
# checks read the level's own constraints again from flow/constraints, so
# a name in them that matches nothing is found even though the written
# copy of the constraints has dropped it.

set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    upvar failures failures
    lappend failures $text
    puts "placed_checks: FAIL $text"
}

# =====================================================================
# Timing constraints
# =====================================================================

# Unconstrained endpoints, unclocked registers, ports without delay,
# loops and generated clocks. Registers with two clocks are left out: the
# shift clock shares the port clk with the functional one, exclusively.
sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks]
set setup_report [sta::redirect_string_end]
puts $setup_report
if {!$setup_clean} {
    fail "check_setup reports [llength [split [string trim $setup_report] \n]] lines"
}

# Data endpoints without a required time. OpenSTA's check_setup leaves
# out an output port that lost its output delay, so the paths are asked
# directly. Clock pins are left out: the clock reaches them as data.
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set unconstrained 0
foreach path_end [find_timing_paths -unconstrained -path_delay max \
                      -group_path_count 10000000 -endpoint_path_count 1 -slack_min 1e30] {
    if {![$path_end is_unconstrained]} {
        continue
    }
    set name [get_full_name [$path_end pin]]
    if {[string first / $name] < 0 || [dict exists $data_pins $name]} {
        incr unconstrained
        if {$unconstrained <= 20} {
            fail "endpoint $name is unconstrained"
        }
    }
}
if {$unconstrained > 20} {
    fail "[expr {$unconstrained - 20}] more endpoints are unconstrained"
}

# Each name in the constraints matches something
set sdc_file $::env(PGE_FLOW_DIR)/constraints/$level.flow.sdc
if {![file exists $sdc_file]} {
    fail "constraints file $sdc_file is missing"
} else {
    sta::redirect_string_begin
    set read_failed [catch {read_sdc $sdc_file} read_error]
    set sdc_report [sta::redirect_string_end]
    puts $sdc_report
    if {$read_failed} {
        fail "reading $sdc_file stopped: $read_error"
    }
    foreach line [split $sdc_report \n] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            fail "constraints: [string trim $line]"
        }
    }
}

# =====================================================================
# Macros
# =====================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set m4   [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridY] m4_origin m4_next
set m4_step [expr {$m4_next - $m4_origin}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macro found in $level"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned ([$inst getOrient]), so its M4 pins leave their tracks"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m4} {
                    continue
                }
                set pin_box [$iterm getBBox]
                set centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                if {($centre - $m4_origin) % $m4_step} {
                    fail "macro $name pin [[$iterm getMTerm] getName] at y $centre is off the M4 tracks"
                }
                break
            }
            break
        }
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax]
            && [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} {
            fail "macro $name overlaps a placement blockage"
        }
    }
}
puts "placed_checks: [llength $macros] macros checked"

# =====================================================================
# Supply connections
# =====================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    fail "[expr {$unconnected - 20}] more supply pins are not connected"
}

# Cells are not on their rows before detailed placement, so the grid is
# checked with the macros and tap cells alone.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net_name} grid_error]} {
        fail "check_power_grid on $net_name: $grid_error"
    }
}

# =====================================================================
# Verdict
# =====================================================================

if {[llength $failures]} {
    error "placed_checks: $level fails [llength $failures] checks after global placement"
}
puts "placed_checks: $level passes the constraint, macro and supply checks"
