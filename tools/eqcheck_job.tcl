# Equivalence job: tclsh tools/eqcheck_job.tcl NETLIST WORK_DIR STAGES_DIR BUDGET_S LIBERTY..

lassign $argv netlist work_dir stages_dir budget
set libraries [lrange $argv 4 end]
set inputs [file join $work_dir in]

proc fail {message} {
  puts stderr "eqcheck_job: $message"
  exit 2
}

proc read_file {path} {
  if {[catch {open $path} channel]} { fail "cannot read $path" }
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Netlist without scan_out. The scan outputs carry no function, so the
# reference leaves them out and the netlist drives a plain wire instead.
set text [read_file $netlist]
set header {module\s+hornbill_occ\s*\(([^;]*)\);}
if {![regexp -indices $header $text -> ports]} { fail "no module hornbill_occ in $netlist" }
set port_list [string range $text {*}$ports]
set kept [lmap port [split $port_list ,] { if {[string trim $port] eq "scan_out"} continue; set port }]
if {[llength $kept] != [llength [split $port_list ,]] - 1} { fail "scan_out is not a port in $netlist" }
set text [string replace $text {*}$ports [join $kept ,]]
if {[regsub -all {\moutput\s+(\[7:0\]\s*)scan_out\s*;} $text {wire \1scan_out;} text] != 1} {
  fail "no single declaration of the output scan_out in $netlist"
}

# Tap, fill and decap cells have no Liberty view and no signal pin.
set physical {(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+}
set removed [regsub -all "\n\\s*$physical\\s+\\S+\\s*\\(\\s*\\)\\s*;" $text "\n" text]
if {[regexp $physical $text cell]} { fail "$cell in $netlist has connections" }

file mkdir $inputs
write_file [file join $inputs netlist.v] $text

# hints from the synthesis of this netlist or an earlier one
file delete -force [file join $inputs stages]
if {[file isdirectory $stages_dir]} {
  file copy $stages_dir [file join $inputs stages]
  set hints "\['in/stages'\]"
} else {
  set hints {[]}
}

# An x or a parallel_case in the RTL leaves a choice to synthesis, which the
# proof then has to allow.
set findings [read_file [file join $inputs reference.v.findings]]
set golden_x free
foreach line [split $findings \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}

set job [join [list \
  "input_paths:" \
  "  - \['in/reference.v', 'in/reference.v.boxes'\]" \
  "  - \['in/netlist.v', 'in/reference.v.boxes'\]" \
  "verilog_design1_top: 'hornbill_occ'" \
  "verilog_design2_top: 'hornbill_occ'" \
  "liberty_files: \[[join [lmap library $libraries { string cat ' [file normalize $library] ' }] {, }]\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \['clk'\]" \
  "constants: {scan_en: 0}" \
  "hints: $hints" \
  "threads: 4" \
  "budget_wall_s: $budget" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  ] \n]
write_file [file join $work_dir job.yaml] "$job\n"
puts "eqcheck_job: golden_x $golden_x, hints $hints, $removed physical cells left out"
