# ============================================================================
# integration_report.tcl : clock and port tables for the integration notes
# ============================================================================
# Usage: tclsh scripts/integration_report.tcl FOLDER RUN
# Reads FOLDER/MODE_CORNER.txt from scripts/integration_timing.tcl for the
# modes func and shift at SS, TT and FF, and writes the tables to
# FOLDER/integration_report.txt. RUN names the run that built the layout.
# A missing file or section, a line that does not parse, or an interface
# without a timed port fails the report, and nothing is written.

if {[llength $argv] != 2} {
    puts "integration_report: FAIL, usage: tclsh scripts/integration_report.tcl FOLDER RUN"
    exit 1
}
lassign $argv folder run
file delete -force [file join $folder integration_report.txt]

set corners {SS TT FF}
set modes   {func shift}
set interfaces [dict create func {rx alloc fab apb} shift {scan}]
set titles [dict create rx "link layer (rx_)" alloc "allocation (alloc_)" \
    fab "fabric (fab_)" apb "APB (apb_)" scan "scan (scan_)"]
set sections {inputs clocks ports end}

proc fail {message} {
    puts "integration_report: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------- reading
# Each line is matched against the patterns of its section. Numbers are
# signed decimals, names have no blanks.
set number {-?[0-9]+(?:\.[0-9]+)?}
set side   "(max|min) (?:(\\S+) ($number) ($number) ($number)|- - - -)"
set patterns [dict create \
    inputs [list \
        {^corner (SS|TT|FF)$} \
        {^mode (func|shift)$} \
        {^(database|parasitics|constraints) (\S+)$} \
        {^unannotated ([0-9]+) 0$}] \
    clocks [list \
        "^period (link_clk|apb_pclk) ($number)\$" \
        "^pin_load (link_clk|apb_pclk) ($number) ($number)\$" \
        "^latency (link_clk|apb_pclk) (pin_net|registers|srams|all) (\[0-9\]+) ($number) ($number) ($number) ($number)\$" \
        "^mean_arrival (link_clk|apb_pclk) ($number)\$"] \
    ports [list \
        "^port (rx|alloc|fab|apb|scan) (\\S+) (in|out) $side $side\$" \
        {^untimed (rx|alloc|fab|apb|scan) (\S+) (in|out) (constant|no_path)$}] \
    end {}]

proc read_report {file mode corner} {
    global patterns sections
    if {![file isfile $file]} { fail "$file missing" }
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    set section ""
    set seen {}
    set record [dict create lines {} inputs {}]
    set count 0
    foreach line $lines {
        incr count
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[regexp {^section (\S+)$} $line -> name]} {
            set expected [lindex $sections [llength $seen]]
            if {$name ne $expected} { fail "$file line $count: section '$name' where '$expected' was expected" }
            lappend seen $name
            set section $name
            continue
        }
        if {$section in {"" end}} { fail "$file line $count: text outside a section: $line" }
        set matched 0
        foreach pattern [dict get $patterns $section] {
            if {[regexp $pattern $line]} { set matched 1; break }
        }
        if {!$matched} { fail "$file line $count: cannot parse '$line'" }
        dict lappend record lines [list $section $line]
    }
    if {$seen ne $sections} {
        fail "$file: sections [join $seen {, }] found, [join $sections {, }] needed"
    }
    foreach item [dict get $record lines] {
        lassign $item section line
        if {[regexp {^corner (\S+)$} $line -> value] && $value ne $corner} { fail "$file is for corner $value" }
        if {[regexp {^mode (\S+)$} $line -> value] && $value ne $mode} { fail "$file is for mode $value" }
        if {[regexp {^(database|parasitics|constraints) (\S+)$} $line -> key value]} { dict set record inputs $key $value }
    }
    foreach key {database parasitics constraints} {
        if {![dict exists $record inputs $key]} { fail "$file: no $key line" }
    }
    return $record
}

# ---------------------------------------------------------------- figures
# latency(MODE,CORNER,CLOCK,GROUP) = {pins min mean max spread}
# worst(CORNER,INTERFACE,CLOCK,DIRECTION,SIDE) = {ports figure budget slack}
set inputs {}
foreach mode $modes {
    foreach corner $corners {
        set record [read_report [file join $folder ${mode}_$corner.txt] $mode $corner]
        lappend inputs [list $mode $corner [dict get $record inputs]]
        foreach item [dict get $record lines] {
            lassign $item section line
            set fields [split $line " "]
            switch -- [lindex $fields 0] {
                period       { set period($corner,[lindex $fields 1]) [lindex $fields 2] }
                pin_load     { set pin_load($corner,[lindex $fields 1]) [lrange $fields 2 3] }
                mean_arrival { set mean_arrival($mode,$corner,[lindex $fields 1]) [lindex $fields 2] }
                latency      { set latency($mode,$corner,[lindex $fields 1],[lindex $fields 2]) [lrange $fields 3 end] }
                untimed {
                    lassign $fields - interface port direction reason
                    lappend untimed($interface) "$port ($reason)"
                }
                port {
                    lassign $fields - interface port direction
                    foreach {side clock figure budget slack} [lrange $fields 4 end] {
                        if {$clock eq "-"} continue
                        set key $corner,$interface,$clock,$direction,$side
                        if {![info exists worst($key)]} {
                            set worst($key) [list 1 $figure $budget $slack]
                            continue
                        }
                        # the worst requirement: the longest setup and hold
                        # and clock to output at max, the shortest at min
                        lassign $worst($key) ports old_figure old_budget old_slack
                        if {$direction eq "out" && $side eq "min" ? $figure < $old_figure : $figure > $old_figure} {
                            set old_figure $figure
                            set old_budget $budget
                        }
                        set worst($key) [list [expr {$ports + 1}] $old_figure $old_budget [expr {min($old_slack, $slack)}]]
                    }
                }
            }
        }
    }
}

