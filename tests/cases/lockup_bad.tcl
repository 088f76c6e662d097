# ============================================================
# lockup_bad.tcl  Lockup report on a path line it cannot read
# ============================================================

# Every path report gains a line of a form that the lockup report does not
# know, as another timer version might print, and the report must fail on
# it rather than pass over it.
rename report_checks report_checks_unchanged
proc report_checks {args} {
    uplevel 1 [list report_checks_unchanged {*}$args]
    sta::report_line "common path pessimism   removed"
}

source [file join [file dirname [file normalize [info script]]] .. .. scripts lockup_report.tcl]
