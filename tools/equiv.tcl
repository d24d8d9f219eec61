# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder, with its inputs in in/.

lassign $argv level database synth out
if {$level ni {erc_slice erc_top} || $out eq ""} {
  error "usage: tclsh tools/equiv.tcl erc_slice|erc_top DATABASE SYNTH_DIR OUT_DIR"
}
set root [pwd]
set database [file normalize $database]
set synth [file normalize $synth]
set out [file normalize $out]
file delete -force $out
file mkdir $out/in

# libraries and sources, as synthesis read them
set lib_dir [file normalize $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x64.lib]
set sources [concat [lsort [glob $root/rtl/lib/*.sv]] [lsort [glob $root/rtl/slice/*.sv]]]
set boxes {}
if {$level eq "erc_top"} {
  lappend macro_libs $lib_dir/fakeregfile_128x64.lib
  set sources [concat $sources [lsort [glob $root/rtl/top/*.sv]]]
  set boxes {--blackbox erc_slice}
}

# candidate: the placed netlist without its scan outputs and cells that have
# no signal pins
set script [open $out/netlist.tcl w]
puts $script [string map [list @DATABASE@ $database @NETLIST@ $out/in/net.v] {
read_db @DATABASE@
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![llength [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term} }]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] @NETLIST@
}]
close $script
exec laypnr -exit $out/netlist.tcl > $out/netlist.log 2>@1

# golden: the RTL as word-level cells, without the scan outputs
set lib_words [concat {*}[lmap lib [concat $cell_libs $macro_libs] { list --lib $lib }]]
exec gatesyn ref --top $level {*}$lib_words {*}$boxes --remove-port scan_out \
  --findings $out/in/findings.txt -o $out/in/ref.v {*}$sources > $out/ref.log 2>@1

# synthesis stages guide the search
file copy $synth/stages $out/in/stages

# An x of the RTL may take any value only where the findings show x or
# undriven values; elsewhere the netlist must agree with every value.
set golden_x free
set channel [open $out/in/findings.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

set quoted_libs [join [lmap lib [concat $cell_libs $macro_libs] { format "'%s'" $lib }] ", "]
set job [open $out/job.yaml w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: \[$quoted_libs\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'ring_clk'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/stages'\]
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $job

# only exit 0 is a proof: 1 is a difference, 2 and above no answer
cd $out
set status [catch {exec eqcheck --config job.yaml > $out/run.log 2>@1} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
}
puts "equivalence of $level: eqcheck exit $code, see $out/run.log"
exit [expr {$code == 0 ? 0 : 1}]
