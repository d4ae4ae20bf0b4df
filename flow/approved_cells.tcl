#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/approved_cells.tcl APPROVED_LIST DONT_USE_LIST"
    exit 2
}
lassign $argv approved_file dont_use_file

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set liberty_file $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set lef_file $kit_dir/lef/sky130_fd_sc_hd.lef

# Every cell is written as a dict: inputs, outputs (pin -> function),
# storage (ff, latch or gate) and whether its flop has a clear and a preset.
proc read_liberty_cells {path} {
    set cells [dict create]
    set channel [open $path r]
    set depth 0
    set cell ""
    set group ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell [dict create inputs {} outputs {} storage "" clear 0 preset 0]
        } elseif {$depth == 2 && $cell ne ""} {
            if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
                set group pin
            } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line -> group]} {
                if {[dict get $cells $cell storage] eq ""} {
                    dict set cells $cell storage $group
                }
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell storage gate
            }
        } elseif {$depth == 3 && $group eq "pin"} {
            if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
                if {$direction eq "input"} {
                    dict set cells $cell inputs [concat [dict get $cells $cell inputs] $pin]
                } elseif {![dict exists $cells $cell outputs $pin]} {
                    dict set cells $cell outputs $pin ""
                }
            } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
                dict set cells $cell outputs $pin $function
            }
        } elseif {$depth == 3 && $group eq "ff"} {
            if {[regexp {^\s*clear\s*:} $line]} {
                dict set cells $cell clear 1
            } elseif {[regexp {^\s*preset\s*:} $line]} {
                dict set cells $cell preset 1
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth < 2} {
            set cell ""
        }
        if {$depth < 3} {
            set group ""
        }
    }
    close $channel
    return $cells
}

# Number of input values for which a Liberty function is 1.
proc count_true_rows {function inputs} {
    set expression [string map {& " && " * " && " | " || " + " || " ^ " ^ "} $function]
    foreach input [lsort -decreasing $inputs] {
        regsub -all "\\m$input\\M" $expression "\$value($input)" expression
    }
    set count 0
    set rows [expr {1 << [llength $inputs]}]
    for {set row 0} {$row < $rows} {incr row} {
        foreach input $inputs bit [lsearch -all $inputs *] {
            set value($input) [expr {($row >> $bit) & 1}]
        }
        incr count [expr $expression]
    }
    return $count
}

# First rule that removes the cell, or "" when it is approved.
proc removal_rule {name cell} {
    set family [regsub {^sky130_fd_sc_hd__} $name ""]
    set inputs [dict get $cell inputs]
    set outputs [dict get $cell outputs]
    set storage [dict get $cell storage]
    set drive ""
    regexp {_(\d+)$} $family -> drive

    if {[string match lpflow_* $family]} {
        return "low-power-flow cell"
    }
    if {$storage in {latch statetable}} {
        return "latch"
    }
    if {$storage eq "ff" && [dict get $cell clear] && [dict get $cell preset]} {
        return "flop with set and reset"
    }
    # Every cell with five or more input pins goes, flops included: the scan
    # flops with a reset or an enable (sdfr*, sdfs*, sedf*) and the one
    # six-input cell, a222oi.
    if {[llength $inputs] >= 5} {
        return "five or more inputs"
    }
    if {$storage eq "" && [dict size $outputs] > 0} {
        if {[string match mux4_* $family]} {
            return "4:1 mux"
        }
        # A 4-input AND, OR, NAND or NOR, with any inverted inputs, is 1 on
        # exactly one input row or 0 on exactly one.
        if {[llength $inputs] == 4} {
            dict for {pin function} $outputs {
                set count [count_true_rows $function $inputs]
                if {$count == 1 || $count == 15} {
                    return "four-input AND, OR, NAND or NOR"
                }
            }
        }
    }
    if {$drive ne "" && [dict size $outputs] > 0} {
        if {$drive == 0} {
            return "drive strength 0"
        }
        # clkinv_16 is a clock inverter, not a clock buffer, and goes.
        if {$drive > 8 && ![string match clkbuf_* $family]} {
            return "drive above 8"
        }
    }
    return ""
}

# READ THE KIT
set cells [read_liberty_cells $liberty_file]

# Fill and tap cells have a LEF view only.
set channel [open $lef_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(sky130_fd_sc_hd__\S+)} $line -> name] && ![dict exists $cells $name]} {
        dict set cells $name [dict create inputs {} outputs {} storage "" clear 0 preset 0]
    }
}
close $channel

# APPLY THE RULES
set approved {}
set removed {}
array set rule_count {}
foreach name [lsort [dict keys $cells]] {
    set rule [removal_rule $name [dict get $cells $name]]
    if {$rule eq ""} {
        lappend approved $name
    } else {
        lappend removed $name
        incr rule_count($rule)
    }
}

if {[llength $approved] == 0 || [llength $removed] == 0} {
    puts stderr "approved_cells: no cells read from $liberty_file"
    exit 1
}

# WRITE THE LISTS
set total [dict size $cells]
set channel [open $approved_file w]
puts $channel "# Generated by flow/approved_cells.tcl from the installed sky130_fd_sc_hd kit. Do not edit."
puts $channel "# $total kit cells, [llength $removed] removed, [llength $approved] approved"
puts $channel [join $approved \n]
close $channel

set channel [open $dont_use_file w]
puts $channel [join $removed \n]
close $channel

foreach rule [lsort [array names rule_count]] {
    puts [format "%-34s %3d" $rule $rule_count($rule)]
}
puts "approved_cells: $total kit cells, [llength $removed] removed, [llength $approved] approved"
