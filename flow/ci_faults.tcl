set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

set faults $::env(FAULTS)
set sdc $::env(SDC_FILE)
file mkdir $faults

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set coord_sram [$block findInst u_front.u_coord.u_ram]
set label_sram [$block findInst u_front.u_label.u_ram]
if {$coord_sram eq "NULL" || $label_sram eq "NULL"} {
    error "faults: the lane's SRAMs are not in $::env(DATABASE)"
}

# The SRAMs are FIRM, which forbids a move, so each is let go for it and fixed again.
proc move_macro {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# MACRO LEAVES THE CORE
lassign [$coord_sram getLocation] x y
move_macro $coord_sram [expr {$x - 2 * $dbu}] $y
write_db $faults/macro_outside.odb
move_macro $coord_sram $x $y

# MACROS OVERLAP
lassign [$label_sram getLocation] x y
lassign [$coord_sram getLocation] coord_x coord_y
move_macro $label_sram [expr {$coord_x + 5 * $dbu}] $coord_y
write_db $faults/macro_overlap.odb
move_macro $label_sram $x $y

# CELL ON AN SRAM
# The cell keeps the site and row grid, so only the overlap is wrong.
set core [$block getCoreArea]
set box [$label_sram getBBox]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set cell_x [expr {[$core xMin] + $site * round(([$box xCenter] - [$core xMin]) / double($site))}]
set cell_y [expr {[$core yMin] + 2 * $row * round(([$box yCenter] - [$core yMin]) / double(2 * $row))}]
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
        set cell $inst
        break
    }
}
lassign [$cell getLocation] x y
set orient [$cell getOrient]
$cell setOrient R0
$cell setLocation $cell_x $cell_y
write_db $faults/cell_overlap.odb
$cell setOrient $orient
$cell setLocation $x $y

# SUPPLY PIN CUT
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
write_db $faults/supply_pin.odb
$supply connect $supply_net

# SUPPLY GRID CUT
# Without its vias every VDD rail is an island. This damage is not undone, so it comes last.
foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia]} {
            odb::dbSBox_destroy $shape
        }
    }
}
write_db $faults/supply_grid.odb

# SDC COPIES
proc write_sdc_copy {name text} {
    set channel [open $::faults/$name.sdc w]
    puts -nonewline $channel $text
    close $channel
}
set channel [open $sdc]
set constraints [read $channel]
close $channel

write_sdc_copy sdc_unmatched "$constraints\nset_input_delay -clock clk 100 \[get_ports sym_x*\]\n"

set count [regsub -all -line {^set_output_delay .*\$east_outputs$} $constraints "" open_outputs]
if {$count == 0} {
    error "faults: no output delay on \$east_outputs in $sdc"
}
write_sdc_copy sdc_open_output $open_outputs
