# Both levels flat, with extracted parasitics

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS fast FF} $corner]
set bank_final $::env(BANK_FINAL)
set top_final $::env(TOP_FINAL)
puts "flat: $mode mode at the $corner corner"

# Kit cells and every memory, with the partition as its netlist
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  read_lef [file join $lef_dir $memory.lef]
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[string map [list % ${vt}_$process] $group]]
  }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
  read_liberty [file join $lib_dir $memory.lib]
}
read_verilog [file join $bank_final bgu_bank.v]
read_verilog [file join $top_final bgu.v]
link_design -hier bgu

# Parasitics before constraints, as in sign-off
read_spef [file join $top_final bgu.spef]
foreach index {0 1 2 3} {
  read_spef -path u_bank$index [file join $bank_final bgu_bank.spef]
}

# Count port budgets from the registers that the top's own sign-off takes as reference
#
# Flat, the mean clock arrival would take in the partitions' registers too, so the reference would move away
# from the one against which the top is signed off. The SDC is read with each reference fixed to the top's.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc_text [read [set stream [open $::env(SDC)]]]
close $stream
set fixed {}
foreach {clock pin} $::env(TOP_REFERENCES) {
  set ::top_reference($clock) $pin
  lappend fixed $clock $pin
}
set override {proc at_mean_arrival {clock} {return [list -clock $clock -reference_pin [get_pins $::top_reference($clock)]]}}
set helper_line "source /opt/signoff/sdc.tcl"
if {[string first $helper_line $sdc_text] < 0} {
  error "flat: $::env(SDC) does not source the port budget helper"
}
set sdc_text [string map [list $helper_line "$helper_line
$override"] $sdc_text]
set flat_sdc $::env(REPORT_PREFIX).flat.sdc
set stream [open $flat_sdc w]
puts $stream $sdc_text
close $stream
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
foreach {clock pin} $fixed {
  puts "flat: $clock port budgets count from $pin"
}
