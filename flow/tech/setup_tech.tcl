# Seven-layer ASAP7 technology

set check_only 0
if {[lindex $argv 0] eq "-check"} {
    set check_only 1
    set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh setup_tech.tcl ?-check? PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv platform output
set platform [file normalize $platform]
set output [file normalize $output]

# V9 and Pad sit above M9 and can only connect through it, so they go as well.
set removed_layers {M8 M9 V7 V8 V9 Pad}
set removed_pattern {\m(M8|M9|V7|V8|V9|Pad)\M}
set top_metal 7

set library_lefs {
    asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef
    fakeram_256x64.lef
    fakeram7_128x64.lef
}
set tech_lef asap7_tech_1x_201209.lef

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text "\n"]
}

proc write_lines {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# Remove LEF blocks and shapes on removed layers
# Returns the kept lines. A LAYER block of a removed layer goes whole, as does
# a VIA or VIARULE that names one. Inside a MACRO, geometry that follows a
# LAYER statement of a removed layer goes, and so does a placed removed via.
proc strip_lef {lines} {
    global removed_layers
    set kept {}
    set removed_vias {}
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {^\s*(LAYER|VIA|VIARULE|MACRO)\s+(\S+)(.*)$} $line -> kind name rest]
                || [string match "*;*" $rest]} {
            lappend kept $line
            continue
        }
        set block [list $line]
        while {[incr i] < $count} {
            set line [lindex $lines $i]
            lappend block $line
            if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*\$" $line]} break
        }
        switch $kind {
            LAYER {
                if {$name ni $removed_layers} {
                    set kept [concat $kept $block]
                }
            }
            VIA - VIARULE {
                set uses_removed 0
                foreach body_line $block {
                    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> layer] && $layer in $removed_layers} {
                        set uses_removed 1
                    }
                }
                if {$uses_removed} {
                    lappend removed_vias $name
                } else {
                    set kept [concat $kept $block]
                }
            }
            MACRO {
                set skipping 0
                foreach body_line $block {
                    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> layer]} {
                        set skipping [expr {$layer in $removed_layers}]
                    } elseif {[regexp {^\s*(END|PORT|OBS|PIN)\M} $body_line]} {
                        set skipping 0
                    } elseif {[regexp {^\s*VIA\s.*\s(\S+)\s*;} $body_line -> via] && $via in $removed_vias} {
                        continue
                    }
                    if {!$skipping} {
                        lappend kept $body_line
                    }
                }
            }
        }
    }
    return $kept
}

# Remove extraction tables that involve a metal above the top
# A table starts at a "Metal N ..." line and runs to the next one.
proc strip_rules {lines} {
    global top_metal
    set kept {}
    set dropping 0
    foreach line $lines {
        if {[regexp {^Metal\s} $line]} {
            set dropping 0
            foreach number [regexp -all -inline {\d+} $line] {
                if {$number > $top_metal} {
                    set dropping 1
                }
            }
        } elseif {[regexp {^END DensityModel} $line]} {
            set dropping 0
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    return $kept
}

# Apply whole-line replacements
# Each entry maps one original line to a list of new lines.
proc replace_lines {lines replacements} {
    set result {}
    foreach line $lines {
        if {[dict exists $replacements $line]} {
            set result [concat $result [dict get $replacements $line]]
        } else {
            lappend result $line
        }
    }
    return $result
}

# Split lines into units for comparison
# A unit is a block from its header to its end, or else a single line. LEF
# blocks end at "END name", extraction tables at the next table.
proc split_units {lines style} {
    set units {}
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        set unit [list $line]
        if {$style eq "lef" && [regexp {^\s*(LAYER|VIA|VIARULE|MACRO)\s+(\S+)([^;]*)$} $line -> kind name]} {
            while {[incr i] < $count} {
                lappend unit [lindex $lines $i]
                if {[string trim [lindex $lines $i]] eq "END $name"} break
            }
        } elseif {$style eq "rules" && [regexp {^Metal\s} $line]} {
            while {$i + 1 < $count && ![regexp {^(Metal\s|END DensityModel)} [lindex $lines [expr {$i + 1}]]]} {
                lappend unit [lindex $lines [incr i]]
            }
        }
        lappend units $unit
    }
    return $units
}

# Compare a changed macro with its original
# Only shapes on removed layers may be missing. Returns the error count.
proc compare_macro {name original derived} {
    global removed_pattern
    set layers {}
    set layer ""
    foreach line $original {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^\s*(END|PORT|OBS|PIN)\M} $line]} {
            set layer ""
        }
        lappend layers $layer
    }
    set errors 0
    set shapes 0
    set j 0
    foreach line $derived {
        set found [lsearch -exact -start $j $original $line]
        if {$found < 0} {
            puts "  ERROR $name: [string trim [lindex $original 0]] gained a line: [string trim $line]"
            incr errors
            continue
        }
        for {} {$j < $found} {incr j} {
            set shape [regexp {^\s*(LAYER|RECT|POLYGON|PATH|VIA)\s} [lindex $original $j]]
            if {!$shape || ![regexp $removed_pattern [lindex $layers $j]]} {
                puts "  ERROR $name: [string trim [lindex $original 0]] lost a line that is no shape on a removed layer: [string trim [lindex $original $j]]"
                incr errors
            }
            incr shapes
        }
        incr j
    }
    set shapes [expr {$shapes + [llength $original] - $j}]
    puts "  $name: $shapes line(s) of shapes on removed layers taken out of [string trim [lindex $original 0]]"
    return $errors
}

