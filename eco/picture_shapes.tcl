# Shapes of the ECO for its picture

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]

set file [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file

proc box_line {kind box {layer ""}} {
    return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer"
}

# Cells by their part in the ECO
# A used spare drives a net.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set base [regsub {\[[0-9]+\]$} [string map {\\ ""} $name] ""]
    if {[string match spare_* $name] && ![string match *_tie $name]} {
        set kind spare
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set kind used
            }
        }
    } elseif {$base in $::env(CHANGED_REGISTERS)} {
        set kind register
    } else {
        set kind cell
    }
    puts $out [box_line $kind [$inst getBBox]]
}

# Wires of the touched nets
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                puts $out [box_line wire [$shape getBox] [[$shape getTechLayer] getName]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
}
close $out