# every clock group and every interface in both directions where it has ports
foreach corner $corners {
    foreach clock {link_clk apb_pclk} {
        if {![info exists latency(func,$corner,$clock,registers)]} { fail "func $corner: no register latency of $clock" }
        if {![info exists pin_load($corner,$clock)]} { fail "$corner: no pin load of $clock" }
    }
    if {![info exists latency(func,$corner,link_clk,srams)]} { fail "func $corner: no SRAM latency of link_clk" }
    foreach mode $modes {
        foreach interface [dict get $interfaces $mode] {
            foreach direction {in out} {
                if {![llength [array names worst $corner,$interface,*,$direction,max]]} {
                    fail "$mode $corner: no timed $direction port of $interface"
                }
            }
        }
    }
}

# ---------------------------------------------------------------- tables
proc table {widths rows} {
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule]
    foreach row $rows {
        if {$row eq "rule"} { lappend text $rule; continue }
        lappend text [string trimright [join [lmap width $widths cell $row { format "%-${width}s" $cell }] "  "]]
    }
    lappend text $rule
    return [join $text \n]
}

proc cell {value} { format %.1f $value }

set text {}
lappend text "Generated by scripts/integration_report.tcl from $run. Times in ps."
foreach item $inputs {
    lassign $item mode corner files
    lappend text "  $mode $corner: [dict get $files database], [dict get $files parasitics], [dict get $files constraints]"
}
lappend text ""

# clock latency
lappend text "Clock insertion delay from the clock pin, midway between early and late arrival"
lappend text "(the pin driven by BUFx4_ASAP7_75t_L; the pin net row is that driver and the"
lappend text "wire from the pin to the first buffers, which every other row includes)."
lappend text ""
set rows [list {Clock Corner Sinks Pins Min Mean Max Spread "Pin load (fF)"} rule]
foreach clock {link_clk apb_pclk} {
    foreach corner $corners {
        foreach group {pin_net registers srams all} {
            if {![info exists latency(func,$corner,$clock,$group)]} continue
            lassign $latency(func,$corner,$clock,$group) pins lo mean hi spread
            set label [dict get {pin_net "pin net" registers registers srams "SRAM pins" all "registers and SRAMs"} $group]
            set load [expr {$group eq "pin_net" ? [join $pin_load($corner,$clock) " to "] : ""}]
            lappend rows [list "``$clock``" $corner $label $pins [cell $lo] [cell $mean] [cell $hi] [cell $spread] $load]
        }
    }
}
lappend text [table {12 6 19 5 6 6 6 6 14} $rows]
lappend text ""
foreach corner $corners {
    lappend text "Mean register arrival as sign-off counts it, $corner: link_clk $mean_arrival(func,$corner,link_clk) ps, apb_pclk $mean_arrival(func,$corner,apb_pclk) ps"
}
lappend text ""

# port timing
foreach direction {in out} {
    if {$direction eq "in"} {
        lappend text "Inputs: worst setup and hold requirement at the port against the time that the budget leaves, and the worst slack."
        set heading {Interface Clock Corner Ports "Setup" "Budget" "Slack" "Hold" "Budget" "Slack"}
    } else {
        lappend text "Outputs: longest and shortest clock to output against what the budget allows and needs, and the worst slack."
        set heading {Interface Clock Corner Ports "Max" "Allowed" "Slack" "Min" "Needed" "Slack"}
    }
    lappend text ""
    set rows [list $heading rule]
    foreach interface {rx alloc fab apb scan} {
        set mode [expr {$interface eq "scan" ? "shift" : "func"}]
        foreach corner $corners {
            foreach key [lsort [array names worst $corner,$interface,*,$direction,max]] {
                set clock [lindex [split $key ,] 2]
                set row [list [dict get $titles $interface] "``$clock``" "$corner $mode"]
                lassign $worst($key) ports figure budget slack
                lappend row $ports [cell $figure] [cell $budget] [cell $slack]
                set key_min $corner,$interface,$clock,$direction,min
                if {[info exists worst($key_min)]} {
                    lassign $worst($key_min) - figure budget slack
                    lappend row [cell $figure] [cell $budget] [cell $slack]
                } else {
                    lappend row - - -
                }
                lappend rows $row
            }
        }
    }
    lappend text [table {20 12 9 5 7 7 7 7 7 7} $rows]
    lappend text ""
}

lappend text "Ports without a timing path or with a constant value:"
foreach interface {rx alloc fab apb scan} {
    if {![info exists untimed($interface)]} continue
    # each port is listed once for every corner read
    set names [lsort -unique -dictionary $untimed($interface)]
    lappend text "  [dict get $titles $interface]: [join $names {, }]"
}

set file [file join $folder integration_report.txt]
set channel [open $file w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
puts "integration_report: written to $file"