# Compare an output with its original
# The output must be the original, after the declared replacements, with
# whole units deleted. A deleted unit is blank or is a block that names a
# removed layer. Prints what was removed and returns the error count.
proc compare {name original derived replacements style removed_test} {
    set expected [split_units [replace_lines $original $replacements] $style]
    set derived [split_units $derived $style]
    set errors 0
    set removed {}
    set j 0
    foreach unit $derived {
        set found [lsearch -exact -start $j $expected $unit]
        if {$found < 0 && [regexp {^\s*MACRO\s} [lindex $unit 0]]} {
            set found [lsearch -exact -start $j -index 0 $expected [lindex $unit 0]]
            if {$found >= 0} {
                incr errors [compare_macro $name [lindex $expected $found] $unit]
            }
        }
        if {$found < 0} {
            puts "  ERROR $name: not in the original: [string trim [lindex $unit 0]]"
            incr errors
            continue
        }
        set removed [concat $removed [lrange $expected $j [expr {$found - 1}]]]
        set j [expr {$found + 1}]
    }
    set removed [concat $removed [lrange $expected $j end]]

    set headers {}
    set line_count 0
    foreach unit $removed {
        if {[string trim [join $unit ""]] eq ""} continue
        incr line_count [llength $unit]
        set named 0
        foreach line $unit {
            if {[{*}$removed_test $line]} {
                set named 1
            }
        }
        if {!$named} {
            puts "  ERROR $name: removed, but names no removed layer: [string trim [lindex $unit 0]]"
            incr errors
        }
        lappend headers [string trim [lindex $unit 0]]
    }
    dict for {old new} $replacements {
        if {$old in $original} {
            set shown [string trim $old]
            if {[string length $shown] > 72} {
                set shown "[string range $shown 0 68]..."
            }
            puts "  $name: replaced \"$shown\" by [llength $new] line(s)"
        }
    }
    puts "  $name: [llength $headers] unit(s) removed, $line_count line(s)"

    # Group extraction tables by metal and kind to keep the listing short
    set groups [dict create]
    foreach header $headers {
        if {$style eq "rules"} {
            regsub {^(Metal \d+) OVER \d+ UNDER .*$} $header {\1 OVERUNDER} header
            regsub {^(Metal \d+ \S+) .*$} $header {\1} header
        }
        dict incr groups $header
    }
    dict for {header number} $groups {
        puts [expr {$number > 1 ? "    - $header ($number tables)" : "    - $header"}]
    }
    return $errors
}

proc names_removed_layer {line} {
    global removed_pattern
    return [regexp $removed_pattern $line]
}

proc names_high_metal {line} {
    global top_metal
    if {![regexp {^Metal\s} $line]} {
        return 0
    }
    foreach number [regexp -all -inline {\d+} $line] {
        if {$number > $top_metal} {
            return 1
        }
    }
    return 0
}

# Find any name of a removed layer left in a file
proc find_leftovers {name lines} {
    global removed_pattern
    set errors 0
    set number 0
    foreach line $lines {
        incr number
        if {[regexp $removed_pattern $line]} {
            puts "  ERROR $name:$number still names a removed layer: [string trim $line]"
            incr errors
        }
    }
    return $errors
}

# KLayout technology replacements
set lyt_source [file join $platform KLayout asap7.lyt]
set lyt_lines [read_lines $lyt_source]
set lyt_replacements [dict create]
set lef_paths [list [file join $output lef $tech_lef]]
foreach lef $library_lefs {
    lappend lef_paths [file join $output lef $lef]
}
foreach line $lyt_lines {
    if {[regexp {^(\s*)<base-path>} $line -> indent]} {
        dict set lyt_replacements $line [list "$indent<base-path>[file join $output klayout]/</base-path>"]
    } elseif {[regexp {^(\s*)<lef-files>} $line -> indent]} {
        set entries {}
        foreach path $lef_paths {
            lappend entries "$indent<lef-files>$path</lef-files>"
        }
        dict set lyt_replacements $line $entries
    } elseif {[regexp {^(\s*)<layer-map>layer_map\((.+)\)</layer-map>} $line -> indent map]} {
        set entries {}
        foreach entry [split $map ";"] {
            if {![regexp $removed_pattern $entry]} {
                lappend entries $entry
            }
        }
        dict set lyt_replacements $line [list "$indent<layer-map>layer_map([join $entries ";"])</layer-map>"]
    } elseif {[regexp {<(connection|symbols)>} $line] && [regexp $removed_pattern $line]} {
        dict set lyt_replacements $line {}
    }
}

