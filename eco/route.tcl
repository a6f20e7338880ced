# Route the touched nets alone

source [file join [file dirname [info script]] .. flow route_settings.tcl]
set_thread_count $::threads
foreach lef $::lefs {
    read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

# Give the layers the RC values of the released database
# The LEF carries none, and extraction reads the via resistances from the
# layers, so without them every wire in this database timed faster. The
# values take their units from Liberty.
foreach lib $::liberty(slow) {
    read_liberty $lib
}
source $::rc_tcl
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DB)
foreach layer [[$base getTech] getLayers] {
    set own [[ord::get_db_tech] findLayer [$layer getName]]
    foreach property {getResistance getCapacitance getEdgeCapacitance} {
        if {[$own $property] != [$layer $property]} {
            error "ECO route: [$layer getName] $property [$own $property], released [$layer $property]"
        }
    }
}
odb::dbDatabase_destroy $base

set file [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file

# Hold every other wire
# The router also moves the wires of neighbouring nets. Each routed net that
# the patch leaves alone is made special for this session, with its shapes
# as special wires, so that the router sees fixed metal. Its own wire is
# kept aside and put back afterwards.
set held 0
set shapes 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    set saved($name) [odb::dbWire_create $block]
    $saved($name) append $wire
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                    [expr {[$box yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held with $shapes shapes, [llength $touched] nets to route"

# Route the touched nets
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
set_routing_layers -clock $::min_clock_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::congestion_iterations -verbose

# Stop early on a violation against a held wire
# The router cannot move a held wire, so such a violation stays through
# every later iteration (five of them through 64 on the first attempt).
# The wire is released for the next attempt instead.
set eco_end_iterations 16
detailed_route \
    -output_drc $::env(ROUTE_DRC) \
    -droute_end_iter $eco_end_iterations \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO route: $violations router violations"

# Put the held wires back
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists saved($name)]} {
        continue
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $saved($name) attach $net
    unset saved($name)
}
if {[array size saved]} {
    error "ECO route: [array size saved] held wires lost their nets"
}

write_db $::env(ROUTED_DB)
write_def $::env(ROUTED_DEF)
