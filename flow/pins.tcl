# PINS FROM A REFERENCE
# A level that must fit where another layout sits takes every signal pin's layer, shape and place from that
# layout's DEF, in place of the pin placer's choice. The reference's pins are all north-facing shapes.
proc place_pins_from_def {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> declared section]} {
        error "pins: no PINS section in $path"
    }
    set placed 0
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $statement]} {
            continue
        }
        if {![regexp {^- (\S+) } $statement -> name]
            || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1]
            || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orient]} {
            error "pins: cannot read '[string range $statement 0 80]' in $path"
        }
        if {$orient ne "N" || [regexp -all {\+ LAYER} $statement] != 1} {
            error "pins: $name in $path is not one north-facing shape"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of $path is no port of this design"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
            [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "pins: $path placed $placed of the design's $signals signal pins"
    }
    puts "pins: $placed pins placed as in $path"
}