# Router layer range replacements
set fastroute_source [file join $platform fastroute.tcl]
set fastroute_replacements [dict create]
foreach line [read_lines $fastroute_source] {
    set new [string map [list \
        {$::env(MIN_ROUTING_LAYER)} M2 \
        {$::env(MAX_ROUTING_LAYER)} M$top_metal \
        {$::env(MIN_CLK_ROUTING_LAYER)} M4] $line]
    if {$new ne $line} {
        dict set fastroute_replacements $line [list $new]
    }
}

# Extraction rules replacements
set rules_source [file join $platform rcx_patterns.rules]
set rules_replacements [dict create]
foreach line [read_lines $rules_source] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        dict set rules_replacements $line [list "LayerCount $top_metal"]
    }
}

# Derive the files
if {!$check_only} {
    puts "setup_tech: deriving the M1-M$top_metal stack from $platform"
    foreach lef [concat [list $tech_lef] $library_lefs] {
        set lines [strip_lef [read_lines [file join $platform lef $lef]]]
        write_lines [file join $output lef $lef] $lines
    }

    set lines [strip_rules [read_lines $rules_source]]
    write_lines [file join $output rcx_patterns.rules] [replace_lines $lines $rules_replacements]

    set lines {}
    foreach line [read_lines [file join $platform openRoad make_tracks.tcl]] {
        if {![regexp {^make_tracks\s+(\S+)} $line -> layer] || $layer ni $removed_layers} {
            lappend lines $line
        }
    }
    write_lines [file join $output make_tracks.tcl] $lines

    set lines {}
    foreach line [read_lines [file join $platform setRC.tcl]] {
        if {![regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> type layer] || $layer ni $removed_layers} {
            lappend lines $line
        }
    }
    write_lines [file join $output setRC.tcl] $lines

    write_lines [file join $output fastroute.tcl] [replace_lines [read_lines $fastroute_source] $fastroute_replacements]
    write_lines [file join $output klayout asap7.lyt] [replace_lines $lyt_lines $lyt_replacements]
    file copy -force [file join $platform KLayout asap7.lyp] [file join $output klayout asap7.lyp]
}

# Compare every output with its original
puts "setup_tech: comparing $output with the platform"
set errors 0
foreach lef [concat [list $tech_lef] $library_lefs] {
    set derived_path [file join $output lef $lef]
    if {![file exists $derived_path]} {
        puts "  ERROR missing $derived_path"
        incr errors
        continue
    }
    set derived [read_lines $derived_path]
    incr errors [compare $lef [read_lines [file join $platform lef $lef]] $derived {} lef names_removed_layer]
    incr errors [find_leftovers $lef $derived]
}

set derived [read_lines [file join $output rcx_patterns.rules]]
incr errors [compare rcx_patterns.rules [read_lines $rules_source] $derived $rules_replacements rules names_high_metal]
foreach line $derived {
    if {[names_high_metal $line]} {
        puts "  ERROR rcx_patterns.rules: table above M$top_metal left: $line"
        incr errors
    }
    if {[regexp {^LayerCount\s+(\d+)} $line -> layer_count] && $layer_count != $top_metal} {
        puts "  ERROR rcx_patterns.rules: $line, expected $top_metal"
        incr errors
    }
}

foreach {name source} [list \
        make_tracks.tcl [file join $platform openRoad make_tracks.tcl] \
        setRC.tcl [file join $platform setRC.tcl]] {
    set derived [read_lines [file join $output $name]]
    incr errors [compare $name [read_lines $source] $derived {} lines names_removed_layer]
    incr errors [find_leftovers $name $derived]
}

set derived [read_lines [file join $output fastroute.tcl]]
incr errors [compare fastroute.tcl [read_lines $fastroute_source] $derived $fastroute_replacements lines names_removed_layer]
if {![regexp -line {^set_routing_layers -signal M2-M7$} [join $derived "\n"]]} {
    puts "  ERROR fastroute.tcl: signal layer range is not M2-M7"
    incr errors
}

set derived [read_lines [file join $output klayout asap7.lyt]]
incr errors [compare asap7.lyt $lyt_lines $derived $lyt_replacements lines names_removed_layer]
incr errors [find_leftovers asap7.lyt $derived]
foreach path $lef_paths {
    if {![file exists $path]} {
        puts "  ERROR asap7.lyt: LEF $path does not exist"
        incr errors
    }
}

# The layer properties only colour the layers in the viewer, so they stay as they are.
if {[read_lines [file join $output klayout asap7.lyp]] ne [read_lines [file join $platform KLayout asap7.lyp]]} {
    puts "  ERROR asap7.lyp differs from the platform's"
    incr errors
}

if {$errors} {
    puts "setup_tech: FAIL, $errors error(s)"
    exit 1
}
puts "setup_tech: PASS, no shape, layer, via or table above M$top_metal is left"
