# ============================================================
# eq_job.tcl  Equivalence job of a netlist against the RTL
# ============================================================

lassign $argv kind top netlist hints work_dir threads clocks
set rtl_files [lrange $argv 7 end]

if {$kind ni {synth layout}} { error "kind must be synth or layout, not $kind" }
foreach file [list $netlist {*}$rtl_files] {
    if {![file isfile $file]} { error "missing input $file" }
}

# eqcheck refuses paths through a link and inputs in its own folder
set work [file normalize $work_dir]
set inputs $work/in
file delete -force $inputs $work/job.yaml $work/report.json $work/eqcheck.log
file mkdir $inputs

# Libraries as synthesis reads them
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_set [expr {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""
                     ? $::env(MACRO_MASTERS) : "fakeram_256x64 fakeram7_256x32 fakeregfile_32x46"}]
set macro_libs [lmap macro $macro_set { string cat $lib_dir/$macro.lib }]

# Reference from the RTL; scan outputs leave it when the netlist has chains
set ref_args [list --top $top -o $inputs/ref.v --findings $inputs/ref.found]
foreach lib [concat $cell_libs $macro_libs] { lappend ref_args --lib $lib }
if {[info exists ::env(RTL_INC)]} {
    foreach folder $::env(RTL_INC) { lappend ref_args -I $folder }
}
if {$kind eq "layout"} { lappend ref_args --remove-port scan_out }
exec gatesyn ref {*}$ref_args {*}$rtl_files >@ stdout 2>@ stderr

# Netlist copy; with scan, its chain outputs become plain wires
set channel [open $netlist]
set text [read $channel]
close $channel
if {$kind eq "layout"} {
    set wire_exists [regexp {\n\s*wire(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text]
    set replacement [expr {$wire_exists ? "\\1" : "\\1wire\\2 scan_out;"}]
    if {![regsub {(\n\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text $replacement text]} {
        error "no scan_out output in $netlist"
    }
    if {![regsub {(module\s+\S+\s*\([^)]*?),\s*scan_out\s*([,)])} $text {\1\2} text]} {
        error "scan_out is not in the port list of $netlist"
    }
}
set channel [open $inputs/net.v w]
puts -nonewline $channel $text
close $channel

set hint_list {}
if {$hints ne "-"} {
    if {![file isdirectory $hints]} { error "missing synthesis stages $hints" }
    file copy $hints $inputs/stages
    set hint_list {'in/stages'}
}

# Job
proc quoted {items} { return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]" }
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [concat $cell_libs $macro_libs]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Several clocks: the pulse guard is off, and crossings are judged by sign-off instead
puts $job "control_rule: off"
if {$kind eq "layout"} { puts $job "constants: {scan_en: 0}" }
if {[llength $hint_list]} { puts $job "hints: \[[join $hint_list {, }]\]" }
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
close $job

# Only exit 0 is a pass
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "eqcheck did not pass: $message"
    exit [expr {[string is integer -strict $code] && $code != 0 ? $code : 1}]
}
