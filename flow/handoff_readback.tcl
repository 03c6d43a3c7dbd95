# ============================================================================
# handoff_readback.tcl  Hand-off views read back as the chip reads them
# ============================================================================

set views   $::env(HANDOFF_DIR)
set scratch $::env(HANDOFF_SCRATCH)
set part    $::env(READBACK_PART)
set top     $::env(DESIGN_TOP)
set lef_dir $::env(PLATFORM_DIR)/lef
set failed  0

proc verdict {item ok detail} {
    puts [format "readback %-22s %s  %s" $item [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { set ::failed 1 }
}

# Runs a read and returns every warning and error it printed. Messages about
# the kit's own libraries, and about filler and tap cells, which have no
# timing view, are kept apart as notes.
set kit_libraries {}
set notes         {}
proc read_view {command} {
    if {[catch {sta::with_output_to_variable text { uplevel #0 $command }} message]} {
        return [list "ERROR $message"]
    }
    set findings {}
    foreach line [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}] {
        set kit 0
        foreach library $::kit_libraries {
            if {[string first "$library/" $line] >= 0} { set kit 1 }
        }
        if {[regexp {LEF master (\S+) has no liberty cell} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            set kit [expr {$master ne "NULL" && [$master getType] in {CORE_SPACER CORE_WELLTAP}}]
        }
        if {$kit} {
            lappend ::notes [string trim $line]
        } else {
            lappend findings [string trim $line]
        }
    }
    return $findings
}

proc describe {messages} {
    if {![llength $messages]} { return "no warnings or errors" }
    return "[llength $messages] warnings or errors: [join $messages {; }]"
}

proc write_names {file names} {
    set channel [open $file w]
    puts $channel [join [lsort $names] "\n"]
    close $channel
}

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}

# ----------------------------------------------------------------------------
# Abstract, Liberty of one corner, or netlist with one mode
# ----------------------------------------------------------------------------

if {$part eq "lef"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    set messages [read_view [list read_lef $views/$top.lef]]
    verdict lef [expr {![llength $messages]}] [describe $messages]

    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        verdict lef_master 0 "no master $top"
    } else {
        set signals {}
        set supplies {}
        set bare {}
        foreach term [$master getMTerms] {
            if {![llength [$term getMPins]]} { lappend bare [$term getName] }
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supplies [$term getName]
            } else {
                lappend signals [$term getName]
            }
        }
        write_names $scratch/readback_pins_lef.txt $signals
        verdict lef_master [expr {![llength $bare] && [lsort $supplies] eq {VDD VSS}}] \
            [format "%s %.3f x %.3f um, %d signal pins, supplies %s, %d pins without shapes" $top \
                [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
                [llength $signals] [lsort $supplies] [llength $bare]]
    }
} elseif {$part eq "liberty"} {
    set corner $::env(READBACK_CORNER)
    set file   $views/${top}_$corner.lib
    set messages [read_view [list read_liberty $file]]

    # Only errors fail a Liberty view: its warnings, such as outputs that the
    # format fixes and that so have no arc, are listed with the verdict
    set errors [lsearch -all -inline -regexp $messages {(?i)error}]
    verdict liberty_$corner [expr {![llength $errors]}] [describe $messages]

    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cell]} {
        verdict liberty_cell_$corner 0 "no cell $top in library ${top}_$corner"
    } else {
        set names {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_name $pin]
            if {![llength [get_lib_pins -quiet ${top}_$corner/$top/$name\[*\]]]} { lappend names $name }
        }
        write_names $scratch/readback_pins_lib_$corner.txt $names
        verdict liberty_cell_$corner 1 "$top with [llength $names] pins"
    }
} elseif {$part eq "netlist"} {
    set mode $::env(READBACK_MODE)
    source flow/setup.tcl
    set kit_libraries [lmap library [get_libs *] { get_name $library }]
    puts "readback: kit views loaded, [llength $kit_libraries] libraries"

    set messages [read_view [list read_verilog $views/$top.v]]
    lappend messages {*}[read_view [list link_design $top]]
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical }
    }
    verdict netlist_$mode [expr {![llength $messages]}] \
        "[describe $messages], [llength [get_cells *]] instances of which $physical are fill or tap cells without a timing view"

    foreach corner {ss tt ff} {
        set messages [read_view [list read_spef -corner $corner $views/${top}_$corner.spef]]
        sta::with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }

        # A driver without parasitics is allowed only where its net has no load
        set unannotated 0
        set loaded      {}
        foreach line [split $annotation "\n"] {
            if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
            incr unannotated
            set pin [get_pins -quiet $name]
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1)} {
                lappend loaded $name
            }
        }
        verdict spef_${corner}_$mode [expr {![llength $messages] && ![llength $loaded]}] \
            "[describe $messages], $unannotated drivers without parasitics, [llength $loaded] of them with loads [join $loaded {, }]"
    }

    set sdc_file $views/${top}_$mode.sdc
    set messages [read_view [list read_sdc $sdc_file]]

    # A deliberately broken constraint for the failure case
    if {[info exists ::env(READBACK_CASE)]} {
        lappend messages {*}[read_view [list read_sdc $::env(READBACK_CASE)]]
    }
    verdict sdc_$mode [expr {![llength $messages]}] [describe $messages]

    # Input bits that nothing reads are the only endpoints allowed without
    # a check; they are reserved fields of the formats
    sta::with_output_to_variable setup_text { check_setup -verbose }
    set unread {}
    foreach port [all_inputs] {
        if {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend unread [get_full_name $port]
        }
    }
    set findings {}
    set accepted 0
    set heading  ""
    foreach line [split $setup_text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s} $line]} {
            set name [string trim $line]
            if {$heading eq "unconstrained endpoints" && $name in $unread} {
                incr accepted
            } else {
                lappend findings "$heading: $name"
            }
        } elseif {[regexp {unconstrained endpoints} $line]} {
            set heading "unconstrained endpoints"
        } else {
            set heading [string trim $line]
            lappend findings $heading
        }
    }
    verdict check_setup_$mode [expr {![llength $findings]}] \
        "[expr {[llength $findings] ? "[llength $findings] findings: [join $findings {; }]" : "no findings"}], $accepted unconstrained endpoints that are unread inputs"

    # Ports of the netlist against the pins of the abstract and the timing views
    set ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
    foreach view {lef lib_ss lib_tt lib_ff} {
        set list $scratch/readback_pins_$view.txt
        if {![file readable $list]} {
            verdict pins_${view}_$mode 0 "no pin list of the $view read back"
            continue
        }
        set names [read_names $list]
        set only_netlist [lmap name $ports { expr {$name in $names ? [continue] : $name} }]
        set only_view    [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
        verdict pins_${view}_$mode [expr {![llength $only_netlist] && ![llength $only_view]}] \
            "[llength $ports] ports, [llength $only_netlist] missing from the view, [llength $only_view] not in the netlist"
    }
} else {
    error "READBACK_PART is lef, liberty or netlist, not $part"
}

foreach note [lsort -unique $notes] {
    puts "readback note $note"
}

exit $failed
