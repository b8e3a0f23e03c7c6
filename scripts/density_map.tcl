# ---------------------------------------------------------------------
# density_map.tcl  Cell density on a tile grid, as CSV
# ---------------------------------------------------------------------
# Run as: ODB=FILE OUT=CSV TILE=um openroad -no_init -exit scripts/density_map.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {[info exists ::env(TILE)] ? $::env(TILE) : 5.0}]
set die   [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $tile))}]
set rows    [expr {int(ceil([$die yMax] / double($dbu) / $tile))}]

# Cell area and hold buffers per tile
array set area {}
array set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr holds($key)
    }
}

# Free row area per tile, so that macros and blockages do not count
array set rowarea {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {max([$box xMin], int($column * $tile * $dbu))}]
        set x1 [expr {min([$box xMax], int(($column + 1) * $tile * $dbu))}]
        if {$x1 <= $x0} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set key $column,[expr {int($y / $tile)}]
        set part [expr {($x1 - $x0) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
        set rowarea($key) [expr {[info exists rowarea($key)] ? $rowarea($key) + $part : $part}]
    }
}

set out [open $::env(OUT) w]
puts $out "x,y,tile,row_area,cell_area,hold_buffers"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key $column,$row
        puts $out [format "%.3f,%.3f,%.3f,%.3f,%.3f,%d" [expr {$column * $tile}] [expr {$row * $tile}] $tile \
            [expr {[info exists rowarea($key)] ? $rowarea($key) : 0}] \
            [expr {[info exists area($key)] ? $area($key) : 0}] \
            [expr {[info exists holds($key)] ? $holds($key) : 0}]]
    }
}
close $out
