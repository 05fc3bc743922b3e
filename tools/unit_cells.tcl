# Cells of each unit

# Read the words of this script. The synthesis script reads the same words and passes over these three.
array set unit_option {keep {} borders kept registers kept}
foreach word $argv {
    set at [string first = $word]
    if {$at > 0} { set unit_option([string range $word 0 $at-1]) [string range $word $at+1 end] }
}
puts "unit_cells: $unit_option(borders) borders, $unit_option(registers) registers"

# Keep the units as modules. Under across, every module stays, logic is optimised over the borders as in the flat
# run, and the cells are then grouped into the modules, so modules without registers can vanish into their parent.
switch -- $unit_option(borders) {
    kept {
        if {$unit_option(keep) eq ""} { error "unit_cells.tcl: keep= is missing" }
        set_keep_hierarchy {*}[split $unit_option(keep) ,]
    }
    across {
        set_keep_hierarchy -all -across
    }
    none {
    }
    default {
        error "unit_cells.tcl: borders= takes kept, across or none, got $unit_option(borders)"
    }
}

# Let constant and equal registers go, to show which ones the project's run keeps only because it keeps every
# register. The synthesis script's own call is then passed over.
switch -- $unit_option(registers) {
    kept {
    }
    settled {
        proc set_keep_registers {} { puts "unit_cells: constant and equal registers may go" }
    }
    default {
        error "unit_cells.tcl: registers= takes kept or settled, got $unit_option(registers)"
    }
}

# Synthesize with the level's own script, libraries, don't-use list and settings
source [file join [file dirname [info script]] synthesis.tcl]

# Count the cells of each instance path
set counts [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set path [join [lrange [split $name /] 0 end-1] /]
    if {$path eq ""} { set path . }
    set kind logic
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        set kind macro
    } else {
        switch -glob -- $master {
            ICG* { set kind clock_gate }
            DFF* - SDF* - DHL* - DLL* { set kind register }
        }
    }
    dict incr counts "$path $kind"
}

# Write one line per path and kind, and what became of each register of the RTL
set handle [open $out/units.txt w]
puts $handle "# path kind cells"
foreach key [lsort [dict keys $counts]] {
    puts $handle "$key [dict get $counts $key]"
}
close $handle
write_register_record -relations $out/registers.txt
puts "unit_cells: [dict size $counts] paths and kinds in $out/units.txt"
