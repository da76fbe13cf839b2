# Logic synthesis

yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# Keep pads, latches, delay cells, the clock gates that only the wrappers may
# place, and the double-drive reset flop out of mapping
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib -ignore_miss_func $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Elaborate the RTL; the top takes the hardened partition as a black box
# A black box is read as its port list alone, so the top does not depend on
# the partition's units.
set rtl_files {}
set blackboxes [string trim $::env(BLACKBOXES)]
foreach path $::env(RTL_FILES) {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set module ""
  regexp {module\s+(\w+)} $text -> module
  if {$module ne "" && $module in $blackboxes} {
    set start [string first "module $module" $text]
    set end [string first ");" $text $start]
    if {$start < 0 || $end < 0} {
      error "synth: no port list found in $path"
    }
    set header [string range $text $start [expr {$end + 1}]]
    set path $out_dir/${module}_ports.sv
    set channel [open $path w]
    puts $channel "$header\n\nendmodule"
    close $channel
  }
  lappend rtl_files $path
}
# Arrays are read as registers, not memories, so each flop keeps its RTL name.
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# Protect the wrapped clock cells from every later pass
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_mux2_2

# Generic synthesis, flat within the level
# FSM recoding stays off, so state registers keep their RTL names and encoding.
synth -top $top -flatten -noabc -nofsm

# Name registers after the signals they drive, bit by bit
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Map flops, then logic for delay at the core period
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -D 8333 -liberty $cell_lib {*}$dont_use_args -constr $out_dir/abc.constr
splitnets
opt_clean -purge

# Tie constants, one cell per net; placement splits them further
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Check and report
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -o $report_dir/synth_cells.txt stat -top $top
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v

# Summarize cells, buffers and flops
set cells 0
set buffers 0
set flops 0
set stat [open $report_dir/synth_cells.txt]
foreach line [split [read $stat] "\n"] {
  if {[regexp {^\s+(\d+)\s+.*\s(sg13g2_\w+)\s*$} $line -> count cell] ||
      [regexp {^\s+(sg13g2_\w+)\s+(\d+)\s*$} $line -> cell count]} {
    incr cells $count
    if {[string match sg13g2_buf_* $cell]} {
      incr buffers $count
    }
    if {[regexp {^sg13g2_s?df} $cell]} {
      incr flops $count
    }
  }
}
close $stat
set summary [open $report_dir/synth_summary.txt w]
puts $summary "design $top"
puts $summary "cells $cells"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "buffers $buffers"
puts $summary "flops $flops"
close $summary
puts "synth: $top cells $cells, without buffers [expr {$cells - $buffers}], flops $flops"
