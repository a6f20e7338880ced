# Spare-cell edits on the routed database

source [file join [file dirname [info script]] .. flow route_settings.tcl]
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set touched [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

# Create a net of the patch
proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    touch $net
}

# Use a spare
# A spare and its tie net are DoNotTouch, and odb refuses to connect either
# until both are released (ODB-0372).
proc eco_spare {name pins} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "ECO: $name is no spare cell"
    }
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old
            $iterm disconnect
        }
        set net [find_net $net_name]
        $net setDoNotTouch 0
        $iterm connect $net
        touch $net
    }
}

# Move a pin to a net of the patch
proc eco_move {cell pin net_name} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "ECO: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "ECO: $cell/$pin has no net"
    }
    touch $old
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# Apply the patch
source $::env(EDITS)
puts "ECO: [dict size $touched] nets touched"

# Add the neighbours that blocked the last route
# A held wire that the router could not clear on an earlier attempt is
# rerouted as well.
if {[info exists ::env(RELEASED_NETS)] && [file exists $::env(RELEASED_NETS)]} {
    set file [open $::env(RELEASED_NETS)]
    foreach name [split [string trim [read $file]] "\n"] {
        if {$name ne ""} {
            touch [find_net $name]
            puts "ECO: rerouting $name, which blocked the last route"
        }
    }
    close $file
}

# Unroute the touched nets
set names [lsort [dict keys $touched]]
set file [open $::env(TOUCHED_NETS) w]
foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file

# Keep every spare still unused as it stands
set used 0
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
        incr spares
        if {![$inst isDoNotTouch]} {
            incr used
        }
    }
}
puts "ECO: $used of $spares spare gates used"

write_db $::env(EDIT_DB)
write_def $::env(EDIT_DEF)
