# ---------------------------------------------------------------------
# bumps.tcl  Bump map and IR feed points of the top
# ---------------------------------------------------------------------

# Sourced after floorplan.tcl, it gives bump_sites. Run as
#   tclsh bumps.tcl DIR
# it writes DIR/bumps.csv (one row a bump) and DIR/bump_points.csv (the
# points on the M9 straps under each pad where the IR run feeds the grid).
# Run as
#   tclsh bumps.tcl -toml
# it prints the same points as the sign-off configuration's power sources.

# The procedures read the parameter file themselves, because ORFS sources
# its hooks inside a procedure.
namespace eval pge_bumps {
    variable parameters [file join [file dirname [file normalize [info script]]] .. floorplan.tcl]
}

# Sites on the bump pitch from the keep-out centre, whole pads inside the
# die. Nets alternate in both directions, and the site over the keep-out
# is left out.
proc bump_sites {} {
    source $::pge_bumps::parameters
    set half [expr {$bump_pad_size / 2.0}]
    set i_lo [expr {int(ceil(($half - $bump_x_origin) / $bump_pitch))}]
    set i_hi [expr {int(floor(($die_width - $half - $bump_x_origin) / $bump_pitch))}]
    set j_lo [expr {int(ceil(($half - $bump_y_origin) / $bump_pitch))}]
    set j_hi [expr {int(floor(($die_height - $half - $bump_y_origin) / $bump_pitch))}]

    set sites {}
    for {set j $j_lo} {$j <= $j_hi} {incr j} {
        for {set i $i_lo} {$i <= $i_hi} {incr i} {
            if {$i == 0 && $j == 0} {
                continue
            }
            set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            set x [format %.3f [expr {$bump_x_origin + $i * $bump_pitch}]]
            set y [format %.3f [expr {$bump_y_origin + $j * $bump_pitch}]]
            set row    [expr {$j - $j_lo}]
            set column [expr {$i - $i_lo}]
            lappend sites [list B${row}_${column} $net $x $y]
        }
    }
    return $sites
}

# Centres of the mesh straps of one net inside a pad, along one axis
proc pad_straps {centre origin net} {
    source $::pge_bumps::parameters
    set shift  [expr {$net eq "VDD" ? 0.0 : $mesh_pitch / 2.0}]
    set reach  [expr {$bump_pad_size / 2.0 - $mesh_width / 2.0}]
    set first  [expr {int(ceil(($centre - $reach - $origin - $shift) / $mesh_pitch))}]
    set last   [expr {int(floor(($centre + $reach - $origin - $shift) / $mesh_pitch))}]
    set straps {}
    for {set k $first} {$k <= $last} {incr k} {
        lappend straps [format %.3f [expr {$origin + $shift + $k * $mesh_pitch}]]
    }
    return $straps
}

if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
    source [file join [file dirname [file normalize [info script]]] .. floorplan.tcl]
    if {[llength $argv] != 1} {
        puts stderr "bumps: usage: tclsh bumps.tcl OUTPUT_DIR | -toml"
        exit 1
    }
    if {[lindex $argv 0] eq "-toml"} {
        foreach net {VDD VSS} {
            set entries {}
            foreach site [bump_sites] {
                lassign $site name site_net x y
                if {$site_net ne $net} {
                    continue
                }
                foreach px [pad_straps $x $bump_x_origin $net] {
                    foreach py [pad_straps $y $bump_y_origin $net] {
                        lappend entries "\[\"M9\", $px, $py\]"
                    }
                }
            }
            puts "sources.$net = \["
            foreach entry $entries {
                puts "    $entry,"
            }
            puts "\]"
        }
        exit 0
    }
    set out_dir [lindex $argv 0]
    file mkdir $out_dir

    set sites  [bump_sites]
    set bumps  [open $out_dir/bumps.csv w]
    set points [open $out_dir/bump_points.csv w]
    puts $bumps  "bump,net,x_um,y_um,pad_um"
    puts $points "bump,net,layer,x_um,y_um"
    foreach site $sites {
        lassign $site name net x y
        puts $bumps "$name,$net,$x,$y,$bump_pad_size"
        foreach px [pad_straps $x $bump_x_origin $net] {
            foreach py [pad_straps $y $bump_y_origin $net] {
                puts $points "$name,$net,M9,$px,$py"
            }
        }
    }
    close $bumps
    close $points
    set vdd [llength [lsearch -all -index 1 $sites VDD]]
    puts "bumps: [llength $sites] bumps ($vdd VDD, [expr {[llength $sites] - $vdd}] VSS) in $out_dir"
}
