# ----------------------------------------------------------------------------
# remove_buffer_guard.tcl
# Self-test of remove_buffer_cell on the placed design
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl

set passed 0
set failed 0

proc report {case ok why} {
    if {$ok} {
        puts "guard: $case pass"
        incr ::passed
    } else {
        puts "guard: $case FAIL $why"
        incr ::failed
    }
}

proc inst_count {} {
    return [llength [[ord::get_db_block] getInsts]]
}

# WRANGEL_GUARD_BAD=1 reads a copy of chain_buffers.tcl without the check
# on the count removed, on which the strip case must fail
proc source_chain_buffers {} {
    if {[setting_from_env WRANGEL_GUARD_BAD 0] ne "1"} {
        source flow/chain_buffers.tcl
        return
    }
    set file [open flow/chain_buffers.tcl]
    set text [read $file]
    close $file
    set count [regsub {\n[ \t]*if \{\$removed > 1\} \{\n[^\n]*\n[ \t]*\}} $text "" text]
    if {$count != 1} {
        error "the count check of remove_buffer_cell was not found in flow/chain_buffers.tcl"
    }
    file mkdir $::build_dir/logs
    set copy $::build_dir/logs/chain_buffers_unguarded.tcl
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    puts "remove_buffer_guard: reading $copy, without the count check"
    source $copy
}

# ============================================================================
# Buffers for the cases
# ============================================================================

# Plain buffers, by name
proc plain_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set nets {}
        foreach direction {INPUT OUTPUT} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        if {[llength $nets] != 2} {
            continue
        }
        set plain 1
        foreach net $nets {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
                set plain 0
            }
        }
        foreach pin {A X} {
            if {[sta::is_clock [get_pins [$inst getName]/$pin]]} {
                set plain 0
            }
        }
        if {$plain} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_net {name} {
    set slash [string last / $name]
    set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return ""
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# ============================================================================
# Cases
# ============================================================================

# One buffer out, loads on its input net
proc removal_case {case inst} {
    set name   [$inst getName]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set input_name  [$input getName]
    set output_name [$output getName]
    set driver ""
    set loads  {}
    foreach iterm [$input getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [pin_name $iterm]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [pin_name $iterm]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        report $case 0 "$name has no driver or no load"
        return
    }
    set count  [inst_count]
    set result [remove_buffer_cell $inst]
    set removed [expr {$count - [inst_count]}]
    set moved {}
    foreach load $loads {
        if {[pin_net $load] ne $input_name} {
            lappend moved "$load on '[pin_net $load]'"
        }
    }
    if {$result != 1} {
        report $case 0 "$name: returned $result, not 1"
    } elseif {$removed != 1} {
        report $case 0 "$name: $removed cells removed, not 1"
    } elseif {[[ord::get_db_block] findInst $name] ne "NULL"} {
        report $case 0 "$name is still in the design"
    } elseif {[pin_net $driver] ne $input_name} {
        report $case 0 "$name: its driver $driver left $input_name"
    } elseif {[llength $moved]} {
        report $case 0 "$name: loads not on $input_name: [join $moved {, }]"
    } else {
        puts "remove_buffer_cell: $name out, [llength $loads] loads of $output_name on $input_name"
        report $case 1 ""
    }
}

# Name not matched, nothing out
proc refusal_case {case inst name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        report $case 0 "an instance $name is already in the design"
        return
    }
    $inst rename $name
    set matched [llength [get_cells -quiet $name]]
    if {$matched == 1} {
        report $case 0 "get_cells finds the one cell '$name', so the case does not apply"
        return
    }
    set count  [inst_count]
    set result [remove_buffer_cell $inst]
    set removed [expr {$count - [inst_count]}]
    if {$result != 0} {
        report $case 0 "'$name' ($matched cells by name): returned $result, not 0"
    } elseif {$removed != 0} {
        report $case 0 "'$name' ($matched cells by name): $removed cells removed"
    } elseif {[[ord::get_db_block] findInst $name] eq "NULL"} {
        report $case 0 "'$name' is no longer in the design"
    } else {
        puts "remove_buffer_cell: '$name' matches $matched cells by name, none removed"
        report $case 1 ""
    }
}

# remove_buffers given a name that matches nothing, as in run 60, strips
# every buffer. A stub in its place does that for any argument, and the
# stage must stop.
proc strip_case {case inst} {
    set name  [$inst getName]
    set count [inst_count]
    # Stub
    rename ::remove_buffers ::remove_buffers_original
    proc ::remove_buffers {args} {
        remove_buffers_original remove_buffer_guard_no_such_cell
    }
    try {
        set caught [catch {remove_buffer_cell $inst} message]
    } finally {
        # Original back
        rename ::remove_buffers ""
        rename ::remove_buffers_original ::remove_buffers
    }
    set removed [expr {$count - [inst_count]}]
    set expected "remove_buffer_cell: $removed cells removed for $name"
    if {$removed <= 1} {
        report $case 0 "the stub removed $removed cells, so the case does not apply"
    } elseif {!$caught} {
        report $case 0 "$removed cells removed and no error, returned $message"
    } elseif {$message ne $expected} {
        report $case 0 "error '$message', not '$expected'"
    } else {
        puts "remove_buffer_cell: error '$message'"
        report $case 1 ""
    }
}

# ============================================================================
# Run
# ============================================================================

if {[catch {
    source_chain_buffers
    # Two threads, so that the test can run beside a flow stage
    set_thread_count 2
    read_db [setting_from_env WRANGEL_CHECK_DB $build_dir/5_global_place.odb]
    load_mode func
    set block [ord::get_db_block]

    set buffers [plain_buffers]
    if {[llength $buffers] < 6} {
        error "[llength $buffers] plain buffers in the design, 6 needed"
    }
    lassign $buffers plain escaped unmatched ambiguous strip other
    puts "remove_buffer_guard: [llength $buffers] plain buffers, from $plain"

    set cases {
        plain     {removal_case plain [$block findInst $plain]}
        escaped   {
            set inst [$block findInst $escaped]
            $inst rename {clkbuf_3_0_0_g_bank\[4\].u_merge_buffer.drain_clock}
            removal_case escaped $inst
        }
        unmatched {refusal_case unmatched [$block findInst $unmatched] "$unmatched probe"}
        ambiguous {refusal_case ambiguous [$block findInst $ambiguous] "[string range $other 0 end-1]?"}
        strip     {strip_case strip [$block findInst $strip]}
    }
    # The escaped case is run 60's tree cell, which get_cells found by its
    # name. A name with a space is read as two patterns, and one ending in
    # ? as a pattern that matches its neighbours too. Strip goes last: it
    # leaves no buffer.
    foreach {case script} $cases {
        if {[catch $script message]} {
            report $case 0 "error: $message"
        }
    }
    if {[info commands ::remove_buffers_original] ne "" || [info commands ::remove_buffers] eq ""} {
        error "remove_buffers was not restored after the strip case"
    }
} message]} {
    puts "remove_buffer_guard: error: $message"
    exit 1
}

puts "remove_buffer_guard: $passed passed, $failed failed"
exit [expr {$failed > 0}]
