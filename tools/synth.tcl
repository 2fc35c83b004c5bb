lassign $argv level out_dir threads sdc slice_lib
set sources [lrange $argv 5 end]

set_thread_count $threads

# slow corner, three flavours
# LVT comes first because the first library sets the units, and its flops
# are the only ones allowed below
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last
lappend libs $lib_dir/fakeregfile_128x64.lib
read_liberty $libs
if {$slice_lib ne "-"} {
    read_liberty $slice_lib
}

# cells kept out
# fractional drive strengths, as in the platform's own list
set barred {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# Flops without a scan twin are barred, and the flow swaps in the scan flops.
# The set-reset flop has no twin either, but the reset synchronisers need it.
lappend barred DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*

# Flops come from LVT alone. Their clock-to-output at SS is about 62 ps,
# against 82 ps in RVT, and SLVT flops would spend the SLVT share.
lappend barred DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
set_dont_use $barred

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the slice's core_rst_n is a synchronous input, so the partition's pins
# must not be taken for clears by their names
set_design_rules -plain_box_pins

if {$level eq "eca_top"} {
    read_rtl -top $level -blackbox eca_slice $sources
} else {
    read_rtl -top $level $sources
}

read_sdc -read_dir /opt/signoff $sdc

# Synthesis alone takes another 5% late derate, as room for what placement
# and the clock tree lose.
set_timing_derate -late -cell_delay 1.10

# always-on clock gates would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

report_results > $out_dir/$level.results.txt
report_estimate -path_count 20 > $out_dir/$level.estimate.txt
report_cell_usage -flat > $out_dir/$level.usage.txt
write_netlist $out_dir/$level.v

set out [open $out_dir/libs.txt w]
puts $out [join $libs \n]
close $out

# cell count by flavour
set in [open $out_dir/$level.usage.txt]
set counts [dict create L 0 R 0 SL 0]
set instances 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
        set instances $count
    }
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
        dict incr counts $vt $count
    }
}
close $in
set total 0
dict for {vt count} $counts {
    incr total $count
}

set out [open $out_dir/$level.cells.txt w]
puts $out [format "%-10s %8s %7s" flavour cells share]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $out [format "%-10s %8d %6.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $out [format "%-10s %8d" "std cells" $total]
puts $out [format "%-10s %8d" "macros" [expr {$instances - $total}]]
close $out
