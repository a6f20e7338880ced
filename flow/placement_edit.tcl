# Placement edits

# Buffers added inside a channel join its fence, so that legalization keeps
# them beside the read registers instead of pushing them out of the region.
proc legalize {block} {
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
            }
        }
    }
    detailed_placement -max_displacement $::max_displacement
}

# Put a cell into the channel fence that holds its location
# A bitmap's clock pin faces its channel, and legalization would push a
# clock gate placed beside it out of the fence, 20 um or more away (build
# B1), so the gate joins the channel's group.
proc join_channel {block inst} {
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            [lindex [$region getGroups] 0] addInst $inst
        }
    }
}

# Insert a buffer ahead of some loads
proc add_buffer {block master name input_net loads x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType [$input_net getSigType]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
