# The threshold-voltage swap stage reads its violators from the limit report. This test feeds its parser one good
# report and one with a line it does not know, which must stop it. Run: openroad -exit -no_init tests/eco/eco_vt_parser.tcl
set f [open [file join [file dirname [file normalize [info script]]] .. .. flow libra_corr eco_vt.tcl]]; set text [read $f]; close $f
regexp {proc eco_vt_violators \{\} \{.*?\n\}\n} $text procdef
eval $procdef
rename report_check_types {}
set ::fake {}
proc report_check_types {args} { foreach l [split $::fake "\n"] { sta::report_line $l } }
set ::fake "max slew\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------\nu_a/_1_/A  320.00  323.50   -3.50 (VIOLATED)\n"
set good [eco_vt_violators]
puts "good: $good"
if {[llength $good] != 1} { puts "good report misread"; exit 1 }
set ::fake "max slew\nPin                                    Limit    Slew   Slack\nu_a/_1_/A  320.00  323.50   -3.50 (VIOLATED) extra\n"
if {[catch {eco_vt_violators} msg]} { puts "bad input stopped: $msg" } else { puts "bad input passed: $msg"; exit 1 }
